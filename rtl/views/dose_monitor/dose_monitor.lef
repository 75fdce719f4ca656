VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dose_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN dose_monitor 0 0 ;
  SIZE 200 BY 200 ;
  SYMMETRY X Y R90 ;
  PIN por_n
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 9.45 0 9.75 1 ;
    END
  END por_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 185 0 195 200 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 170 0 180 200 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 200 200 ;
    LAYER Metal2 ;
      RECT 0 0 200 200 ;
    LAYER Metal3 ;
      RECT 0 0 200 200 ;
    LAYER Metal4 ;
      RECT 0 2 200 200 ;
      RECT 0 0 8.5 2 ;
      RECT 10.7 0 200 2 ;
    LAYER Metal5 ;
      RECT 0 0 200 200 ;
    LAYER TopMetal1 ;
      RECT 0 0 166 200 ;
    LAYER TopMetal2 ;
      RECT 0 0 200 200 ;
  END
END dose_monitor

END LIBRARY

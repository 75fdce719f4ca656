# layout, drawn without a display
read_db $::env(PICTURE_ODB)
save_image -width 1000 $::env(PICTURE_PNG)

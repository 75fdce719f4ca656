# Placed layout picture, written headless: openroad -no_init -exit flow/picture.tcl
read_db $::env(PICTURE_ODB)
save_image -width 1000 $::env(PICTURE_PNG)

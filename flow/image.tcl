source flow/common.tcl

# IMAGE_STAGE names the database: place (default), route or close
set stage place
if {[info exists ::env(IMAGE_STAGE)]} {
    set stage $::env(IMAGE_STAGE)
}
read_db $build/$stage.odb

save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png

source flow/common.tcl
read_db $build/place.odb

save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/place.png

source flow/settings.tcl

read_db $build_dir/9_final.odb

# routed design without the supply grid
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "doc/images/layout.png"}]

set core_left [lindex $core_margin 2]
set core_bottom [lindex $core_margin 0]
set core_right [expr {$die_width - [lindex $core_margin 3]}]
set core_top [expr {$die_height - [lindex $core_margin 1]}]
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
    -core_area "$core_left $core_bottom $core_right $core_top"
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/hxu_port/pins.tcl

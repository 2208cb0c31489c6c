add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 {*}$m5_straps
add_pdn_stripe -grid top -layer M6 {*}$m6_straps
add_pdn_stripe -grid top -layer M7 {*}$m7_straps
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 arrays at the default pitch break the 45 nm cut spacing of the deck, which only sign-off checks
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# srams by pin edge
# The M5 straps that join the M4 stripes stop short of the pin edge, so that V4 escapes from the pins stay
# free. Pins are on the west edge in R0 and MX and on the east edge in MY and R180.
proc count_instances {master} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            incr count
        }
    }
    return $count
}

if {[count_instances fakeram_256x128]} {
    set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
    set strap_width [dict get $sram_m5_straps -width]
    set strap_step [expr {[dict get $sram_m5_straps -pitch] / 2}]
    set strap_count [dict get $sram_m5_straps -number_of_straps]
    set offset_west [expr {$sram_pin_clearance + $strap_width / 2}]
    set offset_east [expr {$sram_width - $offset_west - (2 * $strap_count - 1) * $strap_step}]

    define_pdn_grid -name sram_pins_west -voltage_domains CORE -macro -cells fakeram_256x128 \
        -orient {R0 MX} -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid sram_pins_west -layer M5 {*}$sram_m5_straps -offset $offset_west
    add_pdn_connect -grid sram_pins_west -layers {M4 M5}
    add_pdn_connect -grid sram_pins_west -layers {M5 M6}

    define_pdn_grid -name sram_pins_east -voltage_domains CORE -macro -cells fakeram_256x128 \
        -orient {MY R180} -halo {0.5 0.5 0.5 0.5}
    add_pdn_stripe -grid sram_pins_east -layer M5 {*}$sram_m5_straps -offset $offset_east
    add_pdn_connect -grid sram_pins_east -layers {M4 M5}
    add_pdn_connect -grid sram_pins_east -layers {M5 M6}
}

# partitions
# The partition supply pins are its M6 straps. The top reaches them only through V6 from its M7 straps.
if {[count_instances hxu_port]} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells hxu_port -halo {0 0 0 0}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

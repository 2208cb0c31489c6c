set_units -time ps -capacitance fF

# clocks
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

for {set core 0} {$core < 8} {incr core} {
    create_clock -name clk_core$core -period 909 [get_ports clk_core$core]
    set_clock_uncertainty -setup 27 [get_clocks clk_core$core]
    set_clock_uncertainty -hold 10 [get_clocks clk_core$core]
}

# Each core clock runs from its pin through one clock buffer of the port strip to the partition's clk_core pin,
# and the partition's timing view counts its own tree into every arc. An ideal clock is taken to arrive at the partition's registers, which
# moves the edge at the pin back by that tree (206 ps at SS), so the core clocks are propagated from the start.
set_propagated_clock [get_clocks clk_core*]

# test controls
# scan_mode selects clk_fab at the fab clock mux and clk_core at every partition's core clock mux
set_case_analysis 0 [get_ports scan_mode]
# scan_en is held with scan_mode because no functional path reads the scan input of a flop
set_case_analysis 0 [get_ports scan_en]
# The chains are stitched by location, and some links between them run the length of the die. With scan_en
# held at 0 every scan flop takes D, so nothing at SI reaches a register in this mode, and the library's
# setup and hold arcs on SI that do not depend on SE check nothing here. The shift constraints time them.
set_false_path -to [get_pins -hierarchical */SI]
# clk_scan is held low outside shift, so that the partitions' clock muxes see no second clock
set_case_analysis 0 [get_ports clk_scan]

# ocv
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the srams have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 15 [get_ports {west_* east_*} -filter "direction == output"]

# core ports
# The core-port registers are inside the partitions, where the mean clock arrival is not seen from here,
# so the budgets count from the edge at the clk_core pin.
for {set core 0} {$core < 8} {incr core} {
    set inputs [get_ports [list core${core}_in_data[*] core${core}_in_tag[*] core${core}_in_valid core${core}_out_ready]]
    set outputs [get_ports [list core${core}_in_ready core${core}_out_data[*] core${core}_out_tag[*] \
        core${core}_out_valid core${core}_credit[*] core${core}_in_error]]
    set_input_delay -clock clk_core$core -max 400 $inputs
    set_input_delay -clock clk_core$core -min 0 $inputs
    set_output_delay -clock clk_core$core -max 400 $outputs
    set_output_delay -clock clk_core$core -min 0 $outputs
}

# cluster links
source /opt/signoff/sdc.tcl
set fab_clock [at_mean_arrival clk_fab]

set link_inputs [get_ports {west_* east_*} -filter "direction == input"]
set link_outputs [get_ports {west_* east_*} -filter "direction == output"]
set_input_delay {*}$fab_clock -max 500 $link_inputs
set_input_delay {*}$fab_clock -min 0 $link_inputs
set_output_delay {*}$fab_clock -max 500 $link_outputs
set_output_delay {*}$fab_clock -min 0 $link_outputs

# crossings
for {set core 0} {$core < 8} {incr core} {
    # clk_core to clk_fab carries the partition's wake flag into the tracker's two-flop synchronizer, and in flat timing the partitions' gray pointers, so it is bounded instead of timed.
    # The bits of one gray code must all arrive within the clk_core period that launches them, less the 80 ps clk_core skew among the pointer flops: 909 - 80 = 829 ps.
    set_max_delay 829 -ignore_clock_latency -from [get_clocks clk_core$core] -to [get_clocks clk_fab]
    # the hold check between asynchronous clocks has no meaning
    set_false_path -hold -from [get_clocks clk_core$core] -to [get_clocks clk_fab]
    # clk_fab to clk_core carries the grant count and the configuration strobe into the partition's two-flop synchronizers.
    # The grant count is a gray code launched by clk_fab, so it is bounded to the clk_fab period less the 100 ps clk_fab skew: 1000 - 100 = 900 ps.
    set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core$core]
    # the hold check between asynchronous clocks has no meaning
    set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core$core]
}

# resets
# Each reset gets an arrival from its own clock domain, so that its endpoints count as constrained.
set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]
for {set core 0} {$core < 8} {incr core} {
    set_input_delay -clock clk_core$core 0 [get_ports rst_core${core}_n]
}
# every reset asserts asynchronously and releases through reset synchronizers, and rst_fab_n also reaches the partitions' core side, so all are bounded to the shorter period instead of timed
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_fab_n rst_core*_n}]
# no hold relation exists for an asynchronous assertion
set_false_path -hold -from [get_ports {rst_fab_n rst_core*_n}]

# scan ports
# A scan input reaches only scan inputs of flops, which scan_en deselects outside shift, and a scan output is
# read only by the next chain's scan input. Each keeps the budget of its chain's clock all the same, so that
# the first and the last stage of a chain are timed in this mode too. Chain 2i is partition i's core chain,
# chain 2i+1 its fab chain, and chains 16 and 17 the top's own.
# A partition takes 400 ps at its own core-chain pins, and the wire through the channel comes on top, so the
# top's core-chain pins get 300 ps.
for {set core 0} {$core < 8} {incr core} {
    set chain [expr {2 * $core}]
    set_input_delay -clock clk_core$core -max 300 [get_ports "scan_in\[$chain\]"]
    set_input_delay -clock clk_core$core -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay -clock clk_core$core -max 300 [get_ports "scan_out\[$chain\]"]
    set_output_delay -clock clk_core$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set fab_chains {1 3 5 7 9 11 13 15 16 17}
set fab_scan_inputs [get_ports [lmap chain $fab_chains {format "scan_in\[%d\]" $chain}]]
set fab_scan_outputs [get_ports [lmap chain $fab_chains {format "scan_out\[%d\]" $chain}]]
set_input_delay {*}$fab_clock -max 500 $fab_scan_inputs
set_input_delay {*}$fab_clock -min 0 $fab_scan_inputs
set_output_delay {*}$fab_clock -max 500 $fab_scan_outputs
set_output_delay {*}$fab_clock -min 0 $fab_scan_outputs

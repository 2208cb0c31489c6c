source flow/read.tcl
read_libraries
read_db $build/$::env(CHECK_STAGE).odb

# scan outputs exist only in the layout, so they leave the compared netlist
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match "scan_out*" [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $tap_cell $build/$::env(CHECK_STAGE)_func.v

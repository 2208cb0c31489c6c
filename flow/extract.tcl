foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The rules file holds no via resistance and neither does the kit's LEF, so each cut layer takes the kit's
# value from its wire settings (kohm there, ohm in the database), as the sign-off extraction does.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set settings [read $file]
close $file
set tech [ord::get_db_tech]
foreach {line layer resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $settings] {
    [$tech findLayer $layer] setResistance [expr {$resistance * 1000.0}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# EXTRACT_SPEF takes the usual divider, for a reader that links the netlist's hierarchy. Names of the flat
# layout hold the hierarchy's slashes, so EXTRACT_FLAT_SPEF declares another divider, under which a reader of
# the layout takes each name whole.
set spef_files [concat $::env(EXTRACT_SPEF) $::env(EXTRACT_FLAT_SPEF)]
write_spef [lindex $spef_files 0]
set file [open [lindex $spef_files 0]]
set text [read $file]
close $file
foreach spef [lrange $::env(EXTRACT_SPEF) 1 end] {
    file copy -force [lindex $spef_files 0] $spef
}
set text [regsub -line {^\*DIVIDER /$} $text {*DIVIDER |}]
foreach spef $::env(EXTRACT_FLAT_SPEF) {
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
}

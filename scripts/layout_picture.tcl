# usage: openroad -exit scripts/layout_picture.tcl with DEF, PNG and LEF_FILES in the environment
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# supply straps would hide the cells
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PNG)

source flow/settings.tcl

read_db $build/final.odb

# fill and taps carry no logic
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $build/final.v

source flow/settings.tcl

read_db $build/6_dpl.odb

# taps and endcaps carry no logic
write_verilog -remove_cells [list $tap_cell] $build/6_dpl.v

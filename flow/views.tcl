source flow/settings.tcl

# hand-off views of the routed block at one corner, named by VIEW_CORNER
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

read_db $build/final.odb
foreach lib [expr {$corner eq "ss" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}

# constraints for the timing model
# the port drivers are left out, because the model would otherwise count the
# clock port's driving cell into every arc
set file [open $func_sdc]
set text [read $file]
close $file
set model_sdc $views/nlc_model.sdc
set file [open $model_sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $file $line
  }
}
close $file

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name nlc_$corner -cell_name nlc $views/nlc_$corner.lib
write_spef $views/nlc_$corner.spef

# corner-free views, written once with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/nlc.lef
  write_verilog -remove_cells [concat $filler_cells $tap_cell] $views/nlc.v
  file copy -force $func_sdc $views/nlc_func.sdc
  file copy -force constraints/nlc_shift.sdc $views/nlc_shift.sdc
  file copy -force $pin_order $views/nlc.pins
}

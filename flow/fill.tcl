source flow/settings.tcl

read_db $build/10_route.odb
read_scenes
source $platform/setRC.tcl

filler_placement $filler_cells
global_connect
check_placement

# every row is filled: cells, taps and fillers cover the rows' whole area
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set gap [expr {($row_area - $cell_area) / ([$site getWidth] * [$site getHeight])}]
if {abs($gap) >= 1} {
  error [format "fill: the rows hold %.0f sites more than their cells cover" $gap]
}

# timing on the extracted layout
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_built_constraints
set report $build/reports/final.timing.rpt
report_clock_latency > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_scenes final

write_db $build/final.odb
write_def $build/final.def

# views for the stream: the kit's LEF and cell layouts, and each SRAM's
# layout where the kit has one. An SRAM without one stays an empty cell
set file [open $build/final.views w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $file "lef $lef"
}
foreach gds $cell_gds {
  puts $file "gds $gds"
}
foreach macro $macros {
  if {[file exists $platform/gds/$macro.gds]} {
    puts $file "gds $platform/gds/$macro.gds"
  } else {
    puts $file "empty $macro"
  }
}
close $file

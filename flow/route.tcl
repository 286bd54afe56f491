source flow/settings.tcl

read_db $build/9_grt.odb
read_scenes
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer -clock $lowest_clock_layer-$highest_signal_layer
estimate_parasitics -global_routing
read_built_constraints

# detailed routing starts only from a design that meets setup on its global
# routes, or misses it narrowly
foreach scene [sta::scenes] {
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  if {$worst < -$route_setup_floor} {
    error [format "route: setup misses by %.1f ps in %s on the global routes" [expr {-$worst}] [$scene name]]
  }
}

detailed_route -output_drc $build/reports/10_route.drc.rpt \
  -bottom_routing_layer $lowest_signal_layer -top_routing_layer $highest_signal_layer

# violations left by the router
set file [open $build/reports/10_route.drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^violation type} $text]
if {!$violations && [string trim $text] ne ""} {
  error "route: the router's report holds no violation it can count"
}
puts "route: $violations violations left by the router"

# the router cures antenna violations as it ends; none may be left
set antennas [check_antennas -report_file $build/reports/10_route.antenna.rpt]
if {$antennas} {
  error "route: $antennas antenna violations are left"
}

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set report $build/reports/10_route.timing.rpt
report_clock_latency > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_scenes 10_route

write_db $build/10_route.odb
write_def $build/10_route.def

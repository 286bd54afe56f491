source flow/settings.tcl

read_db $build/8_cts.odb
read_scenes
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer -clock $lowest_clock_layer-$highest_signal_layer
set_global_routing_layer_adjustment $lowest_signal_layer-$highest_signal_layer $routing_adjustment

global_route -verbose -congestion_report_file $build/reports/9_grt.congestion.rpt
estimate_parasitics -global_routing
read_built_constraints
report_scenes "9_grt routed"

# repair on the global routes, which are then mended where cells moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
set report $build/reports/9_grt.timing.rpt
report_clock_latency > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_scenes 9_grt

write_db $build/9_grt.odb
write_def $build/9_grt.def

source flow/settings.tcl

read_db $build/$detail_start.odb
read_libraries
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

detailed_placement
check_placement

# clock of the spare flops, where the settings decide it on this placement
if {$spare_clock_stage eq "detail"} {
  source flow/spare_clock.tcl
}

# spare cells stay where detailed placement put them, so that later
# legalization and repair move no cluster apart
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# timing at SS, with the constraints' derates
estimate_parasitics -placement
set report $build/reports/6_dpl.timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input fanout} >> $report
report_checks -path_delay min -group_path_count 2 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max
report_tns

write_db $build/6_dpl.odb
write_def $build/6_dpl.def

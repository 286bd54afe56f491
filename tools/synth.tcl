set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

# libraries at SS, LVT first for the flops and the time unit, SRAMs last
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $lef_dir/$macro.lef
}

# cells
# DFFHQx4, DFFLQx4 and the flop with set and reset have no scan twin, so only
# the QN flops are mapped, to be swapped one for one after the floorplan. Scan
# flops come from that swap and clock gates from the RTL's wrapper alone
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(THREADS)

# registers as written
# every register of the RTL keeps its name and stored value, so the register
# match against the RTL holds at sign-off
set_register_policy keep
set_reset_inputs {rst_n hresetn}
set_keep_registers
set_design_rules -same_polarity

read_rtl -top nlc -parameter DEPTH=$::env(DEPTH) {*}$::env(RTL_FILES)
link_design nlc
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# synthesis margin
# a late derate 5% over the layout's leaves room for what placement and the
# clock tree lose on the multiplier paths
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# clock gates
# an always-enabled gate would otherwise be removed
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort $::env(SYNTH_EFFORT)
report_results
report_results > $::env(SYNTH_REPORTS).cells.rpt
report_cell_usage >> $::env(SYNTH_REPORTS).cells.rpt
report_estimate -path_count 2 > $::env(SYNTH_REPORTS).estimate.rpt
write_netlist $::env(SYNTH_NETLIST)

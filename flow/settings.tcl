# router options outside OpenROAD's command set
source tools/hooks.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set macros {fakeram_256x64 fakeram_32x46}

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_lefs [lmap macro $macros { string cat $platform/lef/ $macro .lef }]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro $macros {
  lappend slow_libs $platform/lib/NLDM/$macro.lib
}

set fast_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib] {
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro $macros {
  lappend fast_libs $platform/lib/NLDM/$macro.lib
}
set func_sdc constraints/nlc_func.sdc
set mode_sdcs [list func $func_sdc shift constraints/nlc_shift.sdc]
set pin_order flow/nlc.pins

# cells the flow never adds
# the smallest drives and fractional sizes crowd pin access, and scan flops and
# clock gates are placed only by the scan swap and the RTL
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}

# floorplan
set site_name asap7sc7p5t
set utilization 0.54
set aspect_ratio 1.5
set aspect_tolerance 0.005
set die_width_rule aspect
set utilization_tolerance 1.0

# the core is sized for the routed design half a point over the target,
# because the placed design, before the clock tree and hold buffers, stands
# about a point below the routed one and must also be within the tolerance
set utilization_aim 0.545
set growth 1.144
set core_margin 2.16
set control_width 32.0
set macro_halo 1.0
set pin_channel 5.0
set capture_pairs centred
set accumulator_place centre
set south_pin_layer M5
set west_pin_layer M4
set west_pin_start 10.0
set west_pin_pitch 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing layers
set lowest_signal_layer M2
set highest_signal_layer M7
set lowest_clock_layer M4

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set sram_m5_pitch 2.16
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set v6_cut_pitch 0.078

# placement
set place_density 0.62
set spine_density 0.5
set setup_margin 30

# spare cells, which only a release that plans a field of them adds between
# global and detailed placement
set spare_cells {}
set spare_prefix spare_
set spare_planned 0
set detail_start 5_gpl
set spare_clock_stage spare
set spare_reach_pins {}

# scan chains
# chains are numbered in this order: 0 to 6 on clk, 7 on hclk
set scan_chains {clk 7 hclk 1}
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_column_width 5.0
set synchronizer_first_stage {*sync.stage1*}
set scan_chain_file 7_stitch.chains
set scan_branch_band 0

# clock tree
set clock_ports {clk hclk}
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 20
set clock_max_slew 60
set cts_setup_margin 10
set clock_skew_limit 50
set clock_insertion_limit 350
set hold_margin 15
set coefficient_gates_together 0

# global routing
set routing_adjustment 0.25
set route_setup_margin 5
set route_setup_floor 10

# fill and stream
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set cell_gds [lmap vt {L R SL} { string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds }]

# a later release's own values, which replace those above
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# timing scenes: each mode at each corner, from libraries read once
proc read_scenes {} {
  set read {}
  foreach lib [concat $::slow_libs $::fast_libs] {
    if {$lib ni $read} {
      read_liberty $lib
      lappend read $lib
    }
  }
  dict for {mode sdc} $::mode_sdcs {
    read_sdc -mode $mode $sdc
    define_scene ${mode}_ss -mode $mode -liberty $::slow_libs
    define_scene ${mode}_ff -mode $mode -liberty $::fast_libs
  }
  set_mode func
}

# once the tree is built, the constraints are read again, so that port
# delays count from the mean clock arrival at the registers
proc read_built_constraints {} {
  set ::clock_tree_built 1
  dict for {mode sdc} $::mode_sdcs {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# worst slack and total negative slack of setup and hold in each scene
proc report_scenes {stage} {
  foreach scene [sta::scenes] {
    set line "$stage [$scene name]:"
    foreach side {max min} check {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      append line [format " %s worst %.1f tns %.1f" $check $worst $total]
    }
    puts $line
  }
}

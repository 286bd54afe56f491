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
set func_sdc constraints/nlc_func.sdc
set pin_order flow/nlc.pins

# cells the flow never adds
# the smallest drives and fractional sizes crowd pin access, and scan flops and
# clock gates are placed only by the scan swap and the RTL
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}

# floorplan
set site_name asap7sc7p5t
set utilization 0.54
set aspect_ratio 1.5
set growth 1.2
set core_margin 2.16
set control_width 32.0
set macro_halo 1.0
set pin_channel 5.0
set south_pin_layer M5
set west_pin_layer M4
set west_pin_start 10.0
set west_pin_pitch 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing layers
set lowest_signal_layer M2
set highest_signal_layer M7

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 21.6
set v6_cut_pitch 0.078

# placement
set place_density 0.62
set spine_density 0.5
set setup_margin 30

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

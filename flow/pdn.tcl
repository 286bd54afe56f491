source flow/settings.tcl

read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 and M6, and M7 straps that carry the block's
# supply pins for the chip's M8 grid. M8 and M9 stay empty
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart, which the kit's deck rejects (it wants 45),
# so the cut pitch is set by hand
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAM grid
# M5 straps across the SRAMs' M4 rails, joined to the M6 straps above. They
# stand closer than the core's, because each SRAM draws its current through
# the vias where they cross its rails, and the 32x46 is only 6 um wide
define_pdn_grid -name sram -macro -cells {fakeram_.*} -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build/3_pdn.odb
write_def $build/3_pdn.def

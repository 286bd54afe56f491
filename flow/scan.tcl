source flow/settings.tcl

read_db $build/3_pdn.odb

# scan flops
# every flop becomes the scan flop of its edge, drive and threshold. ASAP7's scan
# flops have only QN, and synthesis maps only to QN flops, so QN keeps its net
# and the function is unchanged. SE joins scan_en; SI stays open until the
# chains are stitched by placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    if {[regexp {DFF|^DHL|^DLL} $master]} {
      error "scan: [$inst getName] is a $master, which has no scan flop of the same function"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

global_connect

write_db $build/4_scan.odb
write_def $build/4_scan.def

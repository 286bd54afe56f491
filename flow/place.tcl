source flow/settings.tcl

read_db $build/4_scan.odb
read_libraries
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# spine registers
# the registers that take a lane's samples and dither and drive its results are
# held in a strip along the south edge under that lane's pins. They are found
# from the ports, through up to two gates (buffers, inverters, reset gates)
proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  expr {![is_register $inst] && ![[$inst getMaster] isBlock] && [output_iterm $inst] ne ""}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc loads_of {net depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [is_gate $inst]} {
      lappend found {*}[loads_of [[output_iterm $inst] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

proc drivers_of {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [is_gate $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[drivers_of [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

foreach bterm [$block getBTerms] {
  if {![regexp {^lane(\d)_} [$bterm getName] -> lane]} {
    continue
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [loads_of $net 2]
  } else {
    set registers [drivers_of $net 2]
  }
  if {![llength $registers]} {
    error "place: no register found at port [$bterm getName]"
  }
  foreach inst $registers {
    dict set spine $lane [$inst getName] $inst
  }
  set box [$bterm getBBox]
  dict lappend pin_x $lane [$box xMin] [$box xMax]
}

# each strip is as tall as the lane's spine registers need at the spine density
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
dict for {lane registers} $spine {
  set x0 [tcl::mathfunc::min {*}[dict get $pin_x $lane]]
  set x1 [tcl::mathfunc::max {*}[dict get $pin_x $lane]]
  set area 0
  dict for {name inst} $registers {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set rows [expr {max(2, int(ceil($area / $spine_density / ($x1 - $x0) / $row_height)))}]
  set region [odb::dbRegion_create $block spine_lane$lane]
  odb::dbBox_create $region $x0 [$core yMin] $x1 [expr {[$core yMin] + $rows * $row_height}]
  $region setRegionType INCLUSIVE
  dict for {name inst} $registers {
    $region addInst $inst
  }
  puts "place: [dict size $registers] spine registers of lane $lane held in $rows rows under its pins"
}

# port buffers
buffer_ports

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design {*}[repair_design_options]

# setup repair with a margin for what the clock tree will cost
repair_timing -setup -setup_margin $setup_margin

report_worst_slack -max
report_tns

write_db $build/5_gpl.odb
write_def $build/5_gpl.def

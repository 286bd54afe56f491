source flow/settings.tcl

set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set source_db [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "$build/7_stitch.odb"}]
set output [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : ""}]
set cluster ${spare_prefix}c00
if {[info exists ::env(FAULT_CLUSTER)]} {
  set cluster $spare_prefix$::env(FAULT_CLUSTER)
}
set faults {tied_low resized moved_far removed used strayed unknown_release unnamed_used retied named_2.0}

proc fail {message} {
  puts "FAIL spare_faults: $message"
  exit 1
}

if {$fault ni $faults} {
  fail "FAULT='$fault' is none of [join $faults {, }]"
}
if {$output eq "" || [file normalize $output] eq [file normalize $source_db]} {
  fail "FAULT_OUT='$output' names no copy apart from $source_db"
}
if {[catch {read_db $source_db} message]} {
  fail "can't read $source_db: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name"
  }
  return $inst
}

proc tie_net {side} {
  set net [[ord::get_db_block] findNet ${::cluster}_$side]
  if {$net eq "NULL"} {
    fail "no net ${::cluster}_$side"
  }
  return $net
}

# a spare of the cluster whose inputs are all on its ties and whose outputs
# are open, of the first kind in the list that has one
proc unused_spare {kinds} {
  set high [tie_net high]
  set low [tie_net low]
  foreach kind $kinds {
    foreach copy {0 1} {
      set inst [[ord::get_db_block] findInst ${::cluster}_${kind}_$copy]
      if {$inst eq "NULL"} {
        continue
      }
      set unused 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $high && $net ne $low} {
          set unused 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          set unused 0
        }
      }
      if {$unused} {
        return $inst
      }
    }
  }
  fail "no unused [join $kinds { or }] in $::cluster"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# dont_touch is lifted for the edit and set again after it, since the
# database refuses to rewire a cell or net that holds it
proc lift {objects} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
}

proc restore {objects} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

switch $fault {
  tied_low {
    # every input on the high tie goes to the low one
    set high [tie_net high]
    set low [tie_net low]
    set inputs [lmap iterm [$high getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set insts [lmap iterm $inputs { $iterm getInst }]
    lift [concat $high $low $insts]
    foreach iterm $inputs {
      $iterm disconnect
      $iterm connect $low
    }
    restore [concat $high $low $insts]
    set note "[llength $inputs] inputs of ${cluster}_high moved to ${cluster}_low"
  }
  resized {
    set inst [spare ${cluster}_inv_0]
    set master [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
    lift $inst
    $inst swapMaster $master
    restore $inst
    set note "${cluster}_inv_0 resized to [$master getName]"
  }
  moved_far {
    # the whole cluster 30 um north, which leaves its corner of the core
    # to the clusters around it
    set step [expr {int(30.0 * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match ${cluster}_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $step}]
        $inst setPlacementStatus $status
        incr count
      }
    }
    if {!$count} {
      fail "no cells of $cluster"
    }
    set note "$count cells of $cluster moved 30 um north"
  }
  removed {
    set inst [spare ${cluster}_nor2_1]
    set nets [list [tie_net high] [tie_net low]]
    lift [concat $inst $nets]
    odb::dbInst_destroy $inst
    restore $nets
    set note "${cluster}_nor2_1 destroyed"
  }
  used {
    # the nearest input of the design is taken off its net and driven by
    # the spare buffer, as a functional change would do
    set inst [spare ${cluster}_buf_0]
    lassign [center $inst] x y
    set nearest ""
    foreach other [$block getInsts] {
      if {[string match $spare_prefix* [$other getName]] || [$other isDoNotTouch] || ![regexp {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)} [[$other getMaster] getName]]} {
        continue
      }
      lassign [center $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $other]
      }
    }
    if {$nearest eq ""} {
      fail "no gate of the design to take over"
    }
    set other [lindex $nearest 1]
    set input ""
    foreach iterm [$other getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      fail "[$other getName] has no connected input"
    }
    set net [odb::dbNet_create $block ${cluster}_used]
    $input disconnect
    $input connect $net
    lift $inst
    [$inst findITerm Y] connect $net
    restore $inst
    set note "[$other getName]/[[$input getMTerm] getName] driven by ${cluster}_buf_0/Y"
  }
  strayed {
    set inst [spare ${cluster}_nand3_0]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + int(5.0 * $dbu)}] $y
    $inst setPlacementStatus $status
    set note "${cluster}_nand3_0 moved 5 um east"
  }
  unnamed_used {
    # an unused spare inverter reads the output net of the nearest gate of
    # the design, while the change file does not name it
    set inst [unused_spare inv]
    lassign [center $inst] x y
    set nearest ""
    foreach other [$block getInsts] {
      if {[string match $spare_prefix* [$other getName]] || ![regexp {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR|INV)} [[$other getMaster] getName]]} {
        continue
      }
      set driven ""
      foreach iterm [$other getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set driven [$iterm getNet]
        }
      }
      if {$driven eq ""} {
        continue
      }
      lassign [center $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $driven]
      }
    }
    if {$nearest eq ""} {
      fail "no gate of the design near [$inst getName]"
    }
    set net [lindex $nearest 1]
    set input [$inst findITerm A]
    set tie [$input getNet]
    set touched [list $inst $tie]
    if {[$net isDoNotTouch]} {
      lappend touched $net
    }
    lift $touched
    $input disconnect
    $input connect $net
    restore $touched
    set note "[$inst getName]/A moved from [$tie getName] onto [$net getName]"
  }
  retied {
    # one input of an unused spare, tied high, moves to the low tie
    set high [tie_net high]
    set low [tie_net low]
    set inst [unused_spare {nand2 nand3 aoi22 ao22}]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $high} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      fail "[$inst getName] has no input on [$high getName]"
    }
    lift [list $inst $high $low]
    $input disconnect
    $input connect $low
    restore [list $inst $high $low]
    set note "[$inst getName]/[[$input getMTerm] getName] moved from [$high getName] to [$low getName]"
  }
  unknown_release - named_2.0 {
    # 2.0 holds its spare flops to the clock of their nearest registers,
    # which 1.4's spare stage did not decide by
    set name [expr {$fault eq "named_2.0" ? "2.0" : "1.5"}]
    set property [odb::dbStringProperty_find $block release]
    if {$property eq "NULL"} {
      odb::dbStringProperty_create $block release $name
    } else {
      $property setValue $name
    }
    set note "the database names release $name"
  }
}

file mkdir [file dirname $output]
write_db $output
puts "spare_faults: $fault in $output from $source_db, $note"

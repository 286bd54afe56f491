source flow/settings.tcl
source flow/metal_settings.tcl
source flow/metal_common.tcl

set start $::env(METAL_START)
set change_file $::env(METAL_CHANGE)
set out $::env(METAL_OUT)
set base $::env(METAL_BASE)
file mkdir $out/reports

# base layers of the start
check_base [file rootname $start].def

# change file
# connect INST/PIN NET takes a spare's input off its tie net and puts it on
# NET. net INST/PIN NEW_NET makes a new net that a spare's open output
# drives. move_pins NET NEW_NET INST/PIN ... moves the named load pins of NET
# onto NEW_NET. move_loads NET INST/PIN NEW_NET puts every load of NET, the
# spare's own pins aside, on a new net that the spare's open output drives
# leave_open NET accepts that NET ends with no load once the change has
# moved all of them, so its driver's output is left open like a spare's
set changes [read_changes $change_file]

read_db $start
read_scenes
source $platform/setRC.tcl
set block [ord::get_db_block]

# the database that was read must hold the same base as its DEF
write_def $out/reports/start.def
check_base $out/reports/start.def
file delete $out/reports/start.def

# wires and timing as they start
write_shapes $out/reports/shapes_before.txt

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
read_built_constraints
report_scenes "metal_eco start"
report_clocks $out/reports/clocks_before.rpt

set named_nets [changed_nets $changes]
set report $out/reports/metal_eco.nets.rpt
close [open $report w]
report_nets "metal_eco start" $named_nets $report

# edits
proc find_spare_iterm {inst_name pin} {
  if {![string match $::spare_prefix* $inst_name]} {
    error "metal_eco: $inst_name is no spare cell"
  }
  find_iterm $inst_name $pin
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $name"
  }
  if {[$net getSigType] ne "SIGNAL"} {
    error "metal_eco: $name is a [string tolower [$net getSigType]] net"
  }
  return $net
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc open_output {inst_name pin} {
  set iterm [find_spare_iterm $inst_name $pin]
  if {![$iterm isOutputSignal]} {
    error "metal_eco: $inst_name/$pin is no output"
  }
  if {[$iterm getNet] ne "NULL"} {
    error "metal_eco: $inst_name/$pin is not open"
  }
  return $iterm
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "metal_eco: net $name is there already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

# dont_touch stops every connection change, so it is lifted from the objects
# edited and set again once the edits are done
set released {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}

# a net that loses a pin must lose its wire too, or the wire would still
# reach the pin that left. A net that only gains pins keeps its wire, and the
# router adds the branches
set lost {}
set gained {}
set created {}
set left_open {}
foreach change $changes {
  switch [lindex $change 0] {
    connect {
      lassign $change kind inst_name pin net_name
      set iterm [find_spare_iterm $inst_name $pin]
      set net [find_net $net_name]
      if {![$iterm isInputSignal]} {
        error "metal_eco: $inst_name/$pin is no input"
      }
      set tie [$iterm getNet]
      if {$tie eq "NULL" || ![tie_net $tie]} {
        error "metal_eco: $inst_name/$pin is not on a tie net"
      }
      if {[tie_net $net]} {
        error "metal_eco: $net_name is a tie net"
      }
      release [$iterm getInst]
      release $tie
      release $net
      $iterm disconnect
      $iterm connect $net
      lappend lost $tie
      lappend gained $net
      puts "metal_eco: $inst_name/$pin from [$tie getName] to $net_name"
    }
    net {
      lassign $change kind inst_name pin new_name
      set driver [open_output $inst_name $pin]
      release [$driver getInst]
      set net [new_net $new_name]
      $driver connect $net
      lappend created $net
      puts "metal_eco: $new_name driven by $inst_name/$pin"
    }
    move_pins {
      lassign $change kind net_name new_name pins
      set net [find_net $net_name]
      set new_net [find_net $new_name]
      if {$new_net ni $created} {
        error "metal_eco: $new_name is no net of this change"
      }
      foreach item $pins {
        lassign [split $item /] inst_name pin
        set iterm [find_iterm $inst_name $pin]
        if {[$iterm getNet] ne $net} {
          error "metal_eco: $item is not on $net_name"
        }
        if {![$iterm isInputSignal]} {
          error "metal_eco: $item is no input"
        }
        release [$iterm getInst]
        release $net
        $iterm disconnect
        $iterm connect $new_net
      }
      lappend lost $net
      puts "metal_eco: [llength $pins] loads of $net_name to $new_name"
    }
    move_loads {
      lassign $change kind net_name inst_name pin new_name
      set net [find_net $net_name]
      set driver [open_output $inst_name $pin]
      if {[llength [$net getBTerms]]} {
        error "metal_eco: $net_name reaches a port, which moves with no load"
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $inst_name} {
          lappend loads $iterm
        }
      }
      if {![llength $loads]} {
        error "metal_eco: $net_name has no load to move"
      }
      release [$driver getInst]
      release $net
      set new_net [new_net $new_name]
      $driver connect $new_net
      foreach iterm $loads {
        release [$iterm getInst]
        $iterm disconnect
        $iterm connect $new_net
      }
      lappend lost $net
      lappend created $new_net
      puts "metal_eco: [llength $loads] loads of $net_name to $new_name, driven by $inst_name/$pin"
    }
    leave_open {
      lappend left_open [find_net [lindex $change 1]]
    }
  }
}
foreach object $released {
  $object setDoNotTouch 1
}

# a net left open must have lost its loads to this change
foreach net $left_open {
  if {$net ni $lost} {
    error "metal_eco: [$net getName] is to be left open, yet no line moves its loads"
  }
}

# every net of the change must end with one driver and a load, or with
# none if it is left open
foreach net [lsort -unique [concat $lost $gained $created]] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$net in $left_open} {
    if {$drivers != 1 || $loads} {
      error "metal_eco: [$net getName] is to be left open and ends with $drivers drivers and $loads loads"
    }
    continue
  }
  if {$drivers != 1 || (!$loads && ![tie_net $net])} {
    error "metal_eco: [$net getName] ends with $drivers drivers and $loads loads"
  }
}

set lost [lsort -unique $lost]
set gained [lsort -unique [lmap net $gained { if {$net in $lost || $net in $created} continue; set net }]]
foreach net $lost {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set file [open $out/reports/touched.txt w]
foreach kind {lost gained created} {
  foreach net [set $kind] {
    puts $file "[expr {$net in $left_open ? "open" : $kind}] [$net getName]"
  }
}
close $file

# the database keeps its attributes, which a DEF does not carry
set file [open $out/reports/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net [$net getName]"
  }
}
close $file

write_db $out/edits.odb
write_def $out/edits.def

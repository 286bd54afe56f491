# base layers of a DEF against the committed digest
proc check_base {def} {
  if {![file exists $def]} {
    error "metal_eco: $def is missing"
  }
  set failed [catch {exec python3 scripts/base_digest.py --check $::base $def 2>@1} result]
  puts [regsub {\nchild process exited abnormally$} $result {}]
  if {$failed || ![regexp -line {^PASS base_digest: } $result]} {
    error "metal_eco: $def does not hold the base layers of $::base"
  }
}

# change file, as a list of changes
proc read_changes {change_file} {
  set changes {}
  set file [open $change_file]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^connect\s+([^/\s]+)/(\S+)\s+(\S+)$} $line -> inst pin net]} {
      lappend changes [list connect $inst $pin $net]
    } elseif {[regexp {^net\s+([^/\s]+)/(\S+)\s+(\S+)$} $line -> inst pin net]} {
      lappend changes [list net $inst $pin $net]
    } elseif {[regexp {^move_pins\s+(\S+)\s+(\S+)((?:\s+[^/\s]+/\S+)+)$} $line -> net new_net pins]} {
      lappend changes [list move_pins $net $new_net [regexp -all -inline {\S+} $pins]]
    } elseif {[regexp {^move_loads\s+(\S+)\s+([^/\s]+)/(\S+)\s+(\S+)$} $line -> net inst pin new_net]} {
      lappend changes [list move_loads $net $inst $pin $new_net]
    } elseif {[regexp {^leave_open\s+(\S+)$} $line -> net]} {
      lappend changes [list leave_open $net]
    } else {
      close $file
      error "metal_eco: $change_file line $number can't be read: $line"
    }
  }
  close $file
  if {![llength $changes]} {
    error "metal_eco: $change_file holds no change"
  }
  return $changes
}

# nets that a change names
proc changed_nets {changes} {
  set nets {}
  foreach change $changes {
    switch [lindex $change 0] {
      connect { lappend nets [lindex $change 3] }
      net { lappend nets [lindex $change 3] }
      move_pins { lappend nets [lindex $change 1] [lindex $change 2] }
      move_loads { lappend nets [lindex $change 1] [lindex $change 4] }
      leave_open { lappend nets [lindex $change 1] }
    }
  }
  lsort -unique $nets
}

# a via's name and its layers
proc via_layers {via} {
  lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
}

# each net's shapes, its wire's and its special wires', one line a shape
proc write_shapes {file_name} {
  set file [open $file_name w]
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $walk begin $wire
      while {[$walk next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [join [via_layers $via] +]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        puts $file "$name wire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [join [via_layers $via] +]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        puts $file "$name special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $file
}

# worst setup and hold of the paths through each net, in each scene
proc report_nets {stage nets report} {
  set json $::out/reports/path.json
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      puts "$stage $name: no such net"
      continue
    }
    set line "$stage $name:"
    foreach scene [sta::scenes] {
      foreach side {max min} check {setup hold} {
        report_checks -through $net -path_delay $side -scenes [$scene name] -format json > $json
        set file [open $json]
        set text [read $file]
        close $file
        set worst ""
        foreach {match value} [regexp -all -inline {"slack": ([-0-9.eE+]+)} $text] {
          set value [expr {$value * 1e12}]
          if {$worst eq "" || $value < $worst} {
            set worst $value
          }
        }
        append line [expr {$worst eq "" ? " [$scene name] $check none" : [format " %s %s %.1f" [$scene name] $check $worst]}]
      }
      report_checks -through $net -path_delay max -scenes [$scene name] -format full_clock_expanded -fields {slew cap input fanout} >> $report
      report_checks -through $net -path_delay min -scenes [$scene name] -format full_clock_expanded >> $report
    }
    puts $line
  }
  file delete $json
}

# clock insertion and skew of each clock in each scene
proc report_clocks {report} {
  set file [open $report w]
  close $file
  foreach scene [sta::scenes] {
    report_clock_latency -scenes [$scene name] >> $report
    report_clock_skew -setup -scenes [$scene name] >> $report
    report_clock_skew -hold -scenes [$scene name] >> $report
  }
}

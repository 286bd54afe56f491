# units of nlc by instance name
# the first unit whose patterns match a cell's name takes it
set unit_patterns {
  "lane 0"             {{lane\[0\].*}}
  "lane 1"             {{lane\[1\].*}}
  "lane 2"             {{lane\[2\].*}}
  "lane 3"             {{lane\[3\].*}}
  "estimator"          {u_estimator.*}
  "capture"            {u_capture.*}
  "coefficient bank"   {u_coef_bank.*}
  "bus and registers"  {u_ahb.* u_regs.*}
  "clock tree"         {clkbuf_* *_clock_buffer *_port_buffer}
  "scan buffers"       {scan_in_buffer_* scan_out_buffer_* scan_en_buffer}
  "spare cells"        {spare_c*}
}

proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

proc unit_by_name {name} {
  foreach {unit patterns} $::unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

proc is_physical {master} {
  expr {[$master isFiller] || [string match ENDCAP* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}
}

# buffer trees of the clocks and of scan_en
# repair names their buffers without hierarchy, so they are found by tracing
# the port's net through buffers and inverters
proc trace_buffers {port unit} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return
  }
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      dict set ::owner $inst $unit
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# spare cells are found by name alone, so no gate joins them by its vote
proc vote {neighbours} {
  set count {}
  foreach other $neighbours {
    if {[dict exists $::owner $other] && [dict get $::owner $other] ne "spare cells"} {
      dict incr count [dict get $::owner $other]
    }
  }
  set best ""
  set most 0
  dict for {unit votes} $count {
    if {$votes > $most} {
      set best $unit
      set most $votes
    }
  }
  return $best
}

# fills owner, a unit for each cell that has one, and open, the gates named
# without hierarchy. Returns the cells found by name, by tracing and
# neighbours, and the gates left without a unit
proc assign_units {block} {
  global owner open clock_ports

  # cells by name
  # hierarchical names survive only on registers, clock gates and SRAMs. Gates
  # that synthesis and repair named without hierarchy are left open here
  set owner {}
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
      continue
    }
    set name [plain $inst]
    set unit [unit_by_name $name]
    if {$unit ne ""} {
      dict set owner $inst $unit
    } elseif {[string first . $name] < 0} {
      lappend open $inst
    }
  }
  set named [dict size $owner]

  foreach port $clock_ports {
    trace_buffers $port "clock tree"
  }
  trace_buffers scan_en "scan buffers"

  # open gates by their neighbours
  # a gate takes the unit that most of the cells it drives belong to, so the
  # logic in front of a register goes with it. What drives only ports takes
  # the unit of its drivers instead
  set loads {}
  set drivers {}
  foreach inst $open {
    if {[dict exists $owner $inst]} {
      continue
    }
    dict set loads $inst {}
    dict set drivers $inst {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$iterm isOutputSignal] && [$other isInputSignal]} {
          dict lappend loads $inst [$other getInst]
        } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
          dict lappend drivers $inst [$other getInst]
        }
      }
    }
  }

  foreach side [list $loads $drivers] {
    set changed 1
    while {$changed} {
      set changed 0
      dict for {inst neighbours} $side {
        if {![dict exists $owner $inst]} {
          set unit [vote $neighbours]
          if {$unit ne ""} {
            dict set owner $inst $unit
            set changed 1
          }
        }
      }
    }
  }

  set grey 0
  foreach inst $open {
    if {![dict exists $owner $inst]} {
      incr grey
    }
  }
  list $named [expr {[dict size $owner] - $named}] $grey
}

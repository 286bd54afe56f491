source flow/settings.tcl
source scripts/release.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set failures {}

proc fail {message} {
  puts "FAIL gated_hold: $message"
  exit 1
}

proc miss {message} {
  lappend ::failures $message
  puts "miss: $message"
}

if {[catch {read_db $database} message]} {
  fail "can't read the design: $message"
}
set block [ord::get_db_block]
set release [database_release $block]
if {[info exists ::env(CHECK_RELEASE)] && $::env(CHECK_RELEASE) ne $release} {
  fail "$database is of release $release, not $::env(CHECK_RELEASE)"
}
if {[release_netlist $release] eq ""} {
  fail "$database is of release $release, which has no rule in the checks"
}
if {$func_sdc ne [release_func_sdc $release]} {
  fail "$database is of release $release, timed with $func_sdc instead of [release_func_sdc $release]"
}
read_scenes
source $platform/setRC.tcl

# routed parasitics only
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  fail "$database is not routed"
}
set_extraction_rules_file $platform/rcx_patterns.rules
if {[catch {extract_parasitics -for_timing} message]} {
  fail "can't extract the routed design: $message"
}
read_built_constraints

# registers behind each gate
# the walk from a gate's output goes on through the gates behind it, so a
# register belongs to the gate with the shortest reach that finds it, which is
# the nearest. Flops are checked at D and SI, SRAMs at every input but the
# clock
set reaches {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate [string map {\\ {}} [$inst getName]]
    dict set reaches $gate [get_fanout -from [get_pins [$inst getName]/GCLK] -endpoints_only]
  }
}
set groups {}
set owned {}
foreach reach [lsort -integer -index 0 [lmap {gate pins} $reaches { list [llength $pins] $gate }]] {
  set gate [lindex $reach 1]
  set registers {}
  foreach clock_pin [dict get $reaches $gate] {
    set cell [get_cells -of_objects $clock_pin]
    if {[dict exists $owned $clock_pin] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    dict set owned $clock_pin $gate
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      set kind sram
      set data [get_pins -of_objects $cell -filter "direction == input"]
      set data [lsearch -all -inline -exact -not $data $clock_pin]
    } else {
      set kind flop
      set data [get_pins -quiet [lmap pin {D SI} { string cat [get_full_name $cell] / $pin }]]
    }
    if {![llength $data]} {
      miss "[get_full_name $cell] behind $gate has no data input"
      continue
    }
    lappend registers [list $clock_pin $data $kind]
  }
  dict set groups $gate $registers
}
if {![dict size $groups]} {
  fail "no clock gate in $database"
}

# hold at FF
# a register that no clock reaches in a mode has no hold check at all, so
# its clock pin is looked at before its slack
set count {flop 0 sram 0}
set worst {}
foreach gate [lsort [dict keys $groups]] {
  set registers [dict get $groups $gate]
  if {![llength $registers]} {
    puts "gate $gate: gates only"
    continue
  }
  set kinds {flop 0 sram 0}
  foreach register $registers {
    dict incr kinds [lindex $register 2]
    dict incr count [lindex $register 2]
  }
  set line [format "gate %s: %d flops, %d SRAMs" $gate {*}[dict values $kinds]]
  foreach mode {shift func} {
    set_mode $mode
    set data {}
    set unclocked {}
    foreach register $registers {
      lassign $register clock_pin pins
      if {[llength [get_property $clock_pin clocks]]} {
        lappend data {*}$pins
      } else {
        lappend unclocked [get_full_name $clock_pin]
      }
    }
    if {[llength $unclocked]} {
      miss "no clock reaches [llength $unclocked] registers behind $gate in $mode, first [lindex $unclocked 0]"
    }
    if {![llength $data]} {
      append line ", $mode unclocked"
      continue
    }
    set ends [find_timing_paths -to $data -path_delay min -scenes ${mode}_ff]
    if {![llength $ends]} {
      miss "no hold check into the registers behind $gate in ${mode}_ff"
      continue
    }
    set slack {}
    foreach end $ends {
      set value [get_property $end slack]
      if {![llength $slack] || $value < [lindex $slack 0]} {
        set slack [list $value [get_full_name [get_property $end endpoint]]]
      }
    }
    append line [format ", %s_ff %.1f ps at %s" $mode {*}$slack]
    if {![dict exists $worst $mode] || [lindex $slack 0] < [lindex [dict get $worst $mode] 0]} {
      dict set worst $mode [list {*}$slack $gate]
    }
    if {[lindex $slack 0] < 0} {
      miss [format "hold into %s behind %s misses by %.1f ps in %s_ff" [lindex $slack 1] $gate [expr {-[lindex $slack 0]}] $mode]
    }
  }
  puts $line
}
set_mode func
if {![tcl::mathop::+ {*}[dict values $count]]} {
  fail "no register behind the [dict size $groups] clock gates of $database"
}
foreach mode {shift func} {
  if {[dict exists $worst $mode]} {
    puts [format "%s_ff: worst hold %.1f ps at %s behind %s" $mode {*}[dict get $worst $mode]]
  }
}

if {[llength $failures]} {
  fail "[llength $failures] misses behind [dict size $groups] clock gates"
}
puts [format "PASS gated_hold: release %s, %d flops and %d SRAMs behind %d clock gates, worst hold at FF %.1f ps in shift and %.1f ps in func" \
  $release {*}[dict values $count] [dict size $groups] [lindex [dict get $worst shift] 0] [lindex [dict get $worst func] 0]]

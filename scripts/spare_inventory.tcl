source flow/settings.tcl
source scripts/release.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/7_stitch.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build/$scan_chain_file"}]
set plan_stage [expr {$spare_clock_stage eq "detail" ? "6_dpl" : "5_spare"}]
set plan_file [expr {[info exists ::env(CHECK_CLUSTERS)] ? $::env(CHECK_CLUSTERS) : "$build/$plan_stage.clusters"}]
set change_file [expr {[info exists ::env(CHECK_CHANGE)] ? $::env(CHECK_CHANGE) : ""}]
set base_digest [expr {[info exists ::env(CHECK_BASE)] ? $::env(CHECK_BASE) : ""}]
set base_def [expr {[info exists ::env(CHECK_BASE_DEF)] ? $::env(CHECK_BASE_DEF) : ""}]
set metal_only [expr {$change_file ne ""}]
set failures {}

# settings that decide the spare clock on the detail-placed design decide it
# by the inventory's rule, so every spare flop is held to it, used or not
set every_flop [expr {$spare_clock_stage eq "detail"}]
set clock_neighbours 8

# legalization and repair shift the cells of a 4 x 2 um spare box a little,
# so a cluster may take a box of 6 x 4 um around its center
set spread_limit {6.0 4.0}
set plan_offset_limit 3.0

proc fail {message} {
  puts "FAIL spare_inventory: $message"
  exit 1
}

proc miss {message} {
  lappend ::failures $message
  puts "miss: $message"
}

# table of the settings
if {![llength $spare_cells]} {
  fail "the settings hold no spare cells, so RELEASE_SETTINGS names no release with a spare field"
}
set table {}
foreach {kind master count ties} $spare_cells {
  dict for {pin value} $ties {
    if {$value ni {0 1}} {
      fail "spare_cells ties pin $pin of $kind to '$value', not 0 or 1"
    }
  }
  dict set table $kind [list $master $count $ties]
}
foreach kind {flop tiehi tielo} {
  if {![dict exists $table $kind]} {
    fail "spare_cells has no kind $kind"
  }
}
set cluster_size [tcl::mathop::+ {*}[lmap {kind row} $table { lindex $row 1 }]]

proc split_pin {text} {
  if {![regexp {^([^/]+)/([^/]+)$} $text -> inst pin]} {
    return ""
  }
  list [string map {\\ {}} $inst] $pin
}

# change file of a metal-only change
# the spares that it names, the net that each pin it names must end on, and
# the new net that each move_loads hands the loads of its net to
proc read_change {path} {
  if {[catch {open $path} channel]} {
    fail "can't read the change file $path"
  }
  set named {}
  set wanted {}
  set handed {}
  set count 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
      continue
    }
    set words [regexp -all -inline {\S+} $text]
    set pins {}
    switch -- [lindex $words 0] {
      connect - net {
        if {[llength $words] != 3 || [set pin [split_pin [lindex $words 1]]] eq ""} {
          set pins ""
        } else {
          dict set named [lindex $pin 0] $number
          set pins [list $pin [lindex $words 2]]
        }
      }
      move_pins {
        if {[llength $words] < 4} {
          set pins ""
        } else {
          foreach word [lrange $words 3 end] {
            set pin [split_pin $word]
            if {$pin eq ""} {
              set pins ""
              break
            }
            lappend pins $pin [lindex $words 2]
          }
        }
      }
      move_loads {
        if {[llength $words] != 4 || [set pin [split_pin [lindex $words 2]]] eq ""} {
          set pins ""
        } else {
          dict set named [lindex $pin 0] $number
          dict lappend handed [lindex $words 1] [lindex $words 3]
          set pins [list $pin [lindex $words 3]]
        }
      }
      leave_open {
        if {[llength $words] != 2} {
          set pins ""
        } else {
          set pins open
        }
      }
      default {
        set pins ""
      }
    }
    if {$pins eq ""} {
      close $channel
      fail "unreadable line $number of $path: $text"
    }
    if {$pins eq "open"} {
      set pins {}
    }
    foreach {pin net} $pins {
      dict set wanted [join $pin /] [list $net $number]
    }
    incr count
  }
  close $channel
  if {!$count} {
    fail "$path holds no change"
  }
  list $named $wanted $handed $count
}

# base DEF
# master, place, orientation and status of every spare, and the net of each
# spare pin, supply pins included. Only the connections of a net are read,
# its wiring is passed over
proc read_base_def {path} {
  if {[catch {open $path} channel]} {
    fail "can't read the base DEF $path"
  }
  set prefix $::spare_prefix
  set cells {}
  set pins {}
  set every {}
  set seen {}
  set section ""
  set statement ""
  set state idle
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set text [string trim $line]
    if {$section eq ""} {
      if {[regexp {^(COMPONENTS|SPECIALNETS|NETS)\s+\d+\s*;$} $text -> section]} {
        set state idle
        set statement ""
      }
      continue
    }
    if {$text eq "END $section"} {
      if {$statement ne "" || $state ne "idle"} {
        close $channel
        fail "$path: the $section section ends inside a statement at line $number"
      }
      dict set seen $section 1
      set section ""
      continue
    }
    if {$section eq "COMPONENTS"} {
      append statement " " $text
      if {[string index $text end] ne ";"} {
        continue
      }
      set statement [string trim $statement]
      if {![regexp {^- (\S+) (\S+)} $statement -> name master]} {
        close $channel
        fail "$path: can't read the component ending at line $number"
      }
      set name [string map {\\ {}} $name]
      if {[string match $prefix* $name]} {
        if {[regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) } "$statement " -> status x y orient]} {
          dict set cells $name [list $master $x $y $orient $status]
        } elseif {[regexp {\+ UNPLACED\M} $statement]} {
          dict set cells $name [list $master - - - UNPLACED]
        } else {
          close $channel
          fail "$path: can't read the place of $name"
        }
      }
      set statement ""
      continue
    }
    if {$state eq "idle"} {
      if {![regexp {^- (\S+)(.*)$} $text -> net text]} {
        close $channel
        fail "$path: can't read line $number of $section: $text"
      }
      set net [string map {\\ {}} $net]
      set state pins
    }
    if {$state eq "pins"} {
      set words [regexp -all -inline {\S+} $text]
      while {[llength $words]} {
        set word [lindex $words 0]
        if {$word in {+ ;}} {
          set state wiring
          break
        }
        lassign $words open inst pin close
        if {$open ne "(" || $close ne ")"} {
          close $channel
          fail "$path: can't read the connections of $net at line $number: $text"
        }
        set words [lrange $words 4 end]
        set inst [string map {\\ {}} $inst]
        if {$inst eq "*"} {
          dict set every $pin $net
        } elseif {[string match $prefix* $inst]} {
          dict set pins $inst/$pin $net
        }
      }
    }
    if {$state eq "wiring" && [string index $text end] eq ";"} {
      set state idle
    }
  }
  close $channel
  foreach section {COMPONENTS SPECIALNETS NETS} {
    if {![dict exists $seen $section]} {
      fail "$path has no complete $section section"
    }
  }
  if {![dict size $cells]} {
    fail "$path holds no spare cell"
  }
  list $cells $pins $every
}

if {$metal_only} {
  foreach {variable value} [list CHECK_BASE $base_digest CHECK_BASE_DEF $base_def] {
    if {$value eq ""} {
      fail "CHECK_CHANGE=$change_file asks for the inventory of a metal-only change, and $variable is not given"
    }
  }
  lassign [read_change $change_file] named wanted handed change_file_count

  # the base DEF stands for 1.4 only once it holds the digest's base layers
  set failed [catch {exec python3 scripts/base_digest.py --check $base_digest $base_def 2>@1} result]
  set result [regsub {\nchild process exited abnormally$} $result {}]
  foreach line [split $result \n] {
    puts "base: $line"
  }
  if {$failed || ![regexp -line {^PASS base_digest: } $result]} {
    fail "$base_def does not hold the base layers of $base_digest, so it can't stand for the base of the change"
  }
  lassign [read_base_def $base_def] base_cells base_pins base_every
  puts "[dict size $base_cells] spares in $base_def, [dict size $named] named in $change_file"
}

if {[catch {read_db $database} message]} {
  fail "can't read the design: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set release [database_release $block]
if {[info exists ::env(CHECK_RELEASE)] && $::env(CHECK_RELEASE) ne $release} {
  fail "$database is of release $release, not $::env(CHECK_RELEASE)"
}
if {[release_netlist $release] eq ""} {
  fail "$database is of release $release, which has no rule in the checks"
}
set mismatch [settings_mismatch $block $release]
if {$mismatch ne ""} {
  fail $mismatch
}
if {$every_flop && $spare_clock_neighbours != $clock_neighbours} {
  fail "the settings decide the spare clock by $spare_clock_neighbours nearest registers, the inventory judges by $clock_neighbours"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc plain {object} {
  string map {\\ {}} [$object getName]
}

proc pin_name {iterm} {
  return "[plain [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# spare cells and tie nets by cluster
set pattern "^[string map {. \\.} $spare_prefix]c(\\d\\d)_(\[a-z0-9\]+)_(0|\[1-9\]\\d*)\$"
set clusters {}
foreach inst [$block getInsts] {
  set name [plain $inst]
  if {![string match $spare_prefix* $name]} {
    continue
  }
  if {![regexp $pattern $name -> number kind copy]} {
    miss "$name is named like a spare cell but fits no cluster"
    continue
  }
  if {![dict exists $table $kind] || $copy >= [lindex [dict get $table $kind] 1]} {
    miss "$name is no cell of the spare table"
    continue
  }
  dict set clusters $number $kind $copy $inst
}
if {![dict size $clusters]} {
  fail "no spare cells in $database"
}
set tie_nets {}
foreach net [$block getNets] {
  if {[regexp "^[string map {. \\.} $spare_prefix]c(\\d\\d)_(high|low)\$" [plain $net] -> number side]} {
    dict set tie_nets $number $side $net
  }
}

# clusters as the spare stage placed them: name, center and clock
if {[catch {open $plan_file} channel]} {
  fail "can't read the cluster plan $plan_file"
}
set plan {}
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {$line_number == 1} {
    if {$line ne "cluster\tx\ty\tclock"} {
      fail "$plan_file does not start with the header cluster, x, y, clock"
    }
    continue
  }
  if {![regexp "^[string map {. \\.} $spare_prefix]c(\\d\\d)\t(\[0-9.\]+)\t(\[0-9.\]+)\t(clk|hclk)\$" $line -> number x y clock]} {
    fail "unreadable line $line_number of $plan_file: $line"
  }
  dict set plan $number [list $x $y $clock]
}
close $channel
if {![dict size $plan]} {
  fail "$plan_file lists no cluster"
}

# every planned cluster is there and no other, at least as many as the
# floorplan plans room for
set numbers [lsort [dict keys $clusters]]
set planned_numbers [lsort [dict keys $plan]]
if {$numbers ne $planned_numbers} {
  miss "clusters [join $numbers { }] in the design, [join $planned_numbers { }] in $plan_file"
}
foreach number [dict keys $tie_nets] {
  if {![dict exists $clusters $number]} {
    miss "tie nets of cluster $number are left without its cells"
  }
}
if {[llength $numbers] < $spare_planned} {
  miss "[llength $numbers] clusters, fewer than the $spare_planned of the floorplan"
}

# spares against the base
# a spare that the change file names may leave its ties and drive nets. Every
# other spare keeps each pin on its net of the base, and every spare keeps
# its master, place, orientation and status
set tie_pattern "^[string map {. \\.} $spare_prefix]c\\d\\d_(high|low)\$"
set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set def_statuses {PLACED PLACED SUGGESTED PLACED FIRM FIXED LOCKED FIXED FIXED FIXED COVER COVER NONE UNPLACED UNPLACED UNPLACED}

# a net and the new nets that move_loads lines hand its loads on to
proc reachable {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    if {[dict exists $::handed $current]} {
      foreach next [dict get $::handed $current] {
        if {$next ni $nets} {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc box_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set used_rows {}
if {$metal_only} {
  dict for {name record} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      miss "$name of the base is gone"
      continue
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set now [list [[$inst getMaster] getName] $x $y \
      [expr {[dict exists $def_orients $orient] ? [dict get $def_orients $orient] : $orient}] \
      [expr {[dict exists $def_statuses $status] ? [dict get $def_statuses $status] : $status}]]
    if {$now ne $record} {
      miss [format "%s is %s at (%s, %s) %s %s, in the base %s at (%s, %s) %s %s" $name {*}$now {*}$record]
    }

    set used [dict exists $named $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set supply [expr {[$iterm getSigType] in {POWER GROUND}}]
      set net [expr {[$iterm getNet] eq "NULL" ? "" : [plain [$iterm getNet]]}]
      set before ""
      if {[dict exists $base_pins $name/$pin]} {
        set before [dict get $base_pins $name/$pin]
      } elseif {$supply && [dict exists $base_every $pin]} {
        set before [dict get $base_every $pin]
      }
      if {$used && !$supply} {
        regexp {^(.*c\d\d)_} $name -> cluster
        lappend used_rows [list $name [[$inst getMaster] getName] $cluster $pin $before $net]
      }
      if {$net eq $before} {
        continue
      }
      set shown [expr {$net eq "" ? "no net" : $net}]
      set shown_before [expr {$before eq "" ? "no net" : $before}]
      if {[regexp $tie_pattern $net] && [regexp $tie_pattern $before]} {
        miss "$name/$pin moved from $before to $net, an unused spare input keeps the tie of the base"
      } elseif {$supply} {
        miss "$name/$pin is on $shown, on $shown_before in the base"
      } elseif {!$used && $net ne ""} {
        set use [expr {[$iterm isOutputSignal] ? "output $pin drives" : "input $pin reads"}]
        miss "$name is not named in $change_file, yet its $use $net ($shown_before in the base)"
      } elseif {!$used} {
        miss "$name/$pin is on no net, on $before in the base, and $change_file does not name $name"
      } elseif {$net eq ""} {
        miss "$name/$pin of a used spare is on no net, on $before in the base"
      } elseif {[regexp $tie_pattern $net]} {
        miss "$name/$pin moved from $shown_before to the tie net $net"
      } elseif {![dict exists $wanted $name/$pin] && $net ni [reachable $before]} {
        miss "$name/$pin is on $net, on $shown_before in the base, and no line of $change_file moves it"
      }
    }
  }
  dict for {number kinds} $clusters {
    dict for {kind copies} $kinds {
      dict for {copy inst} $copies {
        if {![dict exists $base_cells [plain $inst]]} {
          miss "[plain $inst] is no spare of the base"
        }
      }
    }
  }
  dict for {name number} $named {
    if {![dict exists $base_cells $name]} {
      miss "line $number of $change_file names $name, which is no spare of the base"
    }
  }

  # each pin that the change file names is on the net it names, or on a net
  # that a later move_loads handed that net's loads to
  dict for {pin entry} $wanted {
    lassign $entry net number
    lassign [split_pin $pin] inst_name pin_name
    set inst [find_inst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL"} {
      miss "line $number of $change_file names $pin, which is not in the design"
      continue
    }
    set now [expr {[$iterm getNet] eq "NULL" ? "no net" : [plain [$iterm getNet]]}]
    if {$now ni [reachable $net]} {
      miss "line $number of $change_file puts $pin on $net, the design has it on $now"
    }
  }
}

# clock of each spare flop against its nearest registers of the design,
# each traced back to a port through buffers, inverters and clock gates.
# Where the spare stage chose the clocks on the globally placed design, an
# unused flop of a metal-only change that keeps the clock net of the base
# while its neighbours have moved to the other clock is noted and passed.
# Any other flop on another clock than its neighbours fails
if {$metal_only || $every_flop} {
  proc clock_port {net} {
    set start $net
    if {[dict exists $::port_of $start]} {
      return [dict get $::port_of $start]
    }
    set port ""
    while {$net ne "NULL" && $port eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port [$bterm getName]
        }
      }
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[[$iterm getInst] findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
          set next [[[$iterm getInst] findITerm CLK] getNet]
        }
      }
      set net $next
    }
    dict set ::port_of $start $port
    return $port
  }
  set port_of {}
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [plain $inst]] || ![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend registers [list {*}[box_center $inst] [clock_port [$iterm getNet]]]
    }
  }
  if {[llength $registers] < $clock_neighbours} {
    fail "[llength $registers] clocked registers outside the spare field, fewer than $clock_neighbours"
  }
  set spare_flops 0
  set base_strays {}
  foreach number $numbers {
    if {![dict exists $clusters $number flop]} {
      continue
    }
    dict for {copy inst} [dict get $clusters $number flop] {
      incr spare_flops
      set name [plain $inst]
      set iterm [$inst findITerm CLK]
      set port [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [clock_port [$iterm getNet]]}]
      lassign [box_center $inst] x y
      set keyed [lmap register $registers {
        list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
      }]
      set votes {}
      foreach item [lrange [lsort -integer -index 0 $keyed] 0 $clock_neighbours-1] {
        dict incr votes [lindex $item 1]
      }
      set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
      lassign $ranked best count
      set clock_net [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [plain [$iterm getNet]]}]
      set as_base [expr {$metal_only && !$every_flop && ![dict exists $named $name] &&
        [dict exists $base_pins $name/CLK] && [dict get $base_pins $name/CLK] eq $clock_net}]
      set even [expr {[llength $ranked] > 2 && [lindex $ranked 3] == $count}]
      if {($even || $port ne $best) && $as_base} {
        puts "note: $name keeps $clock_net of the base, clocked from '$port', while $count of its $clock_neighbours nearest registers are on '$best'"
        lappend base_strays $name
      } elseif {$even} {
        miss "the $clock_neighbours registers nearest $name split evenly between [lindex $ranked 0] and [lindex $ranked 2]"
      } elseif {$port ne $best} {
        miss "$name is clocked from '$port', $count of its $clock_neighbours nearest registers from '$best'"
      }
    }
  }
  if {!$spare_flops} {
    fail "no spare flop in $database"
  }
}

# source of a net, traced back through buffers and inverters: a port or the
# output of another cell, and the inversions on the way
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list pin $driver $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions]
}

# loads of a net, traced on through buffers and inverters: input pins of
# other cells and output ports
proc loads_of {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

proc describe_end {end} {
  lassign $end kind object
  expr {$kind eq "pin" ? "pin [pin_name $object]" : ($kind eq "port" ? "port $object" : "nothing")}
}

# scan chains
# each flop's chain, clock, place and neighbours, from the stitch's order
if {[catch {open $chain_file} file]} {
  fail "can't read the chains file $chain_file"
}
if {[gets $file] ne "chain\tclock\tposition\tinstance"} {
  close $file
  fail "unreadable header in $chain_file"
}
set chain_names {}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 0]] || ![string is integer -strict [lindex $fields 2]]} {
    close $file
    fail "unreadable line in $chain_file: $line"
  }
  lassign $fields chain clock position name
  if {$position == 0 && $chain == [dict size $chain_names]} {
    dict set chain_names $chain {}
    dict set chain_clock $chain $clock
  } elseif {$position == 0 || $chain != [dict size $chain_names] - 1 || $position != [llength [dict get $chain_names $chain]]} {
    close $file
    fail "chain $chain is out of order at position $position in $chain_file"
  } elseif {$clock ne [dict get $chain_clock $chain]} {
    close $file
    fail "chain $chain changes clock at position $position in $chain_file"
  }
  dict lappend chain_names $chain $name
  dict set chain_place $name [list $chain $position]
}
close $file
if {![dict size $chain_names]} {
  fail "no chain in $chain_file"
}

# cells of each cluster
set master_counts {}
set clock_counts {}
set rows {}
set widest {0 "" 0 ""}
set flop_count 0
lassign $spread_limit spread_width spread_height
foreach number $numbers {
  set cluster ${spare_prefix}c$number
  foreach side {high low} {
    if {![dict exists $tie_nets $number $side]} {
      miss "cluster $cluster has no tie net ${cluster}_$side"
      dict set tie_nets $number $side NULL
    }
  }
  set high [dict get $tie_nets $number high]
  set low [dict get $tie_nets $number low]
  set cells {}
  set clocks {}
  set handled {}
  dict for {kind row} $table {
    lassign $row master count ties
    for {set copy 0} {$copy < $count} {incr copy} {
      if {![dict exists $clusters $number $kind $copy]} {
        miss "${cluster}_${kind}_$copy is missing"
        continue
      }
      set inst [dict get $clusters $number $kind $copy]
      set name [plain $inst]
      set used [expr {$metal_only && [dict exists $named $name]}]
      lappend cells $inst
      dict incr master_counts [[$inst getMaster] getName]
      if {[[$inst getMaster] getName] ne $master} {
        miss "$name is [[$inst getMaster] getName], the table gives $master"
        continue
      }
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        miss "$name is not placed"
      }

      # inputs tied as the table gives
      dict for {pin value} $ties {
        set iterm [$inst findITerm $pin]
        set tie [expr {$value ? $high : $low}]
        if {$iterm eq "NULL"} {
          miss "$name has no pin $pin"
        } elseif {$tie ne "NULL" && [$iterm getNet] ne $tie && !($used && [$iterm getNet] ne "NULL" && ![regexp $tie_pattern [plain [$iterm getNet]]])} {
          set net [$iterm getNet]
          miss "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [plain $net]}], not ${cluster}_[expr {$value ? "high" : "low"}]"
        }
        dict set handled $name/$pin 1
      }

      if {$kind in {tiehi tielo}} {
        set tie [expr {$kind eq "tiehi" ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            dict set handled [pin_name $iterm] 1
            if {$tie ne "NULL" && [$iterm getNet] ne $tie} {
              miss "[pin_name $iterm] does not drive [plain $tie]"
            }
          }
        }
      } elseif {$kind eq "flop"} {
        incr flop_count

        # clock from a port through the tree, scan enable from its port
        set source [source_of [[$inst findITerm CLK] getNet]]
        lassign $source kind_of_end port inversions
        if {$kind_of_end ne "port" || $port ni $clock_ports || $inversions % 2} {
          miss "$name/CLK is clocked from [describe_end $source], not from a clock port through buffers"
        } else {
          dict set clocks $port 1
        }
        set source [source_of [[$inst findITerm SE] getNet]]
        if {[lrange $source 0 1] ne {port scan_en} || [lindex $source 2] % 2} {
          miss "$name/SE comes from [describe_end $source], not from port scan_en through buffers"
        }

        # place in its chain
        if {![dict exists $chain_place $name]} {
          miss "$name is in no chain of $chain_file"
        } else {
          lassign [dict get $chain_place $name] chain position
          set names [dict get $chain_names $chain]
          if {[dict get $chain_clock $chain] ni [dict keys $clocks]} {
            miss "$name is in chain $chain of [dict get $chain_clock $chain], clocked from [join [dict keys $clocks] { and }]"
          }
          set before [expr {$position ? "pin [lindex $names $position-1]/QN" : "port scan_in\[$chain\]"}]
          set after [expr {$position < [llength $names] - 1 ? "pin [lindex $names $position+1]/SI" : "port scan_out\[$chain\]"}]
          set source [describe_end [source_of [[$inst findITerm SI] getNet]]]
          if {$source ne $before} {
            miss "$name/SI comes from $source, not from $before before it in chain $chain"
          }
          set output [[$inst findITerm QN] getNet]
          set loads [expr {$output eq "NULL" ? {} : [lmap load [loads_of $output] { describe_end $load }]}]
          if {$used && $after ni $loads} {
            miss "$name/QN reaches [expr {[llength $loads] ? [join $loads {, }] : {nothing}}], not $after"
          } elseif {!$used && $loads ne [list $after]} {
            miss "$name/QN reaches [expr {[llength $loads] ? [join $loads {, }] : {nothing}}], not $after alone"
          }
        }
        foreach pin {CLK SE SI QN} {
          dict set handled $name/$pin 1
        }
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            dict set handled [pin_name $iterm] 1
            set net [$iterm getNet]
            if {!$used && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
              miss "[pin_name $iterm] drives [plain $net], a spare output must be free"
            }
          }
        }
      }
      if {$kind ne "flop" && ![$inst isDoNotTouch]} {
        miss "$name is not dont_touch"
      }

      # nothing else of the cell on a signal net
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [dict exists $handled [pin_name $iterm]]} {
          continue
        }
        if {[$iterm getNet] ne "NULL"} {
          miss "[pin_name $iterm] is on [plain [$iterm getNet]], outside the spare field"
        } elseif {[$iterm isInputSignal]} {
          miss "[pin_name $iterm] is left open, the table ties no such input"
        }
      }
    }
  }

  # tie nets hold inputs of their own cluster alone
  foreach side {high low} {
    set net [dict get $tie_nets $number $side]
    if {$net eq "NULL"} {
      continue
    }
    if {![$net isDoNotTouch]} {
      miss "[plain $net] is not dont_touch"
    }
    if {[llength [$net getBTerms]]} {
      miss "[plain $net] reaches a port"
    }
    set inputs 0
    foreach iterm [$net getITerms] {
      if {![string match ${cluster}_* [plain [$iterm getInst]]]} {
        miss "[plain $net] holds [pin_name $iterm], outside cluster $cluster"
      } elseif {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {!$inputs} {
      miss "[plain $net] holds no input, its tie cell is idle"
    }
  }

  # center and spread
  if {![llength $cells]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set center_x [expr {$sum_x / [llength $cells]}]
  set center_y [expr {$sum_y / [llength $cells]}]
  set reach_x 0
  set reach_y 0
  foreach inst $cells {
    set box [$inst getBBox]
    set reach_x [expr {max($reach_x, abs([$box xMin] - $center_x), abs([$box xMax] - $center_x))}]
    set reach_y [expr {max($reach_y, abs([$box yMin] - $center_y), abs([$box yMax] - $center_y))}]
  }
  set spread_x [expr {2 * [um $reach_x]}]
  set spread_y [expr {2 * [um $reach_y]}]
  if {$spread_x > $spread_width || $spread_y > $spread_height} {
    set far ""
    foreach inst $cells {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $center_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $center_y)}]
      if {$far eq "" || $distance > [lindex $far 0]} {
        set far [list $distance [plain $inst]]
      }
    }
    miss [format "%s spreads over %.2f x %.2f um around its center, more than %.0f x %.0f um, farthest %s at %.2f um" \
      $cluster $spread_x $spread_y $spread_width $spread_height [lindex $far 1] [um [lindex $far 0]]]
  }
  if {$spread_x > [lindex $widest 0]} {
    lset widest 0 $spread_x
    lset widest 1 $cluster
  }
  if {$spread_y > [lindex $widest 2]} {
    lset widest 2 $spread_y
    lset widest 3 $cluster
  }
  if {[dict size $clocks] > 1} {
    miss "$cluster has flops on [join [dict keys $clocks] { and }]"
  }
  if {[dict exists $plan $number]} {
    lassign [dict get $plan $number] plan_x plan_y plan_clock
    set offset [expr {abs([um $center_x] - $plan_x) + abs([um $center_y] - $plan_y)}]
    if {$offset > $plan_offset_limit} {
      miss [format "%s stands %.2f um from its place in %s, more than %.1f um" $cluster $offset [file tail $plan_file] $plan_offset_limit]
    }
    if {[dict size $clocks] == 1 && [lindex [dict keys $clocks] 0] ne $plan_clock} {
      miss "$cluster has flops on [lindex [dict keys $clocks] 0], planned on $plan_clock"
    }
  }
  set clock [expr {[dict size $clocks] ? [join [dict keys $clocks] /] : "-"}]
  dict incr clock_counts $clock
  lappend rows [format "%-10s %9.2f %9.2f  %-5s %5d %8.2f %8.2f" $cluster [um $center_x] [um $center_y] $clock [llength $cells] $spread_x $spread_y]
}

# inventory
puts [format "%-10s %9s %9s  %-5s %5s %8s %8s" cluster x_um y_um clock cells spread_x spread_y]
puts [join $rows \n]
set by_master [join [lmap {master count} $master_counts { string cat $count " " $master }] ", "]
set by_clock [join [lmap {clock count} $clock_counts { string cat $count " on " $clock }] ", "]
puts "spare cells by master: $by_master"
puts "clusters by clock: $by_clock"
puts [format "widest cluster %s at %.2f um, tallest %s at %.2f um" [lindex $widest 1] [lindex $widest 0] [lindex $widest 3] [lindex $widest 2]]

# spares in use
if {$metal_only} {
  set format "%-20s %-22s %-10s %-4s %-24s %s"
  puts [format $format spare master cluster pin base_net net]
  set previous ""
  foreach row $used_rows {
    lassign $row name master cluster pin before net
    if {$name eq $previous} {
      lassign {"" "" ""} name master cluster
    } else {
      set previous $name
    }
    puts [format $format $name $master $cluster $pin [expr {$before eq "" ? "-" : $before}] [expr {$net eq "" ? "-" : $net}]]
  }
  puts "spares used: [dict size $named] named in the $change_file_count changes of $change_file ([join [lsort [dict keys $named]] {, }])"
  puts "spare flop clocks: [expr {$spare_flops - [llength $base_strays]}] of $spare_flops on the clock of most of their $clock_neighbours nearest registers, [llength $base_strays] unused as in the base on another ([join $base_strays {, }])"
} elseif {$every_flop} {
  puts "spare flop clocks: $spare_flops spare flops, used or not, judged by the clock of most of their $clock_neighbours nearest registers"
}

if {[llength $failures]} {
  fail "[llength $failures] misses, first: [lindex $failures 0]"
}
if {$metal_only} {
  puts [format "PASS spare_inventory: release %s, metal-only change %s on the base %s, spares used as it names (%s), the other %d as in the base, %d clusters of %d cells (%s), %d flops in the chains of %s, %d on the clock of their nearest registers and %d unused on the base's other clock, spread within %.2f x %.2f um" \
    $release [file tail $change_file] [file tail $base_def] [join [lsort [dict keys $named]] {, }] \
    [expr {[dict size $base_cells] - [dict size $named]}] [llength $numbers] $cluster_size $by_clock $flop_count [file tail $chain_file] \
    [expr {$spare_flops - [llength $base_strays]}] [llength $base_strays] [lindex $widest 0] [lindex $widest 2]]
  exit 0
}
set clock_note [expr {$every_flop ? ", every one of $spare_flops spare flops on the clock of most of its $clock_neighbours nearest registers, as [file tail $plan_file] plans" : ""}]
puts [format "PASS spare_inventory: release %s, %d clusters of %d cells (%s), %d flops in the chains of %s, ties as spare_cells gives, outputs free, spread within %.2f x %.2f um%s" \
  $release [llength $numbers] $cluster_size $by_clock $flop_count [file tail $chain_file] [lindex $widest 0] [lindex $widest 2] $clock_note]

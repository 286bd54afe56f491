source flow/settings.tcl
source scripts/release.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_dpl.odb"}]
set specification [expr {[info exists ::env(CHECK_SPEC)] ? $::env(CHECK_SPEC) : "doc/specification.rst"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build/$scan_chain_file"}]
set base_chain_file [expr {[info exists ::env(CHECK_BASE_CHAINS)] ? $::env(CHECK_BASE_CHAINS) : ""}]
set failures {}

proc fail {message} {
  puts "FAIL scan_plan: $message"
  exit 1
}

proc miss {message} {
  lappend ::failures $message
  puts "miss: $message"
}

# chains of the specification
# section Test gives one table of every chain with its clock and flop count
# for each release, titled "Release 1.0", "Release 1.1" and so on
if {[catch {open $specification} file]} {
  fail "can't read the specification $specification"
}
set lines [split [read $file] \n]
close $file
set start [lsearch -exact $lines Test]
if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} {
  fail "no section Test in $specification"
}
set tables {}
set title ""
set table 0
for {set index [expr {$start + 2}]} {$index < [llength $lines]} {incr index} {
  set line [string trim [lindex $lines $index]]
  if {[regexp {^[-~]+$} $line] && $index > $start + 2} {
    break
  }
  if {$table == 0 && [regexp {^\.\.\s+table::\s*(.*)$} $line -> title]} {
    continue
  }
  if {$table == 0 && [regexp {^chain\s+clock\s+flops$} $line]} {
    if {![regexp {^Release \d+\.\d+$} $title] || [dict exists $tables $title]} {
      fail "chain table without a release title of its own in section Test of $specification ('$title')"
    }
    set rows {}
    set table 1
  } elseif {$table == 1 && [regexp {^[= ]+$} $line]} {
    set table 2
  } elseif {$table == 2} {
    if {[regexp {^[= ]+$} $line]} {
      if {![llength $rows]} {
        fail "$title of $specification holds no chain"
      }
      dict set tables $title $rows
      set title ""
      set table 0
      continue
    }
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)$} $line -> chain clock flops] || $chain != [llength $rows]} {
      fail "unreadable chain row in $specification: $line"
    }
    lappend rows [list $clock $flops]
  }
}
if {$table != 0} {
  fail "the chain table of $title in $specification has no end"
}
if {![dict exists $tables "Release 1.0"]} {
  fail "no chain table of release 1.0 (chain, clock, flops) in section Test of $specification"
}
set base_planned [dict get $tables "Release 1.0"]

# chain lengths by clock, such as 700/701 on clk, 141 on hclk
proc describe {rows} {
  set lengths {}
  foreach row $rows {
    dict lappend lengths [lindex $row 0] [lindex $row 1]
  }
  join [lmap {clock list} $lengths { string cat [join $list /] " on " $clock }] ", "
}

if {[catch {read_db $database} message]} {
  fail "can't read the design: $message"
}
set block [ord::get_db_block]

# release of the database
# 1.1 keeps the 1.0 chains and adds its flops to them, while 1.2, 1.3, 1.4
# and 2.0 are new layouts whose chains are stitched afresh by the rule of 1.0.
# The spare flops of 1.4 and 2.0 are scan flops of their clock like any
# other. A metal-only change keeps the chains of the release it changes
set release [database_release $block]
if {[info exists ::env(CHECK_RELEASE)] && $::env(CHECK_RELEASE) ne $release} {
  fail "$database is of release $release, not $::env(CHECK_RELEASE)"
}
if {[release_netlist $release] eq ""} {
  fail "$database is of release $release, which has no rule in the checks"
}
set chain_release [release_chains $release]
if {![dict exists $tables "Release $chain_release"]} {
  fail "$database is of release $release, which has no chain table in section Test of $specification"
}
set planned [dict get $tables "Release $chain_release"]
if {$chain_release eq $release} {
  puts "release $release database, chains of [describe $planned] in the specification"
} else {
  puts "release $release database, chains of [describe $planned] in the specification's table of release $chain_release"
}

# settings against the specification
set plan {}
foreach row $planned {
  dict incr plan [lindex $row 0]
}
set plan [concat {*}[lmap {clock count} $plan { list $clock $count }]]
if {[list {*}$scan_chains] ne {clk 7 hclk 1}} {
  miss "the settings plan chains {$scan_chains}, not {clk 7 hclk 1}"
}
if {[list {*}$scan_chains] ne $plan} {
  miss "the settings plan chains {$scan_chains}, the specification's table {$plan}"
}

interp recursionlimit {} 20000

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_register {inst} {
  regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [master_of $inst]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# clock of a pin
# traced back through buffers, inverters and clock gates to a port
proc clock_of {net} {
  if {[dict exists $::clock_cache $net]} {
    return [dict get $::clock_cache $net]
  }
  set clock ""
  set start $net
  while {$net ne "NULL" && $clock eq ""} {
    set next NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [master_of $inst]]} {
        set next [net_of $inst A]
      } elseif {[regexp {^ICG} [master_of $inst]]} {
        set next [net_of $inst CLK]
      }
    }
    if {$clock eq ""} {
      set net $next
    }
  }
  dict set ::clock_cache $start $clock
  return $clock
}
set clock_cache {}

# scan flops by clock
set registers {}
set domain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set domain $inst [clock_of [net_of $inst clk]]
    continue
  }
  if {![is_register $inst]} {
    continue
  }
  if {![regexp {^SDF} [master_of $inst]]} {
    miss "[$inst getName] is a [master_of $inst], not a scan flop"
    continue
  }
  set clock [clock_of [net_of $inst CLK]]
  dict set domain $inst $clock
  dict lappend registers $clock $inst
}
set flop_count 0
set spare_count 0
dict for {clock list} $registers {
  incr flop_count [llength $list]
  foreach inst $list {
    if {[string match $spare_prefix* [$inst getName]]} {
      incr spare_count
    }
  }
  if {$clock ni $clock_ports} {
    miss "[llength $list] scan flops are clocked from '$clock', such as [[lindex $list 0] getName]"
  }
}
if {!$flop_count} {
  fail "no scan flops in $database"
}

# lengths as the stitch splits each clock's flops: chain k of c takes
# floor((k + 1) n / c) - floor(k n / c) of n
set expected {}
foreach {clock count} $scan_chains {
  set total [expr {[dict exists $registers $clock] ? [llength [dict get $registers $clock]] : 0}]
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend expected [list $clock [expr {($chain + 1) * $total / $count - $chain * $total / $count}]]
  }
}
if {$release ne "1.1" && $expected ne $planned} {
  miss "the stitch would make chains of [describe $expected], the specification gives [describe $planned]"
}

# release 1.1 keeps the 1.0 chains and puts every new flop into one of the
# shortest chains of its clock
if {$release eq "1.1"} {
  set expected $planned
  if {[llength $planned] != [llength $base_planned]} {
    miss "release $release plans [llength $planned] chains, release 1.0 [llength $base_planned]"
  }
  set chain 0
  foreach row $planned base_row $base_planned {
    if {[lindex $row 0] ne [lindex $base_row 0] || [lindex $row 1] < [lindex $base_row 1]} {
      miss "chain $chain holds [lindex $row 1] flops on [lindex $row 0] in release $release, against [lindex $base_row 1] on [lindex $base_row 0] in 1.0"
    }
    incr chain
  }
  foreach {clock count} $scan_chains {
    set lengths [lmap row $planned { expr {[lindex $row 0] eq $clock ? [lindex $row 1] : [continue]} }]
    set base_lengths [lmap row $base_planned { expr {[lindex $row 0] eq $clock ? [lindex $row 1] : [continue]} }]
    if {![llength $lengths] || ![llength $base_lengths]} {
      miss "no chain on $clock in the table of release 1.0 or $release"
      continue
    }
    set total [expr {[dict exists $registers $clock] ? [llength [dict get $registers $clock]] : 0}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set base_longest [tcl::mathfunc::max {*}$base_lengths]
    if {[tcl::mathop::+ {*}$lengths] != $total} {
      miss "the chains of release $release on $clock hold [tcl::mathop::+ {*}$lengths] flops, the design has $total"
    }
    if {$longest - $shortest > 1} {
      miss "the chains of release $release on $clock differ by [expr {$longest - $shortest}] flops, more than one"
    }
    if {$longest - $base_longest > 2} {
      miss "the longest chain on $clock grew from $base_longest to $longest flops, by more than two"
    }
  }
}

# synchronizer first stages
# a register whose data cone reaches the other clock or an asynchronous port,
# and whose output reaches one register of its own clock and nothing else, is
# the first stage of a synchronizer. rst_n is the one asynchronous port, as
# the constraints give it no clock
set asynchronous_ports {rst_n}

proc sources {net} {
  if {[dict exists $::source_cache $net]} {
    return [dict get $::source_cache $net]
  }
  dict set ::source_cache $net {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found port:[$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::domain $inst]} {
      lappend found [dict get $::domain $inst]
    } elseif {![is_register $inst] && ![regexp {^ICG} [master_of $inst]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[sources [$input getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::source_cache $net $found
  return $found
}
set source_cache {}

# register and SRAM inputs reached from a net through gates, scan inputs and
# clocks aside, at most two
proc register_loads {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] && [llength $found] < 2} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      lappend found port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $::domain $inst]} {
        if {[[$iterm getMTerm] getName] ni {SI SE CLK}} {
          lappend found $inst
        }
      } elseif {![is_register $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    set found [lsort -unique $found]
  }
  return $found
}

set first_stages {}
dict for {clock list} $registers {
  foreach inst $list {
    set foreign {}
    foreach source [sources [net_of $inst D]] {
      if {[string match port:* $source]} {
        if {[string range $source 5 end] in $asynchronous_ports} {
          lappend foreign $source
        }
      } elseif {$source ne $clock} {
        lappend foreign $source
      }
    }
    if {![llength $foreign]} {
      continue
    }
    set loads [register_loads [net_of $inst QN]]
    if {[llength $loads] == 1 && [lindex $loads 0] ne "port" && [dict get $domain [lindex $loads 0]] eq $clock} {
      lappend first_stages $inst
    }
  }
}
if {![llength $first_stages]} {
  miss "no synchronizer first stage found"
}
foreach inst $first_stages {
  puts "first stage: [$inst getName] on [dict get $domain $inst]"
}

# the stitch keeps every register of the settings' pattern off a chain's end,
# which holds while each chain has a register outside it
foreach inst $first_stages {
  if {![string match $synchronizer_first_stage [$inst getName]]} {
    miss "first stage [$inst getName] is not matched by '$synchronizer_first_stage'"
  }
}
dict for {clock list} $registers {
  set count 0
  foreach inst $list {
    if {[string match $synchronizer_first_stage [$inst getName]]} {
      incr count
      if {$inst ni $first_stages} {
        miss "[$inst getName] matches '$synchronizer_first_stage' but is no synchronizer's first stage"
      }
    }
  }
  foreach row $expected {
    if {[lindex $row 0] eq $clock && $count >= [lindex $row 1]} {
      miss "$count first stages on $clock could fill a chain of [lindex $row 1]"
    }
  }
}

# stitched chains
# each chain as its clock and its flops in order, from a file of the stitch
proc read_chains {path} {
  if {[catch {open $path} file]} {
    fail "can't read $path"
  }
  if {[gets $file] ne "chain\tclock\tposition\tinstance"} {
    close $file
    fail "unreadable header in $path"
  }
  set chains {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      close $file
      fail "unreadable line in $path: $line"
    }
    lassign $fields chain clock position name
    if {$position == 0 && $chain == [llength $chains]} {
      lappend chains [list $clock {}]
    } elseif {$position == 0 || $chain != [llength $chains] - 1 || $position != [llength [lindex $chains end 1]]} {
      close $file
      fail "chain $chain is out of order at position $position in $path"
    }
    if {[lindex $chains end 0] ne $clock} {
      miss "chain $chain changes clock at position $position in $path"
    }
    lset chains end 1 [concat [lindex $chains end 1] [list $name]]
  }
  close $file
  if {![llength $chains]} {
    fail "no chain in $path"
  }
  return $chains
}

# the stitch writes them from the placed design, so a file of 1.0 or 1.2
# older than that belongs to an earlier run and is passed over unless named
# explicitly. Release 1.1 is checked only with its own chains and 1.0's
set chains_note "no chains file"
set placed_design $build/6_dpl.odb
if {$release eq "1.1" || [info exists ::env(CHECK_CHAINS)]} {
  if {![file exists $chain_file]} {
    fail "no chains file $chain_file"
  }
}
if {$release eq "1.1" && ($base_chain_file eq "" || ![file exists $base_chain_file])} {
  fail "a release $release database is checked against 1.0's chain order, and CHECK_BASE_CHAINS names no file ('$base_chain_file')"
}
if {[file exists $chain_file]} {
  if {![info exists ::env(CHECK_CHAINS)] && [file exists $placed_design] && [file mtime $chain_file] < [file mtime $placed_design]} {
    set chains_note "chains file older than the placed design, not compared"
  } else {
    set chains [read_chains $chain_file]
    set stitched {}
    set ends {}
    set placed {}
    set chain 0
    foreach row $chains {
      lassign $row clock names
      lappend stitched [list $clock [llength $names]]
      lappend ends [lindex $names end]
      foreach name $names {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
          set inst [$block findInst $name]
        }
        if {$inst eq "NULL" || ![dict exists $domain $inst]} {
          miss "$name of chain $chain is no register of the design"
        } elseif {[dict get $domain $inst] ne $clock} {
          miss "$name of chain $chain is clocked from [dict get $domain $inst], not $clock"
        } else {
          dict incr placed $inst
        }
      }
      incr chain
    }
    if {$stitched ne $planned} {
      miss "$chain_file holds chains of [describe $stitched], the specification gives [describe $planned]"
    }
    if {[dict size $placed] != $flop_count || [llength [lsearch -all -not [dict values $placed] 1]]} {
      miss "$chain_file holds [dict size $placed] distinct scan flops, not each of the $flop_count once"
    }
    set first_names [lmap inst $first_stages { string map {\\ {}} [$inst getName] }]
    set chain 0
    foreach name $ends {
      if {[string match $synchronizer_first_stage $name] || $name in $first_names} {
        miss "chain $chain ends on the first stage $name"
      }
      incr chain
    }
    set chains_note "[llength $stitched] chains in [file tail $chain_file] as planned"

    # 1.0's flops in 1.0's order, chain by chain, with the new flops between
    # them
    if {$release eq "1.1"} {
      set base_chains [read_chains $base_chain_file]
      set base_stitched [lmap row $base_chains { list [lindex $row 0] [llength [lindex $row 1]] }]
      if {$base_stitched ne $base_planned} {
        miss "$base_chain_file holds chains of [describe $base_stitched], the specification gives [describe $base_planned] for release 1.0"
      }
      set base_flops {}
      foreach row $base_chains {
        foreach name [lindex $row 1] {
          dict set base_flops $name 1
        }
      }
      set added {}
      set chain 0
      foreach row $chains base_row $base_chains {
        set names [lindex $row 1]
        set kept [lmap name $names { expr {[dict exists $base_flops $name] ? $name : [continue]} }]
        set base_names [lindex $base_row 1]
        if {$kept ne $base_names} {
          set position 0
          while {[lindex $kept $position] eq [lindex $base_names $position]} {
            incr position
          }
          miss "chain $chain leaves 1.0's order at its 1.0 flop $position: [lindex $kept $position] where 1.0 has [lindex $base_names $position]"
        }
        set count [expr {[llength $names] - [llength $kept]}]
        if {$count} {
          lappend added "$count in chain $chain"
        }
        incr chain
      }
      set chains_note "$chains_note, 1.0's order kept, new flops [join $added {, }]"
    }
  }
}

if {[llength $failures]} {
  fail "[llength $failures] misses, first: [lindex $failures 0]"
}
set counts [lmap {clock list} $registers { string cat [llength $list] " on " $clock }]
set spares [expr {$spare_count ? " with $spare_count spare flops" : ""}]
puts [format "PASS scan_plan: release %s, chains {%s}, scan flops %s%s split as the specification gives (%s), %d synchronizer first stages matched by %s, %s" \
  $release [list {*}$scan_chains] [join $counts " and "] $spares [describe $planned] [llength $first_stages] $synchronizer_first_stage $chains_note]

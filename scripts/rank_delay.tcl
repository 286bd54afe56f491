source flow/settings.tcl
source scripts/release.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_dpl.odb"}]

# the floor is 60% of the compute clock's period in the release's constraints
set floor_share 0.6

source scripts/ranks.tcl

# saturated came with release 1.1 and stays in 1.2's netlist. A database of
# any of them must hold it in every lane, and one of 1.2's netlist the same
# coefficient gates in every lane
set release_register saturated

proc fail {message} {
  puts "FAIL rank_delay: $message"
  exit 1
}

if {[catch {
  read_db $database
  read_libraries
  read_sdc $func_sdc
  source $platform/setRC.tcl
} message]} {
  fail "can't read the placed design: $message"
}

# parasitics
# a routed design is extracted, with the clocks propagated through its tree;
# a placed one is timed on estimates and ideal clocks
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[catch {
  if {$routed} {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
  } else {
    estimate_parasitics -placement
  }
} message]} {
  fail "can't time the design: $message"
}
puts "rank_delay: [expr {$routed ? {routed design, extracted} : {placed design, estimated wires}}]"
set period [get_property [get_clocks clk] period]
set floor [expr {$floor_share * $period}]
puts [format "rank_delay: clk period %.0f ps from %s, floor %.0f ps" $period $func_sdc $floor]

# registers of each lane and rank
set release [database_release [ord::get_db_block]]
set endpoints {}
set lanes {}
set release_pins {}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match $spare_prefix* $plain]} {
    incr spares
    continue
  }
  if {[catch {lane_rank $plain} found]} {
    fail $found
  }
  if {$found eq ""} {
    continue
  }
  lassign $found lane rank register
  if {$rank eq "coefficients"} {
    continue
  }
  dict lappend endpoints "$lane $rank" [get_pins $name/D]
  dict set lanes $lane 1
  if {$register eq $release_register} {
    dict lappend release_pins $lane [get_pins $name/D]
  }
}
if {[dict size $lanes] != 4} {
  fail "found registers of [dict size $lanes] lanes, not 4"
}
puts "rank_delay: release $release database"
if {[info exists ::env(CHECK_RELEASE)] && $::env(CHECK_RELEASE) ne $release} {
  fail "$database is of release $release, not $::env(CHECK_RELEASE)"
}
set netlist [release_netlist $release]
if {$netlist eq ""} {
  fail "$database is of release $release, which has no rule in the checks"
}
if {$func_sdc ne [release_func_sdc $release]} {
  fail "$database is of release $release, timed with $func_sdc instead of [release_func_sdc $release]"
}
if {$netlist ne "1.0"} {
  foreach lane [dict keys $lanes] {
    if {![dict exists $release_pins $lane]} {
      fail "lane $lane has no $release_register register, which a release $release database must hold"
    }
  }
}
if {$netlist eq "1.2"} {
  set gates [coefficient_gates [ord::get_db_block]]
  set expected [lsort [dict get $gates [lindex [dict keys $gates] 0]]]
  foreach lane [lsort [dict keys $lanes]] {
    set found [expr {[dict exists $gates $lane] ? [lsort [dict get $gates $lane]] : ""}]
    if {$found ne $expected} {
      fail "lane $lane has the coefficient gates {$found}, another lane {$expected}"
    }
  }
  puts "rank_delay: coefficient gates [join $expected {, }] in every lane"
}

# worst path into each rank: data arrival less the launching clock's latency
set failed {}
foreach lane [lsort [dict keys $lanes]] {
  foreach rank {S0 S1 S2 S3 S4} {
    if {![dict exists $endpoints "$lane $rank"]} {
      fail "lane $lane has no register of rank $rank"
    }
    set pins [dict get $endpoints "$lane $rank"]
    set worst -1.0
    set slack 1e9
    foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
      set launch [get_property [lindex [get_property $path_end points] 0] arrival]
      set delay [expr {[get_property $path_end arrival] - $launch}]
      if {$delay > $worst} {
        set worst $delay
        set endpoint [get_full_name [get_property $path_end endpoint]]
      }
      set slack [expr {min($slack, [get_property $path_end slack])}]
    }
    if {$worst < 0} {
      fail "no timed path ends at rank $rank of lane $lane"
    }
    set verdict ok
    if {$slack < 0} {
      set verdict "misses the period"
    } elseif {$rank ne "S0" && $worst < $floor} {
      set verdict "under [format %.0f $floor] ps"
    }
    if {$verdict ne "ok"} {
      lappend failed "lane $lane $rank"
    }
    puts [format "lane %s %s %7.1f ps  slack %7.1f ps  %-18s %s" $lane $rank $worst $slack $verdict $endpoint]
  }

  # the release 1.1 register on its own, which must be timed
  if {$netlist ne "1.0"} {
    set pins [dict get $release_pins $lane]
    set path_ends [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1]
    if {![llength $path_ends]} {
      fail "no timed path ends at $release_register of lane $lane"
    }
    foreach path_end $path_ends {
      set launch [get_property [lindex [get_property $path_end points] 0] arrival]
      puts [format "lane %s S4 %7.1f ps  slack %7.1f ps  %-18s %s" $lane [expr {[get_property $path_end arrival] - $launch}] \
        [get_property $path_end slack] "of $release_register" [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

if {[llength $failed]} {
  fail "[join $failed {, }] outside [format %.0f $floor] ps to the period"
}
set held [expr {$netlist ne "1.0" ? ", $release_register at S4 in every lane" : ""}]
set passed [expr {$spares ? ", $spares spare flops in no rank" : ""}]
puts "PASS rank_delay: every rank from S1 on of every lane between [format %.0f $floor] ps and the period, S0 within the period (release $release$held$passed)"

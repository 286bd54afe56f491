source flow/settings.tcl
source scripts/release.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_dpl.odb"}]
set limit 16

# release 1.1 added saturated to each lane's sum unit, and 1.2's netlist keeps
# it. It is a datapath register and is held to the same limit, so a database
# of either must show it in all four lanes
set release_register saturated

proc fail {message} {
  puts "FAIL fanout: $message"
  exit 1
}

if {[catch {read_db $database} message]} {
  fail "can't read the placed design: $message"
}

# loads on the output of every register inside the lanes
set count 0
set worst 0
set over {}
set release [database_release [ord::get_db_block]]
set release_loads {}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match $spare_prefix* $name]} {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      incr spares
    }
    continue
  }
  if {![regexp {\.(u_basis|u_weight|u_sum)\.} $name]} {
    continue
  }
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "register $name has no output net"
  }
  set net [$output getNet]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr count
  if {[regexp "(\\d+)\\D*\\.u_sum\\.$release_register\\M" $name -> lane]} {
    dict set release_loads $lane $loads
  }
  if {$loads > $worst} {
    set worst $loads
    set worst_name $name
  }
  if {$loads > $limit} {
    lappend over "$name ($loads)"
  }
}

if {$count == 0} {
  fail "no register found inside the lanes"
}
puts "$count lane registers, largest fanout $worst at $worst_name"
if {[info exists ::env(CHECK_RELEASE)] && $::env(CHECK_RELEASE) ne $release} {
  fail "$database is of release $release, not $::env(CHECK_RELEASE)"
}
set netlist [release_netlist $release]
if {$netlist eq ""} {
  fail "$database is of release $release, which has no rule in the checks"
}
if {$netlist ne "1.0"} {
  if {[lsort [dict keys $release_loads]] ne {0 1 2 3}} {
    fail "release $release database with $release_register in lanes {[lsort [dict keys $release_loads]]}, not in each of 0 to 3"
  }
  dict for {lane loads} $release_loads {
    puts "lane $lane $release_register: $loads loads"
  }
}
if {[llength $over]} {
  puts [join $over \n]
  fail "[llength $over] lane registers drive more than $limit loads, up to $worst"
}
set held [expr {$netlist ne "1.0" ? ", $release_register at most [tcl::mathfunc::max {*}[dict values $release_loads]]" : ""}]
set passed [expr {$spares ? ", $spares spare flops passed over" : ""}]
puts "PASS fanout: no lane register drives more than $limit loads (largest $worst$held, release $release$passed)"

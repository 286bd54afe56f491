source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_dpl.odb"}]
set limit 16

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
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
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
if {[llength $over]} {
  puts [join $over \n]
  fail "[llength $over] lane registers drive more than $limit loads, up to $worst"
}
puts "PASS fanout: no lane register drives more than $limit loads (largest $worst)"

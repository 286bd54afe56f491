source flow/settings.tcl
source scripts/release.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/6_dpl.odb"}]
set limit 32.0

proc fail {message} {
  puts "FAIL slvt_share: $message"
  exit 1
}

if {[catch {read_db $database} message]} {
  fail "can't read the placed design: $message"
}
set release [database_release [ord::get_db_block]]
if {[info exists ::env(CHECK_RELEASE)] && $::env(CHECK_RELEASE) ne $release} {
  fail "$database is of release $release, not $::env(CHECK_RELEASE)"
}
if {[release_netlist $release] eq ""} {
  fail "$database is of release $release, which has no rule in the checks"
}

# standard cells by threshold voltage, taps and fill aside
set cells 0
set spares 0
set spare_rvt 0
dict set flavours L 0
dict set flavours R 0
dict set flavours SL 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    fail "cell $name has no threshold voltage in its name"
  }
  dict incr flavours $flavour
  incr cells
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spares
    incr spare_rvt [expr {$flavour eq "R"}]
  }
}
if {$cells == 0} {
  fail "no standard cells"
}

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
puts [format "%d cells: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $share]
puts "$spares spare cells among them, $spare_rvt RVT"
if {$share > $limit} {
  fail [format "SLVT is %.1f%% of the cells, over %.0f%%" $share $limit]
}
set counted [expr {$spares ? ", $spares spare cells counted, $spare_rvt of them RVT" : ""}]
puts [format "PASS slvt_share: SLVT is %.1f%% of the cells, within %.0f%%, release %s%s" $share $limit $release $counted]

source flow/settings.tcl

set database $::env(CHECK_DB)
set output $::env(PROBE_DB)
lassign $::env(PROBE_SPAN) low high
set limit [expr {[info exists ::env(PROBE_STRAPS)] ? $::env(PROBE_STRAPS) : "all"}]
set net_name VSS
set feed_layer M7

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bottom [expr {round($low * $units)}]
set top [expr {round($high * $units)}]

# the rail's vertical straps cut to the span, all of them or the first
# PROBE_STRAPS. A span shorter than the period of the chip's grid leaves the
# rail without a row at some shifts
set cut 0
foreach swire [[$block findNet $net_name] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia] || [[$wire getTechLayer] getName] ne $feed_layer || [$wire getDY] <= [$wire getDX]
        || ($limit ne "all" && $cut >= $limit)} {
      continue
    }
    set layer [$wire getTechLayer]
    set box [list [$wire xMin] [expr {max([$wire yMin], $bottom)}] [$wire xMax] [expr {min([$wire yMax], $top)}]]
    set shape [$wire getWireShapeType]
    odb::dbSBox_destroy $wire
    odb::dbSBox_create $swire $layer {*}$box $shape
    incr cut
  }
}
if {!$cut} {
  puts "no $feed_layer strap of $net_name in $database"
  exit 1
}
puts "$cut $feed_layer straps of $net_name cut to $low to $high um"
write_db $output

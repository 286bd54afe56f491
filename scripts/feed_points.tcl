source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set config [expr {[info exists ::env(FEED_CONFIG)] ? $::env(FEED_CONFIG) : ""}]

# the chip's M8 straps run east-west from the block's south edge, VDD and VSS
# alternating, so each rail has one every two pitches
set m8_pitch 10.8
set feed_layer M7
set rails {VDD 1 VSS 0}

proc fail {message} {
  puts "FAIL feed_points: $message"
  exit 1
}

if {[catch {read_db $database} message]} {
  fail "can't read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {round($m8_pitch * $units)}]

# vertical straps of each rail on the feed layer, and the rows that cross them
set lines {}
set counts {}
foreach {net odd} $rails {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    fail "the design has no net $net"
  }
  set straps {}
  foreach swire [$db_net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $feed_layer} {
        continue
      }
      if {[$wire getDY] > [$wire getDX]} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {![llength $straps]} {
    fail "$net has no $feed_layer straps in $database"
  }

  set columns [lsort -integer -unique [lmap box $straps { lassign $box x0 y0 x1 y1; expr {($x0 + $x1) / 2} }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $straps { lindex $box 1 }]]
  set top [tcl::mathfunc::max {*}[lmap box $straps { lindex $box 3 }]]

  # every column must be crossed on every row that the rail's straps span, so
  # a strap cut short or broken fails rather than drop its points
  set points {}
  for {set row 0} {[$die yMin] + $row * $pitch <= $top} {incr row} {
    set y [expr {[$die yMin] + $row * $pitch}]
    if {$row % 2 != $odd || $y < $bottom} {
      continue
    }
    foreach x $columns {
      set on 0
      foreach box $straps {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set on 1
          break
        }
      }
      if {!$on} {
        fail [format "%s point (%.3f, %.3f) um lands on no %s strap of the net" $net [expr {$x / double($units)}] [expr {$y / double($units)}] $feed_layer]
      }
      lappend points [format {["%s", %.2f, %.2f]} $feed_layer [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
  }
  if {![llength $points]} {
    fail "no $net row crosses its $feed_layer straps"
  }
  dict set lines $net "sources.$net = \[[join $points {, }]\]"
  dict set counts $net [format "%d %s points (%d straps, %d rows)" [llength $points] $net [llength $columns] [expr {[llength $points] / [llength $columns]}]]
}

# the configuration's lines, where one is given, must be these exactly
set compared ""
if {$config ne ""} {
  if {[catch {open $config} channel]} {
    fail "can't read $config: $channel"
  }
  set given {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*sources\.(\S+)\s*=\s*(.*\S)\s*$} $line -> net value]} {
      dict set given $net "sources.$net = $value"
    }
  }
  close $channel
  dict for {net line} $lines {
    if {![dict exists $given $net]} {
      fail "$config gives no sources.$net"
    }
    if {[dict get $given $net] ne $line} {
      set count [regexp -all {\[\s*"} [dict get $given $net]]
      fail "sources.$net of $config ($count points) differs from the points of $database: [dict get $counts $net]"
    }
  }
  set compared ", equal to those of $config"
}

puts [format "PASS feed_points: %s on %s of %s, die %.3f x %.3f um, M8 pitch %.1f um%s" \
  [join [dict values $counts] " and "] $feed_layer $database \
  [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}] $m8_pitch $compared]
dict for {net line} $lines {
  puts $line
}

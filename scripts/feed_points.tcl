source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set config [expr {[info exists ::env(FEED_CONFIG)] ? $::env(FEED_CONFIG) : ""}]
set shift_text [expr {[info exists ::env(FEED_SHIFT)] ? [string trim $::env(FEED_SHIFT)] : ""}]
if {$shift_text eq ""} {
  set shift_text 0
}
set events [expr {[info exists ::env(FEED_EVENTS)] && $::env(FEED_EVENTS) eq "1"}]

# the chip's M8 straps run east-west from the block's south edge, VDD and VSS
# alternating, so each rail has one every two pitches. FEED_SHIFT moves the
# chip's grid north by that many um, rows then lying at shift + k * pitch
set m8_pitch 10.8
set feed_layer M7
set rails {VDD 1 VSS 0}

proc fail {message} {
  puts "FAIL feed_points: $message"
  exit 1
}

if {![regexp {^[-+]?([0-9]+(\.[0-9]*)?|\.[0-9]+)$} $shift_text]} {
  fail "can't read FEED_SHIFT '$shift_text' as a shift in um"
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
set period [expr {2 * $pitch}]
set shift [expr {round($shift_text * $units)}]

proc um {value} {
  format %.3f [expr {$value / double($::units)}]
}

# a coordinate of a feed point, in the signed-off lines' two decimals where
# they hold it exactly, so that a point never moves off its strap's end
proc coordinate {value} {
  format [expr {$value % ($::units / 100) ? "%.3f" : "%.2f"}] [expr {$value / double($::units)}]
}

# y of every row of a rail that lies on its straps, bottom and top included
proc rows_on {odd offset bottom top} {
  set base [expr {[$::die yMin] + $offset}]
  set first [expr {int(ceil(($bottom - $base) / double($::pitch)))}]
  set rows {}
  for {set row $first} {$base + $row * $::pitch <= $top} {incr row} {
    if {$row % 2 == $odd} {
      lappend rows [expr {$base + $row * $::pitch}]
    }
  }
  return $rows
}

# vertical straps of each rail on the feed layer, and the rows that cross them
set lines {}
set counts {}
set points_found {}
set spans {}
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

  # shifts within one period of the grid at which a row reaches an end of the
  # straps. A row on the end is still fed, so at the north end it is lost
  # just above the point and at the south end it is gained at the point
  foreach {end edge} [list north $top south $bottom] {
    set at [expr {($edge - [$die yMin] - $odd * $pitch) % $period}]
    set kept [rows_on $odd $at $bottom $top]
    if {$end eq "north"} {
      set after [rows_on $odd [expr {$at + $units / 100}] $bottom $top]
      set last [expr {[llength $after] ? "at [um [lindex $after end]] um" : "gone"}]
      set what [format "the row at %s um leaves just above this shift, %d rows to %d, the last then %s" \
        [um $edge] [llength $kept] [llength $after] $last]
    } else {
      set before [rows_on $odd [expr {$at - $units / 100}] $bottom $top]
      set what [format "a row joins at %s um from this shift on, %d rows to %d" \
        [um $edge] [llength $before] [llength $kept]]
    }
    lappend points_found [list $at "point $net $end [um $at] um: $what"]
  }

  # every column must be crossed on every row that the rail's straps span, so
  # a strap cut short or broken fails rather than drop its points
  set points {}
  set rows [rows_on $odd $shift $bottom $top]
  foreach y $rows {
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
      lappend points [format {["%s", %s, %s]} $feed_layer [coordinate $x] [coordinate $y]]
    }
  }
  if {![llength $points]} {
    fail [format "no %s row crosses its %s straps (%s to %s um) at a shift of %s um" $net $feed_layer [um $bottom] [um $top] [um $shift]]
  }
  dict set lines $net "sources.$net = \[[join $points {, }]\]"
  dict set counts $net [format "%d %s points (%d straps, %d rows)" [llength $points] $net [llength $columns] [llength $rows]]
  dict set spans $net "[um $bottom] to [um $top] um"
}

if {$events} {
  foreach net [dict keys $spans] {
    puts "straps $net on $feed_layer: [dict get $spans $net]"
  }
  foreach point [lsort -integer -index 0 $points_found] {
    puts [lindex $point 1]
  }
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

set shifted [expr {$shift ? ", grid [um $shift] um north" : ""}]
puts [format "PASS feed_points: %s on %s of %s, die %.3f x %.3f um, M8 pitch %.1f um%s%s" \
  [join [dict values $counts] " and "] $feed_layer $database \
  [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}] $m8_pitch $shifted $compared]
dict for {net line} $lines {
  puts $line
}

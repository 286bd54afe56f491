source flow/settings.tcl

# the router's Tcl has no package path, so tcllib is looked up where Debian
# installs it
lappend auto_path /usr/share/tcltk

set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set report [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT) : "build/signoff/full/report.json"}]
set base_def [expr {[info exists ::env(BASE_DEF)] ? $::env(BASE_DEF) : ""}]
set base_keep [expr {[info exists ::env(BASE_KEEP)] && $::env(BASE_KEEP) ne "" ? $::env(BASE_KEEP) : "outline"}]
set failures {}

proc fail {message} {
  puts "FAIL views_check: $message"
  exit 1
}

proc miss {message} {
  lappend ::failures $message
  puts "miss: $message"
}

if {[catch {package require json} message]} {
  fail "can't load tcllib's json package: $message"
}

proc read_text {name} {
  if {[catch {open $name} file]} {
    fail "can't read $name: $file"
  }
  set text [read $file]
  close $file
  return $text
}

# microns to whole nanometres, so that shapes compare exactly
proc nm {value} {
  expr {round($value * 1000.0)}
}

# every view present
set corners {ss SS ff FF}
set modes [dict keys $mode_sdcs]
set names {nlc.gds nlc.lef nlc.v nlc.pins nlc.chains}
dict for {corner label} $corners {
  lappend names nlc_$corner.lib nlc_$corner.spef
  foreach mode $modes {
    lappend names nlc_${mode}_$corner.sdc
  }
}
foreach name $names {
  if {![file isfile $views/$name] || [file size $views/$name] == 0} {
    fail "view $name is missing or empty in $views"
  }
}

# die, pins and their directions of a routed database, in nm
proc read_def_pins {def_file} {
  if {[catch {open $def_file} file]} {
    fail "can't read the routed design $def_file: $file"
  }
  set def_units 0
  set die {}
  set shapes {}
  set directions {}
  set section ""
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
      set die [lmap value [list $x0 $y0 $x1 $y1] { expr {$value * 1000 / $def_units} }]
      continue
    }
    if {[regexp {^PINS } $line]} {
      set section pins
      continue
    }
    if {$section ne "pins"} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) } $line -> pin]} {
      set pending {}
      dict set shapes $pin {}
      if {[regexp {\+ DIRECTION (\S+)} $line -> direction]} {
        dict set directions $pin $direction
      }
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend pending [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$orient ne "N"} {
        miss "pin $pin of $def_file is placed $orient, which this check does not turn"
      }
      foreach shape $pending {
        lassign $shape layer x0 y0 x1 y1
        dict lappend shapes $pin [list $layer {*}[lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] { expr {$value * 1000 / $def_units} }]]
      }
      set pending {}
    }
  }
  close $file
  if {[llength $die] != 4 || ![dict size $shapes]} {
    fail "no die or no pins found in $def_file"
  }
  list $die $shapes $directions
}

# pins on each edge of a die in order, south and north west to east, west and
# east south to north, each with its layer. Pins off the edges, such as the
# supply pins, are listed under inside
proc edge_order {die shapes} {
  lassign $die x0 y0 x1 y1
  set edges {}
  dict for {pin boxes} $shapes {
    lassign [lindex $boxes 0] layer px0 py0 px1 py1
    if {![llength $boxes]} {
      dict lappend edges none [list $pin 0 ""]
    } elseif {$py0 == $y0} {
      dict lappend edges south [list $pin [expr {$px0 + $px1}] $layer]
    } elseif {$px0 == $x0} {
      dict lappend edges west [list $pin [expr {$py0 + $py1}] $layer]
    } elseif {$py1 == $y1} {
      dict lappend edges north [list $pin [expr {$px0 + $px1}] $layer]
    } elseif {$px1 == $x1} {
      dict lappend edges east [list $pin [expr {$py0 + $py1}] $layer]
    } else {
      dict lappend edges inside [list $pin 0 $layer]
    }
  }
  dict map {edge pins} $edges {
    lmap entry [lsort -integer -index 1 [lsort -index 0 $pins]] { list [lindex $entry 0] [lindex $entry 2] }
  }
}

set def_file $build/final.def
lassign [read_def_pins $def_file] die def_shapes def_directions
lassign $die die_x0 die_y0 die_x1 die_y1

if {$base_keep ni {outline pin_order}} {
  fail "BASE_KEEP=$base_keep holds a release to neither its outline nor its pin order"
}

# outline and pins as in the release before
if {$base_def ne "" && $base_keep eq "outline"} {
  lassign [read_def_pins $base_def] base_die base_shapes
  if {$base_die ne $die} {
    miss "die $die nm differs from $base_die nm of $base_def"
  }
  set changed [lmap pin [lsort -unique [concat [dict keys $def_shapes] [dict keys $base_shapes]]] {
    if {[dict exists $def_shapes $pin] && [dict exists $base_shapes $pin] &&
        [lsort [dict get $def_shapes $pin]] eq [lsort [dict get $base_shapes $pin]]} continue
    set pin
  }]
  if {[llength $changed]} {
    miss "[llength $changed] pins differ from $base_def, first [lindex $changed 0]"
  }
  puts "outline and [dict size $def_shapes] pins compared with $base_def"
}

# ports and their order on each edge as in the release before, on an outline
# of its own
if {$base_def ne "" && $base_keep eq "pin_order"} {
  lassign [read_def_pins $base_def] base_die base_shapes base_directions
  if {[lsort [dict keys $def_shapes]] ne [lsort [dict keys $base_shapes]]} {
    set gone [lmap pin [dict keys $base_shapes] { if {[dict exists $def_shapes $pin]} continue; set pin }]
    set new [lmap pin [dict keys $def_shapes] { if {[dict exists $base_shapes $pin]} continue; set pin }]
    miss "ports differ from $base_def: [llength $gone] gone ([lrange $gone 0 2]), [llength $new] new ([lrange $new 0 2])"
  }
  dict for {pin direction} $base_directions {
    if {[dict exists $def_directions $pin] && [dict get $def_directions $pin] ne $direction} {
      miss "port $pin is [dict get $def_directions $pin], $direction in $base_def"
    }
  }
  set base_edges [edge_order $base_die $base_shapes]
  set def_edges [edge_order $die $def_shapes]
  foreach edge [lsort -unique [concat [dict keys $base_edges] [dict keys $def_edges]]] {
    set expected [expr {[dict exists $base_edges $edge] ? [dict get $base_edges $edge] : {}}]
    set found [expr {[dict exists $def_edges $edge] ? [dict get $def_edges $edge] : {}}]
    if {$found ne $expected} {
      set at 0
      while {[lindex $found $at] eq [lindex $expected $at]} {
        incr at
      }
      miss "the $edge pins leave the order of $base_def at position $at ([lindex $found $at 0] on [lindex $found $at 1] for [lindex $expected $at 0] on [lindex $expected $at 1])"
    }
  }
  puts [format "ports, edges and order of %d pins compared with %s, die %.3f by %.3f um against %.3f by %.3f um" \
    [dict size $def_shapes] $base_def [expr {($die_x1 - $die_x0) / 1000.0}] [expr {($die_y1 - $die_y0) / 1000.0}] \
    [expr {([lindex $base_die 2] - [lindex $base_die 0]) / 1000.0}] [expr {([lindex $base_die 3] - [lindex $base_die 1]) / 1000.0}]]
}

# sign-off figures, which must be of the same layout
if {[catch {json::json2dict [read_text $report]} signoff]} {
  fail "can't parse the sign-off report $report: $signoff"
}
if {![dict exists $signoff figures]} {
  fail "the sign-off report $report has no figures"
}
set figures [dict get $signoff figures]
foreach key {die_width_um die_height_um} {
  if {![dict exists $figures $key]} {
    fail "the sign-off report $report has no $key"
  }
}
if {[nm [dict get $figures die_width_um]] != $die_x1 - $die_x0 || [nm [dict get $figures die_height_um]] != $die_y1 - $die_y0} {
  fail "the sign-off report $report is of a die of [dict get $figures die_width_um] by [dict get $figures die_height_um] um, not of $def_file"
}

# pin order
set pins_text [read_text $views/nlc.pins]
if {$pins_text ne [read_text $pin_order]} {
  miss "the pin-order view differs from $pin_order"
}
set edges {}
foreach line [split [string trim $pins_text] "\n"] {
  if {[llength $line] != 2 || [lindex $line 1] ni {south west}} {
    fail "unexpected line in the pin-order view: '$line'"
  }
  dict set edges {*}$line
}

# abstract
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
  }
  read_lef -library $views/nlc.lef
} message]} {
  fail "can't read the LEF views: $message"
}
set master [[ord::get_db] findMaster nlc]
if {$master eq "NULL"} {
  fail "nlc.lef holds no macro nlc"
}
set lef_units [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc lef_nm {value} {
  expr {$value * 1000 / $::lef_units}
}

set width [lef_nm [$master getWidth]]
set height [lef_nm [$master getHeight]]
if {$width != $die_x1 - $die_x0 || $height != $die_y1 - $die_y0} {
  miss [format "LEF size %.3f by %.3f um, die %.3f by %.3f um" [expr {$width / 1000.0}] [expr {$height / 1000.0}] \
    [expr {($die_x1 - $die_x0) / 1000.0}] [expr {($die_y1 - $die_y0) / 1000.0}]]
}

set high_layers {M8 V8 M9 V9 Pad}
set lef_pins {}
set supply_pins {}
set placed {south {} west {}}
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [lef_nm [$box xMin]] [lef_nm [$box yMin]] [lef_nm [$box xMax]] [lef_nm [$box yMax]]]
    }
  }
  if {![llength $shapes]} {
    miss "pin $pin has no shape"
    continue
  }
  if {![dict exists $def_shapes $pin]} {
    miss "pin $pin of the LEF is not in the database"
  } elseif {[lsort $shapes] ne [lsort [dict get $def_shapes $pin]]} {
    miss "pin $pin of the LEF differs from the database"
  }

  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $pin
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    if {$layers ne "M7"} {
      miss "supply pin $pin has shapes on [join $layers {, }], not on M7 alone"
    }
    continue
  }

  lappend lef_pins $pin
  if {![dict exists $edges $pin]} {
    miss "pin $pin of the LEF is not in the pin-order view"
    continue
  }
  set edge [dict get $edges $pin]
  set layer [expr {$edge eq "south" ? $south_pin_layer : $west_pin_layer}]
  foreach shape $shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$shape_layer ne $layer} {
      miss "pin $pin is on $shape_layer, not on $layer"
    }
    if {($edge eq "south" && $y0 != $die_y0) || ($edge eq "west" && $x0 != $die_x0)} {
      miss "pin $pin is off the $edge edge"
    }
  }
  lassign [lindex $shapes 0] shape_layer x0 y0 x1 y1
  dict lappend placed $edge [list $pin [expr {$edge eq "south" ? $x0 + $x1 : $y0 + $y1}]]
}
foreach pin [dict keys $edges] {
  if {$pin ni $lef_pins} {
    miss "pin $pin of the pin-order view is not in the LEF"
  }
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  miss "supply pins of the LEF are '$supply_pins', not VDD and VSS"
}

# south edge west to east, west edge south to north
foreach edge {south west} {
  set expected [lmap {pin side} $edges { if {$side ne $edge} continue; set pin }]
  set found [lmap entry [lsort -integer -index 1 [dict get $placed $edge]] { lindex $entry 0 }]
  if {$found ne $expected} {
    set at 0
    while {[lindex $found $at] eq [lindex $expected $at]} {
      incr at
    }
    miss "the $edge pins of the LEF leave the pin order at position $at ([lindex $found $at] for [lindex $expected $at])"
  }
}

set high_shapes 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] in $high_layers} {
        incr high_shapes
      }
    }
  }
}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] in $high_layers} {
    incr high_shapes
  }
}
if {$high_shapes} {
  miss "the LEF has $high_shapes shapes on M8 or above"
}
puts [format "LEF: %.3f by %.3f um, %d signal pins, supply pins %s" [expr {$width / 1000.0}] [expr {$height / 1000.0}] [llength $lef_pins] $supply_pins]

# layout stream: a GDSII library that holds the block's structure
set file [open $views/nlc.gds rb]
set gds [read $file]
close $file
if {[string range $gds 0 3] ne "\x00\x06\x00\x02" || [string range $gds end-3 end] ne "\x00\x04\x04\x00"} {
  miss "nlc.gds does not begin and end as a GDSII library"
}
if {[string first "\x00\x08\x06\x06nlc\x00" $gds] < 0} {
  miss "nlc.gds holds no structure nlc"
}
unset gds

# netlist and kit libraries at both corners
set read {}
foreach lib [concat $slow_libs $fast_libs] {
  if {$lib ni $read} {
    read_liberty $lib
    lappend read $lib
  }
}
if {[catch {
  read_verilog $views/nlc.v
  link_design nlc
} message]} {
  fail "can't read the netlist view: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "the netlist view links to no instances"
}
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
if {$ports ne [lsort $lef_pins]} {
  miss "ports of the netlist view differ from the pins of the LEF"
}

# scan-chain order
set lines [split [string trim [read_text $views/nlc.chains]] "\n"]
if {[lindex $lines 0] ne "chain\tclock\tposition\tinstance"} {
  miss "nlc.chains does not begin with its column names"
}
set chain_clocks {}
foreach {clock count} $scan_chains {
  lappend chain_clocks {*}[lrepeat $count $clock]
}
set chain -1
set flops 0
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] number clock position instance
  if {[llength [split $line "\t"]] != 4 || ![string is integer -strict $number] || ![string is integer -strict $position]} {
    miss "unexpected line in nlc.chains: '$line'"
    break
  }
  if {$position == 0} {
    incr chain
  }
  if {$number != $chain || $position != [expr {$position == 0 ? 0 : $last + 1}] || $clock ne [lindex $chain_clocks $chain]} {
    miss "nlc.chains leaves the order of chain $chain at '$line'"
    break
  }
  set last $position
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    miss "nlc.chains names $instance, which is no scan flop of the netlist view"
    break
  }
  incr flops
}
if {$flops == [llength $lines] - 1 && $chain + 1 != [llength $chain_clocks]} {
  miss "nlc.chains holds [expr {$chain + 1}] chains, the flow stitches [llength $chain_clocks]"
}
puts "scan chains: [expr {$chain + 1}] chains, $flops flops"

# timing views of the block
set delays {}
dict for {corner label} $corners {
  if {[catch {read_liberty $views/nlc_$corner.lib} message]} {
    fail "can't read nlc_$corner.lib: $message"
  }
  set cell [get_lib_cells -quiet nlc_$corner/nlc]
  if {[llength $cell] != 1} {
    fail "nlc_$corner.lib holds no cell nlc in a library nlc_$corner"
  }
  if {[lsort [lmap pin [get_lib_pins nlc_$corner/nlc/*] { get_name $pin }]] ne [lsort $lef_pins]} {
    miss "pins of nlc_$corner.lib differ from the pins of the LEF"
  }

  # clock to output, which the fast model must give shorter
  set times {}
  set arc 0
  foreach line [split [read_text $views/nlc_$corner.lib] "\n"] {
    if {[string match "*timing_type : rising_edge;*" $line]} {
      set arc 1
    } elseif {$arc && [regexp {values\("([-0-9.]+)} $line -> value]} {
      lappend times $value
      set arc 0
    }
  }
  if {![llength $times]} {
    fail "nlc_$corner.lib has no clock-to-output arc"
  }
  dict set delays $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
puts [format "clock to output of the timing views, mean of the least entries: SS %.1f ps, FF %.1f ps" [dict get $delays ss] [dict get $delays ff]]
if {[dict get $delays ff] >= [dict get $delays ss]} {
  miss "the FF timing view is not faster than the SS view"
}

# each mode at each corner from the views alone, with the checks that the
# sign-off times besides setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
dict for {corner label} $corners {
  if {[catch {read_spef -name $corner $views/nlc_$corner.spef} message]} {
    fail "can't read nlc_$corner.spef: $message"
  }
  set libs [expr {$corner eq "ss" ? $slow_libs : $fast_libs}]
  foreach mode $modes {
    if {[catch {read_sdc -mode ${mode}_$corner $views/nlc_${mode}_$corner.sdc} message]} {
      fail "can't read nlc_${mode}_$corner.sdc: $message"
    }
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libs -spef $corner
  }
}

# nothing outside the views
dict for {corner label} $corners {
  foreach mode $modes {
    foreach line [split [read_text $views/nlc_${mode}_$corner.sdc] "\n"] {
      if {[regexp {^\s*source\s|^[^#]*(/opt/|::env)} $line]} {
        miss "nlc_${mode}_$corner.sdc reaches outside the views: '$line'"
      }
    }
  }
}

dict for {corner label} $corners {
  foreach mode $modes {
    set scene ${mode}_$corner
    set_mode $scene
    # outputs that drive nothing have no parasitics to annotate
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text]} {
      fail "no count of unannotated drivers in $scene"
    }
    set unannotated 0
    foreach line [split $text "\n"] {
      if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getITermCount] + [$net getBTermCount] > 1} {
        incr unannotated
      }
    }
    if {$unannotated} {
      miss "nlc_$corner.spef leaves $unannotated loaded drivers unannotated in $scene"
    }

    set periods [lmap clock [all_clocks] { get_property $clock period }]
    if {![llength $periods]} {
      fail "nlc_${mode}_$corner.sdc defines no clock"
    }
    set limit [expr {0.02 * [tcl::mathfunc::min {*}$periods]}]
    set sta_scene [lsearch -inline -exact -index 0 [lmap item [sta::scenes] { list [$item name] $item }] $scene]
    if {![llength $sta_scene]} {
      fail "no timing scene $scene"
    }
    foreach side {max min} check {setup hold} {
      set key ${check}_slack_${mode}_${label}_ns
      if {![dict exists $figures $key]} {
        fail "the sign-off report has no $key"
      }
      set reference [expr {[dict get $figures $key] * 1000.0}]
      set slack [sta::time_sta_ui [sta::worst_slack_scene [lindex $sta_scene 1] $side]]
      set gap [expr {$slack - $reference}]
      puts [format "%-5s %s %-5s worst %9.1f ps, sign-off %9.1f ps, difference %+6.1f ps (within %.1f)" \
        $mode $label $check $slack $reference $gap $limit]
      if {abs($gap) > $limit} {
        miss [format "%s slack of %s at %s is %.1f ps, sign-off's %.1f ps" $check $mode $label $slack $reference]
      }
    }
  }
}

# port paths against the sign-off's
# the sign-off keeps the worst path to each endpoint, with its startpoint, and
# a path is a port path where it ends on an output or starts at an input.
# The views are timed over the same ports and endpoints, because the worst
# path to an endpoint can start at a register in one timer and at a port in
# the other. Ports are grouped by name without the bit
proc port_group {start end} {
  if {[string first / $end] < 0} {
    return [list to [regsub {\[\d+\]$} $end {}]]
  }
  if {[string first / $start] < 0} {
    return [list from [regsub {\[\d+\]$} $start {}]]
  }
  return {}
}

proc signoff_port_paths {file} {
  set found {}
  set ports {}
  set ends {}
  set complete 0
  foreach line [split [read_text $file] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "end"} {
      set complete 1
    }
    if {[lindex $fields 0] ne "slack"} continue
    if {[llength $fields] != 7 || [lindex $fields 1] ni {max min} || ![string is double -strict [lindex $fields 4]]} {
      fail "unexpected slack line in $file: '$line'"
    }
    lassign $fields kind side role port slack end start
    set group [port_group $start $end]
    if {![llength $group]} continue
    set key [list $side {*}$group]
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $found $key] || $slack < [dict get $found $key]} {
      dict set found $key $slack
    }
    dict lappend ports $key [expr {[lindex $group 0] eq "to" ? $end : $start}]
    dict lappend ends $key $end
  }
  if {!$complete || ![dict size $found]} {
    fail "$file is incomplete or holds no port path"
  }
  list $found $ports $ends
}

proc view_port_slack {scene side direction ports ends} {
  set ports [get_ports [lsort -unique $ports]]
  if {$direction eq "to"} {
    set paths [find_timing_paths -path_delay $side -to $ports -group_path_count 10000000 -scenes $scene]
  } else {
    set paths [find_timing_paths -path_delay $side -from $ports -to [get_pins [lsort -unique $ends]] -group_path_count 10000000 -scenes $scene]
  }
  if {![llength $paths]} {
    return ""
  }
  tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]
}

set timing [file join [file dirname $report] timing]
set port_groups 0
dict for {corner label} $corners {
  foreach mode $modes {
    set scene ${mode}_$corner
    set_mode $scene
    lassign [signoff_port_paths [file join $timing $mode $label sta.tsv]] signoff_paths signoff_ports signoff_ends
    foreach side {max min} check {setup hold} {
      set worst {}
      foreach key [lsort [dict keys $signoff_paths]] {
        lassign $key key_side direction bus
        if {$key_side ne $side} continue
        set reference [dict get $signoff_paths $key]
        set slack [view_port_slack $scene $side $direction [dict get $signoff_ports $key] [dict get $signoff_ends $key]]
        if {$slack eq ""} {
          miss "$mode $label $check: the views time no path $direction $bus"
          continue
        }
        set gain [expr {$slack - $reference}]
        puts [format "port  %-5s %s %-5s %-4s %-18s views %9.1f ps, sign-off %9.1f ps, difference %+6.1f ps" \
          $mode $label $check $direction $bus $slack $reference $gain]
        if {$gain > 0} {
          miss [format "%s %s %s: port paths %s %s read %.2f ps better in the views" $mode $label $check $direction $bus $gain]
        }
        if {![llength $worst] || $gain > [lindex $worst 1]} {
          set worst [list "$direction $bus" $gain]
        }
        incr port_groups
      }
      if {![llength $worst]} {
        fail "no port path of $mode $check at $label in the sign-off"
      }
      puts [format "%-5s %s %-5s port paths, views against sign-off: at most %+6.1f ps (%s)" $mode $label $check {*}[lreverse $worst]]
    }
  }
}

if {[llength $failures]} {
  fail "[llength $failures] of the checks missed"
}
puts "PASS views_check: [llength $names] views read, slacks within 2% of the period of sign-off's at SS and FF, $port_groups port groups no better than in the sign-off, LEF held to the die and the pin order"

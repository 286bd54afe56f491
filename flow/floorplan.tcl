source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design nlc

# a release laid out from another's netlist is named in the database, where
# the own checks find it
if {[info exists release_name]} {
  odb::dbStringProperty_create [ord::get_db_block] release $release_name
}

# core size
# cells and macros of the netlist, with room for scan, clock tree and repair,
# fill the core to the target utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_insts $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# planned spare cells count as cells
set spare_area 0.0
foreach {kind master count ties} $spare_cells {
  set master [[ord::get_db] findMaster $master]
  set spare_area [expr {$spare_area + $spare_planned * $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {$spare_area > 0} {
  puts [format "floorplan: %d spare clusters planned, %.1f um2" $spare_planned $spare_area]
  set cell_area [expr {$cell_area + $spare_area}]
}
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization_aim}]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# outline
# the die is 1.5:1 with the core ring. Its height solves
# (aspect h - 2 margin)(h - 2 margin) = core area, rounded to whole rows, and its
# width is then rounded to whole sites
set sides [expr {2.0 * $core_margin}]
set quadratic_b [expr {$sides * ($aspect_ratio + 1.0)}]
set die_height [expr {($quadratic_b + sqrt($quadratic_b * $quadratic_b - 4.0 * $aspect_ratio * ($sides * $sides - $core_area))) / (2.0 * $aspect_ratio)}]
set rows [expr {int(round(($die_height - $sides) / $row_height))}]
set die_height [expr {$rows * $row_height + $sides}]
set sites [expr {int(round(($aspect_ratio * $die_height - $sides) / $site_width))}]

# where the settings ask for it, the width is taken from the core area at the
# rows' height instead, held within half the aspect tolerance, so that a row
# more or less doesn't swing the utilization by half a point
if {$die_width_rule eq "area"} {
  set area_sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
  set fewest [expr {int(ceil(((1.0 - $aspect_tolerance / 2.0) * $aspect_ratio * $die_height - $sides) / $site_width))}]
  set most [expr {int(floor(((1.0 + $aspect_tolerance / 2.0) * $aspect_ratio * $die_height - $sides) / $site_width))}]
  set sites [expr {min(max($area_sites, $fewest), $most)}]
}
set die_width [expr {$sites * $site_width + $sides}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %d rows of %d sites, die %.3f x %.3f um (%.4f:1)" \
  $cell_area $macro_area $rows $sites $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set lane_width [expr {($core_x1 - $core_x0 - $control_width) / 4.0}]

# pins
# the file lists each edge's pins in order, west to east on the south edge and
# south to north on the west edge
set south_pins {}
set west_pins {}
set file [open $pin_order]
while {[gets $file line] >= 0} {
  lassign $line name edge
  lappend ${edge}_pins $name
}
close $file

proc place_row {names x0 x1 y layer} {
  set step [expr {($x1 - $x0) / [llength $names]}]
  set x [expr {$x0 + $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# each lane's pins stand over its strip, control and bus pins over the east end
for {set lane 0} {$lane < 4} {incr lane} {
  set names [lsearch -all -inline -glob $south_pins lane${lane}_*]
  set x0 [expr {$core_x0 + $lane * $lane_width}]
  place_row $names $x0 [expr {$x0 + $lane_width}] $die_y0 $south_pin_layer
}
set names [lsearch -all -inline -not -glob $south_pins lane*]
place_row $names [expr {$core_x0 + 4 * $lane_width}] $core_x1 $die_y0 $south_pin_layer

set y [expr {$core_y0 + $west_pin_start}]
foreach name $west_pins {
  place_pin -pin_name $name -layer $west_pin_layer -location [list $die_x0 $y] -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch}]
}

# macros
# the capture SRAMs are found by their lane, the bank and the accumulator SRAM
# by their unit
set capture {}
foreach inst $macro_insts {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_32x46"} {
    set accumulator $inst
  } elseif {[string match *bank* $name]} {
    set bank $inst
  } elseif {[regexp {lane\D*(\d)} $name -> lane]} {
    dict set capture $lane $inst
  }
}
if {![info exists accumulator] || ![info exists bank] || [dict size $capture] != 4} {
  error "floorplan: expected a capture SRAM for each lane, a bank and an accumulator SRAM among [llength $macro_insts] macros"
}

# fakeram pins are all on the west edge in orientation R0 (N), on the east edge in MY (FN).
# place_macro puts the pins on tracks, which can push a macro past the core's
# top edge, so it is stepped down until it fits
proc place_sram {inst x y orientation} {
  global block dbu pin_channel
  set core [$block getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  while {[[$inst getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - 0.024}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$orientation eq "R0"} {
    create_blockage -region [list [expr {$x0 - $pin_channel}] $y0 $x0 $y1] -soft
  } else {
    create_blockage -region [list $x1 $y0 [expr {$x1 + $pin_channel}] $y1] -soft
  }
  return [list $x0 $y0 $x1 $y1]
}

proc sram_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# capture SRAMs in back-to-back pairs over lanes 0 and 1 and over lanes 2 and 3,
# pins facing out, against the north edge. Each pair is centred on the
# boundary of its lanes, or, where the settings put the free width into the
# estimator band, the east pair moves east until its pin channel stands the
# clearance off the bank's. The clearance keeps a place for spare cells
# within reach of the tie cells that the channels hold
foreach {west east} {0 1 2 3} {
  lassign [sram_size [dict get $capture $west]] width height
  set middle [expr {$core_x0 + ($west + 1) * $lane_width}]
  if {$west == 2 && $capture_pairs eq "band"} {
    lassign [sram_size $bank] bank_width bank_height
    set middle [expr {$core_x1 - $bank_width - 2 * $pin_channel - $east_pair_clearance - $width - $macro_halo}]
  }
  set y [expr {$core_y1 - $height}]
  set placed($west) [place_sram [dict get $capture $west] [expr {$middle - $macro_halo - $width}] $y R0]
  set placed($east) [place_sram [dict get $capture $east] [expr {$middle + $macro_halo}] $y MY]
}

# accumulator SRAM between the pairs, pins to the west, estimator around it.
# Where the settings centre its footprint, pin channel included, the band
# keeps equal room on both sides for spare cells near the clock pins of the
# capture SRAMs
lassign [sram_size $accumulator] width height
set band_x0 [expr {[lindex $placed(1) 2] + $pin_channel}]
set band_x1 [expr {[lindex $placed(2) 0] - $pin_channel}]
if {$band_x1 - $band_x0 < $width + 2 * $macro_halo} {
  error "floorplan: the band between the capture pairs is too narrow for the accumulator SRAM"
}
set middle [expr {($band_x0 + $band_x1) / 2.0}]
if {$accumulator_place eq "footprint"} {
  set footprint [expr {$pin_channel + $width + $macro_halo}]
  set middle [expr {($band_x0 + $band_x1 - $footprint) / 2.0 + $pin_channel + $width / 2.0}]
}
place_sram $accumulator [expr {$middle - $width / 2.0}] [expr {$core_y1 - $height}] R0

# room in the band
# between the pairs' halos, from below the capture SRAMs to the core's top,
# for the accumulator SRAM with its halo and pin channel and for the
# estimator's cells at the placement density, with the synthesized area grown
# as the whole design grows
set band_width [expr {[lindex $placed(2) 0] - [lindex $placed(1) 2] - 2 * $macro_halo}]
set band_height [expr {$core_y1 - [lindex $placed(1) 1] + $macro_halo}]
set accumulator_room [expr {($width + 2 * $macro_halo + $pin_channel) * ($height + 2 * $macro_halo)}]
set estimator_area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_estimator.*} [string map {\\ {}} [$inst getName]]]} {
    set master [$inst getMaster]
    set estimator_area [expr {$estimator_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set estimator_room [expr {$estimator_area * $growth / $place_density}]
set band_room [expr {$band_width * $band_height - $accumulator_room}]
puts [format "floorplan: estimator band %.2f x %.2f um, %.0f um2 after the accumulator SRAM's %.0f um2, for the estimator's %.0f um2 of cells at density %.2f (%.0f um2)" \
  $band_width $band_height $band_room $accumulator_room $estimator_area $place_density $estimator_room]
if {$capture_pairs eq "band" && $band_room < $estimator_room} {
  error "floorplan: the estimator band holds [format %.0f $band_room] um2 beside the accumulator SRAM, less than the [format %.0f $estimator_room] um2 that the estimator needs"
}

# coefficient bank in the north-east corner over control, pins to the west
lassign [sram_size $bank] width height
place_sram $bank [expr {$core_x1 - $width}] [expr {$core_y1 - $height}] R0

foreach inst $macro_insts {
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMax] || [$box xMax] > [$core xMax] || [$box xMin] < [$core xMin]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  $inst setPlacementStatus LOCKED
}

# taps and endcaps
# rows within the halo of a macro are cut
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def

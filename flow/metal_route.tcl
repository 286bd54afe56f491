source flow/settings.tcl
source flow/metal_settings.tcl

set out $::env(METAL_OUT)

# scratch session from the edited DEF: the database itself can't be held so
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out/edits.def
set block [ord::get_db_block]

set touched {}
set file [open $out/reports/touched.txt]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+) (\S+)$} $line -> kind name]} {
    error "metal_route: can't read '$line' of touched.txt"
  }
  if {[$block findNet $name] eq "NULL"} {
    error "metal_route: no net $name in the edited design"
  }
  dict set touched $name $kind
}
close $file

# hold the wires of every other net
# each wire becomes the special wiring of its own net, shape by shape, so
# the router can neither move it nor route the net again
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal_route: [dict size $touched] nets touched, $held nets held as special wiring"

# the change's nets, on the lower layers
# the router routes anew every net with wire above its top layer, so the
# top stays that of the design and the change's nets are held to the lower
# layers by net. Old wire above them then stays where it is
set_routing_layers -signal $lowest_signal_layer-$highest_signal_layer
# a net left open keeps no wire
set routed [lmap name [dict keys $touched] { if {[dict get $touched $name] eq "open"} continue; set name }]
set_net_routing -layers $lowest_signal_layer-$metal_top_layer $routed
global_route -congestion_report_file $out/reports/metal_route.congestion.rpt
detailed_route -no_timing -output_drc $out/reports/metal_route.drc.rpt \
  -bottom_routing_layer $lowest_signal_layer -top_routing_layer $highest_signal_layer

set file [open $out/reports/metal_route.drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -line {^violation type} $text]
if {!$violations && [string trim $text] ne ""} {
  error "metal_route: the router's report holds no violation it can count"
}
if {$violations} {
  error "metal_route: $violations violations left by the router"
}

set unrouted {}
foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "metal_route: no wire on [join $unrouted {, }]"
}

write_def $out/reports/scratch.def

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# The router moves the wires of other nets, the clock trunks among them, to
# make way, and neither FIXED wires nor dont_touch stop it. This session
# therefore reads the edited layout as DEF and turns every net but the
# changed ones into special wiring, which it leaves alone. Only the changed
# nets' wires are taken from it afterwards.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [sram_view $master lef]
}
read_def $pnr_dir/13_eco_spares.def
set block [ord::get_db_block]

set changed [changed_nets]

# held wiring
set started [clock milliseconds]
set held {}
set shapes 0
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "eco_route: [llength $held] nets held as special wiring, $shapes shapes, [expr {[clock milliseconds] - $started}] ms"

# route of the changed nets
# Metal5 and the layers above carry held wiring only.
set cells_before [llength [$block getInsts]]
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
global_route -verbose
detailed_route \
  -output_drc $reports_dir/eco_route_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal4 \
  -verbose 1

# antennas, cured with bridges of wire
set antennas [check_antennas -report_file $reports_dir/antenna_eco_route.rpt]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route \
    -output_drc $reports_dir/eco_route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal4 \
    -verbose 1
  set antennas [check_antennas -report_file $reports_dir/antenna_eco_route.rpt]
}
if {[llength [$block getInsts]] != $cells_before} {
  error "eco_route: the router added or removed cells"
}

# wire of each routed net by layer
set report [open $reports_dir/eco_route.rpt w]
puts $report "nets routed [llength $changed], antenna violations $antennas"
foreach name $changed {
  set net [$block findNet $name]
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY]) / double([$block getDbUnitsPerMicron])}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
    }
  }
  set total 0.0
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    set total [expr {$total + [dict get $lengths $layer]}]
    lappend parts [format "%s %.1f" $layer [dict get $lengths $layer]]
  }
  puts $report [format "%-44s %8.1f um  %s" $name $total [join $parts ", "]]
}
close $report

# Patches of the held wiring are odd in both directions and have no form as
# special wiring in DEF, so the held wiring is dropped before the routes of
# the changed nets are written. The held nets' own wires stay in the layout
# of the previous stage.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $pnr_dir/14_eco_route.routes.def

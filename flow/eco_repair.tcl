source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_stage 16_eco_route
set clock_tree_built 1
read_constraints $repair_modes
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_spef $pnr_dir/16_eco_route.spef
set block [ord::get_db_block]
remove_fillers

# Repair may size, buffer and move the cells of the ECO and those it adds,
# while every cell of the routed design keeps its size and place.
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[odb::dbIntProperty_find $inst eco_cell] eq "NULL" && ![$master isBlock] && ![$master isPad]} {
    dict set kept $inst [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}

# Repair moves cells to make room for its buffers, so the cells of the
# routed design are locked from here to the legalization after it.
set held [lock_placed]
foreach inst [$block getInsts] {
  if {[dict exists $held $inst] && ![dict exists $kept $inst]} {
    $inst setPlacementStatus [lindex [dict get $held $inst] 0]
    dict unset held $inst
  }
}

# setup, hold and electrical limits on the extracted wires, in every mode
set snapshot [routed_snapshot]
# The routed design holds about 0.09 ns of hold slack at the fast corner, less
# than the flow's margin, so the flow's margin would pad hundreds of ends that
# the change never reached. Hold is repaired to a smaller margin here.
set eco_hold_margin 0.05
# Sign-off's extraction read the copied cones up to 0.47 ns slower than this
# one after the first ECO layout, so setup is repaired with that much in hand.
set eco_setup_margin 0.5
# Repair serves the ECO's cells and the paths through them. Without any, it
# would only pad hold ends of the routed design, which its own flow judged,
# so an ECO that changed no cell keeps the routed design as it is.
set eco_cells 0
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst eco_cell] ne "NULL"} {
    incr eco_cells
  }
}
global_route -start_incremental
if {$eco_cells > 0} {
  repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
  set_mode shift
  repair_design -slew_margin $final_slew_margin -cap_margin $final_cap_margin
  set_mode func
} else {
  puts "eco_repair: no cell of the ECO, no repair"
}

# SRAM inputs above their slew limit less the margin get a buffer beside them
set sram_input_slew_limit 0.595
set sram_input_buffer sg13g2_buf_2
set sram_buffers 0
set threshold [expr {$sram_input_slew_limit * (1.0 - $final_slew_margin / 100.0)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![get_property $pin is_clock] && [get_property $pin slew_max] > $threshold} {
      set name eco_sram_input_$sram_buffers
      insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -buffer_name $name -net_name $name
      incr sram_buffers
    }
  }
}
puts "eco_repair: $sram_buffers SRAM inputs buffered"

detailed_placement
set moved [unlock_placed $held]
if {[llength $moved] > 0} {
  error "eco_repair: [llength $moved] cells of the routed design moved, such as [lrange $moved 0 4]"
}
dict for {inst flag} $kept {
  $inst setDoNotTouch $flag
}
set released [release_changed_wires $snapshot]
puts "eco_repair: $released nets to route again"
global_route -end_incremental

# routing, and antenna rounds while the router leaves violations
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route \
  -output_drc $reports_dir/eco_repair_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5
set antenna_rounds 0
set antennas [check_antennas -report_file $reports_dir/antenna_eco_repair.rpt]
while {$antennas > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  remove_fillers
  set held [lock_placed]
  repair_antennas -ratio_margin 30
  detailed_placement
  set moved [unlock_placed $held]
  if {[llength $moved] > 0} {
    error "eco_repair: antenna repair moved [llength $moved] placed cells"
  }
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc $reports_dir/eco_repair_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5
  set antennas [check_antennas -report_file $reports_dir/antenna_eco_repair.rpt]
}
drop_empty_nets
check_placement -verbose
save_stage 17_eco_repair

# reports
set report_file $reports_dir/eco_repair.rpt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set handle [open $report_file w]
puts $handle "SRAM inputs buffered: $sram_buffers"
puts $handle "nets routed again: $released"
puts $handle "antenna rounds: $antenna_rounds, violations left: $antennas"
close $handle
report_design_area >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
write_scene_report $reports_dir/eco_repair_scenes.rpt

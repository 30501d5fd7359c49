source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_stage 15_eco_clock_scan
set clock_tree_built 1
read_constraints $repair_modes
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global routes of the edited nets
global_route -start_incremental
set marked [mark_unrouted_nets]
puts "eco_route: $marked nets to route"
global_route -end_incremental

# antennas of the new routes, with diodes beside the cells of the ECO alone
set held [lock_placed]
repair_antennas -ratio_margin 30
detailed_placement
set moved [unlock_placed $held]
if {[llength $moved] > 0} {
  error "eco_route: [llength $moved] placed cells moved, such as [lrange $moved 0 4]"
}

# fill cells before the router, as in the main flow
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
  -output_drc $reports_dir/eco_route_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -verbose 1

# The database is written before extraction, which drops the router's
# patches.
save_stage 16_eco_route

set report_file $reports_dir/eco_route.rpt
set antennas [check_antennas -report_file $reports_dir/antenna_eco_route.rpt]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/16_eco_route.spef
set handle [open $report_file w]
puts $handle "nets routed again: $marked"
puts $handle "antenna violations: $antennas"
close $handle
report_design_area >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
write_scene_report $reports_dir/eco_route_scenes.rpt

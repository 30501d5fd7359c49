source [file join [file dirname [info script]] settings.tcl]

load_stage 9_cts
set clock_tree_built 1
read_constraints $repair_modes
set_dont_use $dont_use_cells

# layers
# Metal2 and Metal3 lose most capacity to pin access and the rail vias, and
# the clock trunk keeps to Metal4 and Metal5.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# no signal over a macro
# Metal5 is the only signal layer that the SRAMs leave open, and their
# supply straps run on it. Its capacity over them is taken away rather than
# blocked, since a blockage over the straps counts as a short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
      [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
      -layer Metal5 -adjustment 1.0
  }
}

global_route -congestion_report_file $reports_dir/congestion.rpt -congestion_iterations 100 -verbose

# timing on global routes
# Sign-off's extraction read up to 0.25 ns slower than the global routes on
# the link memory's address paths, so setup is repaired with a margin.
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# electrical repair in shift
# The functional mode holds the scan enable tree constant, so repair in that
# mode never sees its loads. Routed wires came out up to 9% slower in slew
# than their global routes, so a fifth of each limit is kept in hand.
set_mode shift
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_mode func
detailed_placement
global_route -start_incremental
global_route -end_incremental

# antennas
repair_antennas -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
set report_file $reports_dir/global_route.rpt
report_design_area > $report_file
report_wns >> $report_file
report_tns >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_clock_latency -scenes func_slow >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay max >> $report_file
check_antennas -report_file $reports_dir/antenna_global_route.rpt

# worst ends by scene
set scene_report $reports_dir/global_route_scenes.rpt
file delete $scene_report
foreach scene $scenes {
  set scene_file [open $scene_report a]
  puts $scene_file "scene $scene"
  close $scene_file
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 >> $scene_report
}

save_stage 10_global_route

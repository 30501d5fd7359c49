source [file join [file dirname [info script]] settings.tcl]

load_stage 10_global_route
set clock_tree_built 1
read_constraints $repair_modes
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill cells before the router
# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows are
# filled with plain fill cells, and before routing, where they route clean.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
  -output_drc $reports_dir/route_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 \
  -verbose 1

# The database is written before extraction, which drops the router's
# patches.
save_stage 11_route

# reports
set report_file $reports_dir/route.rpt
check_antennas -report_file $reports_dir/antenna_route.rpt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/11_route.spef
report_design_area > $report_file
report_wns >> $report_file
report_tns >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_clock_latency -scenes func_slow >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file

# worst ends and clock latency by scene
set scene_report $reports_dir/route_scenes.rpt
file delete $scene_report
foreach scene $scenes {
  set scene_file [open $scene_report a]
  puts $scene_file "scene $scene"
  close $scene_file
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 >> $scene_report
  report_clock_latency -scenes $scene >> $scene_report
}

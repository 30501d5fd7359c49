source [file join [file dirname [info script]] settings.tcl]

load_stage 7_scan_stitch
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# electrical repair on the stitched netlist
estimate_parasitics -placement
repair_design

# timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report_file $reports_dir/place.rpt
report_design_area > $report_file
report_wns >> $report_file
report_tns >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {slew cap input_pins fanout} >> $report_file

save_stage 8_place
write_def $pnr_dir/8_place.def

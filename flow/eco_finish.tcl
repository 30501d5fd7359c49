source [file join [file dirname [info script]] settings.tcl]

load_stage 17_eco_repair
set final_dir $results_dir/final
file mkdir $final_dir

# checks on the routed database
check_placement -verbose
drt::check_drc -output_file $reports_dir/eco_finish_drc.rpt
check_antennas -report_file $reports_dir/antenna_eco_finish.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# views for sign-off and the GDS merge
write_def $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v
write_verilog -include_pwr_gnd $final_dir/$design_name.pg.v

save_stage 18_eco_finish

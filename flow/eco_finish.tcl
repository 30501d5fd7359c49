source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_libraries
read_def $pnr_dir/14_eco_route.def
set block [ord::get_db_block]
set final_dir $results_dir/final
file mkdir $final_dir

set changed [changed_nets]

# antennas of the changed nets
set report [open $reports_dir/eco_antennas.rpt w]
set violations 0
foreach name $changed {
  set count [check_antennas -net $name]
  puts $report [format "%-44s %d" $name $count]
  incr violations $count
}
puts $report "antenna violations on changed nets: $violations"
close $report
if {$violations > 0} {
  error "eco_finish: $violations antenna violations on the changed nets, see $reports_dir/eco_antennas.rpt"
}

# checks on the whole layout
check_placement -verbose
drt::check_drc -output_file $reports_dir/eco_finish_drc.rpt
check_antennas -report_file $reports_dir/antenna_eco_finish.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# views for sign-off and the GDS merge
write_def $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v
write_verilog -include_pwr_gnd $final_dir/$design_name.pg.v

save_stage 15_eco_finish

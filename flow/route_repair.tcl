source [file join [file dirname [info script]] settings.tcl]

load_stage 11_route
set clock_tree_built 1
read_constraints $repair_modes
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# electrical repair on the routed wires
# The global routes understate some nets by more than the margin kept at
# global route, and this flow's extraction reads up to 7% below sign-off's
# (SRAM pins in run 10), so a tenth of each limit is kept in hand here. The
# extraction of the routing stage is read back, since extracting in this
# session would drop the router's patches.
read_spef $pnr_dir/11_route.spef
set block [ord::get_db_block]
remove_fillers
set snapshot [routed_snapshot]
global_route -start_incremental
set_mode shift
repair_design -slew_margin $final_slew_margin -cap_margin $final_cap_margin
set_mode func

# SRAM inputs
# A one-drive gate with slow inputs can leave an SRAM input above its limit,
# with nothing for repair to resize, so such a pin gets a buffer beside it.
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
      set name sram_input_$sram_buffers
      insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -buffer_name $name -net_name $name
      incr sram_buffers
    }
  }
}
puts "route_repair: $sram_buffers SRAM inputs buffered"

# setup on the routed wires
# Sign-off's extraction reads up to 0.3 ns slower than this flow's on the
# link memory's address paths, so setup is repaired again with a margin.
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
puts "route_repair: [release_changed_wires $snapshot] nets to route again"
global_route -end_incremental

detailed_route \
  -output_drc $reports_dir/route_repair_drc.rpt \
  -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 11_route_repair

# reports
set report_file $reports_dir/route_repair.rpt
check_antennas -report_file $reports_dir/antenna_route_repair.rpt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_design_area > $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

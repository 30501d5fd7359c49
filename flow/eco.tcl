source [file join [file dirname [info script]] settings.tcl]

load_stage 12_finish
set clock_tree_built 1
read_constraints $repair_modes
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics of the routed design
# Sign-off's own extraction is read where it exists, so the repair sees the
# slack that sign-off reported.
set spef [env_or ECO_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# open the routed database for edits
set block [ord::get_db_block]
remove_fillers
set snapshot [routed_snapshot]
global_route -start_incremental

# edits
# A change of logic comes as its own script (ECO_EDITS), and without one the
# round repairs setup and hold on the extracted wires.
set edits [env_or ECO_EDITS ""]
if {$edits ne ""} {
  source $edits
} else {
  repair_timing -setup -hold -hold_margin $hold_margin
}
detailed_placement

# rewire the nets whose pins changed or moved
puts "eco: [release_changed_wires $snapshot] nets to route again"
global_route -end_incremental

# routing, antennas and fill cells as in the main flow
detailed_route -output_drc $reports_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports_dir/antenna_eco.rpt

save_stage 13_eco
write_def $results_dir/final/${design_name}_eco.def
write_verilog $results_dir/final/${design_name}_eco.v

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# timing of the routed design that the ECO starts from, for its report
read_libraries
read_db [env_or ECO_BASE $project_dir/build/$design_name/pnr/12_finish.odb]
set clock_tree_built 1
read_constraints $repair_modes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_scene_report $reports_dir/eco_before_scenes.rpt

source [file join [file dirname [info script]] .. flow settings.tcl]

set out $::env(OUT)
read_libraries
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $sdc_file

# abstract and netlist
if {[string match slow_* $corner]} {
  write_abstract_lef $out/$design_name.lef
  write_verilog $out/$design_name.v
}

# parasitics and timing of this corner
# each corner has a session of its own, since a timing model written with
# several corners loaded takes the clock-to-output of the slowest
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/${design_name}_$corner.spef
read_spef $out/${design_name}_$corner.spef
write_timing_model -library_name ${design_name}_$corner $out/${design_name}_$corner.lib

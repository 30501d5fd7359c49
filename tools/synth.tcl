lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# libraries, slow corner
# the standard cells come first because the first library sets the time unit
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {1024x64 512x64 1024x32 1024x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# pad cells are only placed by hand, so the mapper must never pick one as a buffer
set_dont_use {sg13g2_IOPad*}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# register policy
# registers stay as written, with their polarity, so that the sign-off RTL
# comparison and the equivalence checker can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top $sources
link_design $top

read_sdc $sdc

# clock gates stay even where their enable turns out constant, since the scan
# swap and the constraints find the group clocks at their pins
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cells.rpt
report_results
report_cell_usage -flat
report_wns -max
report_tns -max
report_worst_slack -min
report_checks -path_count 10 -group_path_count 5 -format end
report_checks -group_path_count 3

source [file join [file dirname [info script]] settings.tcl]

load_stage 8_place
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# clock tree
# IHP's cells allow a fanout of 8, which binds the tree as well, so leaf
# clusters hold 8 sinks at most. A skew limit of 0 builds the tree without
# skew on purpose: left free, the builder spent over a nanosecond of skew on
# data paths. The trunk from the corner pad to the test clock controller gets
# the wide rule on its upper levels.
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew \
  -apply_ndr half
set_propagated_clock [all_clocks]

# rmii transmit registers beside their divider
# The divider register and the transmit output registers of a side are moved
# onto the divider's leaf by swapping sinks between leaves, so no fanout
# changes. West and east have ten such registers against a fanout of 8, and
# their last two go to the leaf nearest to the divider. Swaps are made only
# between leaves of one ungated clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc clock_root {net} {
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
proc sink_distance {iterm x y} {
  set box [[$iterm getInst] getBBox]
  return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
}
set rmii_sides {w {0 1 2} e {7 3 4} n5 {5} n6 {6}}
set leaf_report [open $reports_dir/rmii_leaves.rpt w]
foreach {side ports} $rmii_sides {
  set divider NULL
  foreach inst [$block getInsts] {
    if {[string match *u_rmii_div_${side}.div_q* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      set divider $inst
    }
  }
  if {$divider eq "NULL"} {
    error "cts: no divider register for side $side"
  }
  set sinks [list [$divider findITerm CLK]]
  foreach port $ports {
    foreach pin {txd0 txd1 tx_en} {
      set driver [[[[$block findInst u_pad_rmii${port}_$pin.u_cell] findITerm c2p] getNet] getFirstOutput]
      lappend sinks [[$driver getInst] findITerm CLK]
    }
  }
  set root [clock_root [[$divider findITerm CLK] getNet]]
  set gated {}
  foreach sink $sinks {
    if {[clock_root [$sink getNet]] ne $root} {
      lappend gated [[$sink getInst] getName]
    }
  }
  if {[llength $gated] > 0} {
    puts $leaf_report "side $side: left as built, these registers are on another clock: $gated"
    continue
  }

  # leaves to fill: the divider's own, then the nearest other
  set box [$divider getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set leaves [list [[$divider findITerm CLK] getNet]]
  if {[llength $sinks] > $cts_cluster_size} {
    set best NULL
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {$net eq [lindex $leaves 0] || $driver eq "NULL" \
          || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] \
          || [lsearch [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] CLK] < 0 \
          || [clock_root $net] ne $root} {
        continue
      }
      set driver_box [[$driver getInst] getBBox]
      set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "cts: side $side has no second leaf on its clock"
    }
    lappend leaves $best
  }

  # swap sinks into those leaves
  set placed 0
  foreach leaf $leaves {
    while {$placed < [llength $sinks]} {
      set sink [lindex $sinks $placed]
      set home [$sink getNet]
      if {$home eq $leaf} {
        incr placed
        continue
      }
      set loads {}
      set others {}
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
          if {[lsearch -exact $sinks $iterm] < 0} {
            lappend others [list $iterm [sink_distance $iterm $x $y]]
          }
        }
      }
      if {[llength $loads] >= $cts_cluster_size && [llength $others] == 0} {
        break
      }
      $sink disconnect
      $sink connect $leaf
      if {[llength $loads] >= $cts_cluster_size} {
        set far [lindex [lsort -real -decreasing -index 1 $others] 0 0]
        $far disconnect
        $far connect $home
      }
      incr placed
    }
  }
  puts $leaf_report "side $side: [llength $sinks] registers on [llength $leaves] leaf nets: [lmap leaf $leaves {$leaf getName}]"
}
close $leaf_report

estimate_parasitics -placement
report_clock_latency > $reports_dir/cts_tree.rpt
report_clock_skew >> $reports_dir/cts_tree.rpt
detailed_placement

# timing repair in every mode, with the constraints as written for a built tree
set clock_tree_built 1
read_constraints $repair_modes
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report_file $reports_dir/cts.rpt
report_design_area > $report_file
report_clock_latency -scenes func_slow >> $report_file
report_clock_skew -scenes func_slow >> $report_file
report_wns >> $report_file
report_tns >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay max >> $report_file

# worst ends by scene
set scene_report $reports_dir/cts_scenes.rpt
file delete $scene_report
foreach scene $scenes {
  set scene_file [open $scene_report a]
  puts $scene_file "scene $scene"
  close $scene_file
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 >> $scene_report
}

save_stage 9_cts

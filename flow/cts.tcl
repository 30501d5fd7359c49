source [file join [file dirname [info script]] settings.tcl]

load_stage 8_place
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# functional clock gates beside their registers
# Placement leaves a gate near the logic of its enable, up to 1.5 mm from the
# registers that it clocks, and the tree behind it then runs back across the
# die and arrives late. Each gate is moved to the centre of its loads, gates
# that drive other gates after those, and the rows are legalized before the
# tree is built. The group gates of the test clock controller stay at the
# core centre.
set block [ord::get_db_block]
set leaf_gates {}
set upper_gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || [string match *u_test_clock* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[lsearch -glob [lmap load $loads {[$load getMaster] getName}] sg13g2_*lgcp_*] >= 0} {
    lappend upper_gates [list $inst $loads]
  } else {
    lappend leaf_gates [list $inst $loads]
  }
}
foreach item [concat $leaf_gates $upper_gates] {
  lassign $item inst loads
  if {[llength $loads] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set box [$load getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  $inst setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
}
puts "cts: [llength $leaf_gates] clock gates moved to their registers, [llength $upper_gates] to the gates they drive"
detailed_placement

# clock tree
# IHP's cells allow a fanout of 8, which binds the tree as well, so leaf
# clusters hold 8 sinks at most. The skew limit is bound well inside the
# 0.6 ns allowed: left free, the builder spent over a nanosecond of skew on
# data paths, and held at 0 it delayed every sink to match the fenced
# transmit logic at the die edges, 0.27 ns over the insertion that a bound of
# 0.3 ns gives (run 12). The trunk from the corner pad to the test clock
# controller gets the wide rule on its upper levels.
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
# changes. A port whose transmit side shifts in another group (ports 2 and 4)
# keeps the leaf that the builder gave it on that group's clock. Should a side
# hold more registers than a leaf's fanout, the rest go to the nearest leaf
# that clocks registers alone, since a net that also drives a clock gate sits
# higher in the tree. Swaps are made only between leaves of one ungated clock.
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
  set apart {}
  set own {}
  foreach sink $sinks {
    if {[clock_root [$sink getNet]] ne $root} {
      lappend apart [[$sink getInst] getName]
    } else {
      lappend own $sink
    }
  }
  set sinks $own
  if {[llength $apart] > 0} {
    puts $leaf_report "side $side: on another group clock, left as built: $apart"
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
          || [lsearch -glob [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] sg13g2_*lgcp_*] >= 0 \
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

  # On a side with several ports the divider's leaf now runs along the pad
  # row, up to 1.5 mm, so its buffer moves to the middle of its registers,
  # and it and the buffer ahead of it take the strongest size. A leaf of one
  # port stays short and as built.
  set leaf [lindex $leaves 0]
  set xs {}
  set ys {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $ports] > 1} {
    set strongest [[ord::get_db] findMaster [lindex $cts_buffers end]]
    set driver [[$leaf getFirstOutput] getInst]
    $driver setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $driver swapMaster $strongest
    set parent [[[$driver findITerm A] getNet] getFirstOutput]
    if {$parent ne "NULL" && [string match sg13g2_buf_* [[[$parent getInst] getMaster] getName]]} {
      [$parent getInst] swapMaster $strongest
    }
  }
  puts $leaf_report "side $side: [llength $sinks] registers on [llength $leaves] leaf nets: [lmap leaf $leaves {$leaf getName}]"
}
close $leaf_report

# long clock hops
# The builder leaves buf_4 on nets that run a few hundred microns, to a
# functional gate's leaves or across to a distant cluster, and each such hop
# took 0.2 to 0.33 ns at the slow corner on the latest sinks. A tree buffer
# of that size whose net spans more than the hop length takes the next size,
# before the branches are evened out.
set hop_buffer [[ord::get_db] findMaster $cts_hop_buffer]
set resized_hops 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] \
      || [[[$driver getInst] getMaster] getName] ne $cts_short_buffer} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span > $cts_hop_length} {
    [$driver getInst] swapMaster $hop_buffer
    incr resized_hops
  }
}
puts "cts: $resized_hops tree buffers on hops over $cts_hop_length um take $cts_hop_buffer"

# buffers behind upper clock gates
# The kit's clock gates come in one size. A gate that drives other gates and
# the wire between them does so at a slow edge, which slows every gate below
# it, so such a gate with more than one load gets a buffer of the hop size
# behind it. Port 2's gate list gate drove three gates over 148 um and held
# the latest sinks of the die without it (run 17).
set gate_buffers {}
foreach item $upper_gates {
  set inst [lindex $item 0]
  set clock_out [get_pins [$inst getName]/GCLK]
  set loads [get_pins -of_objects [get_nets -of_objects $clock_out] -filter "direction == input"]
  if {[llength $loads] < 2} {
    continue
  }
  set box [$inst getBBox]
  lappend gate_buffers [insert_buffer -buffer_cell $cts_hop_buffer -load_pins $loads \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name clock_gate_drive -net_name clock_gate_drive]
}
puts "cts: [llength $gate_buffers] of [llength $upper_gates] upper clock gates drive through $cts_hop_buffer"

# even out the branches
# The builder balances the branches behind clock gates only roughly, and
# their arrivals spread over 0.3 ns. A branch starts at any buffer or
# functional clock gate below a group gate, and one whose latest sink ends
# more than a buffer's delay before the given percentile of all sinks gets
# a buffer ahead of it. Outer branches go first, and a path takes at most
# one new chain a round, of as many buffers as fit in the gap at the longest
# delay that one buffer adds, so no branch is pushed past the rest. The
# target stops short of the percentile by an allowance for routing, because
# trimmed branches came out up to 0.19 ns later than their placement estimate
# and then held the latest sinks of the die.
# Arrivals are read at the slow corner. The test clock controller's own
# registers hang on the trunk above the group gates, and a buffer there
# would delay every sink of the die, so their branches end below the trunk,
# at their own pins where no buffer of their own stands.
set trunk {}
foreach inst [$block getInsts] {
  if {[string match *u_test_clock* [$inst getName]] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      dict set trunk $driver 1
      set net [[$driver findITerm A] getNet]
    }
  }
}

proc branch_roots {iterm} {
  set roots {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::trunk $inst]} {
      return [expr {[llength $roots] > 0 ? $roots : [list $iterm]}]
    } elseif {[string match sg13g2_buf_* $master]} {
      set pin [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp_* $master] && ![string match *u_test_clock* [$inst getName]]} {
      set pin [$inst findITerm CLK]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      return $roots
    } else {
      break
    }
    lappend roots $pin
    set net [$pin getNet]
  }
  return {}
}
set trim_cells {}
for {set round 0} {$round < $trim_rounds} {incr round} {
  estimate_parasitics -placement
  set latest {}
  set ancestors {}
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set roots [branch_roots [$inst findITerm [get_property $pin lib_pin_name]]]
    if {[llength $roots] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    for {set level 0} {$level < [llength $roots]} {incr level} {
      set root [lindex $roots $level]
      if {![dict exists $latest $root] || [dict get $latest $root] < $arrival} {
        dict set latest $root $arrival
      }
      dict set ancestors $root [lrange $roots $level+1 end]
    }
  }
  set arrivals [lsort -real $arrivals]
  if {$round == 0} {
    set trim_target [expr {[lindex $arrivals [expr {int($trim_percentile * [llength $arrivals])}]] - $trim_route_allowance}]
  }
  set early {}
  dict for {root value} $latest {
    if {$trim_target - $value > $trim_step} {
      lappend early [list $root [llength [dict get $ancestors $root]]]
    }
  }
  set trimmed {}
  foreach item [lsort -integer -index 1 $early] {
    set root [lindex $item 0]
    set covered 0
    foreach ancestor [dict get $ancestors $root] {
      if {[dict exists $trimmed $ancestor]} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set inst [$root getInst]
    set box [$inst getBBox]
    set count [expr {max(1, int(($trim_target - [dict get $latest $root]) / $trim_buffer_delay))}]
    dict set trimmed $root $count
    for {set link 0} {$link < $count} {incr link} {
      set buffer [insert_buffer -buffer_cell $trim_buffer \
        -load_pins [get_pins [$inst getName]/[[$root getMTerm] getName]] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name clock_trim -net_name clock_trim]
      lappend trim_cells $buffer
    }
  }
  puts [format "cts: trim round %d, sinks %.3f to %.3f ns against %.3f, %d branches" \
    $round [lindex $arrivals 0] [lindex $arrivals end] $trim_target [dict size $trimmed]]
  if {[dict size $trimmed] == 0} {
    break
  }
}
foreach buffer [concat $gate_buffers $trim_cells] {
  set_dont_touch $buffer
}
puts "cts: [llength $trim_cells] trim buffers"
join_fences
detailed_placement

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

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_stage 14_eco_place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set snapshot [routed_snapshot]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# group clock gates of the test clock controller, as in the scan swap
set net_groups {}
foreach inst [$block getInsts] {
  if {[string match *u_test_clock* [$inst getName]] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm GCLK] getNet]
    if {![regexp {group_clk\\?\[(\d)\\?\]} [$clock_net getName] -> group]} {
      regexp {(\d)\D*$} [$inst getName] -> group
    }
    dict set net_groups $clock_net $group
  }
}
if {[lsort [dict values $net_groups]] ne {0 1 2 3}} {
  error "eco_clock_scan: group clock gates not found"
}

proc clock_group {net} {
  if {$net eq "NULL"} {
    return -1
  }
  if {[dict exists $::net_groups $net]} {
    return [dict get $::net_groups $net]
  }
  dict set ::net_groups $net -1
  set group -1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set group [clock_group [[$inst findITerm CLK] getNet]]
    } elseif {![regexp {^sg13g2_(s?df|dl)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set group [expr {max($group, [clock_group [$iterm getNet]])}]
        }
      }
    }
  }
  dict set ::net_groups $net $group
  return $group
}

# the clock net that a tree's buffers stem from
proc clock_root {net} {
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# new flops: scan flops that no chain of the main flow holds
set chain_file [open [env_or ECO_CHAINS $project_dir/build/$design_name/scan_chains.tsv]]
gets $chain_file
set chains {}
set old_flops {}
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position name group kind
  dict lappend chains $chain $name
  dict set old_flops $name $group
}
close $chain_file
set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $old_flops [plain [$inst getName]]]} {
    lappend new_flops $inst
  }
}

# clock
# Each new flop goes onto the nearest leaf of its own tree that has room
# under the fanout limit. Leaves are the buffer outputs that clock flops.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[lsearch [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] CLK] < 0} {
    continue
  }
  dict lappend leaves [clock_root $net] $net
}
# A leaf farther than a cluster's diameter gives way to a copy of the
# nearest full leaf's buffer, on the same parent net and so at the same
# latency, where that parent has room under the fanout limit.
set clock_moves {}
set group_of {}
set clock_buffers 0
foreach inst $new_flops {
  set iterm [$inst findITerm CLK]
  set root [clock_root [$iterm getNet]]
  set group [clock_group $root]
  if {$group < 0} {
    error "eco_clock_scan: [$inst getName] is on no group clock"
  }
  dict set group_of $inst $group
  set here [center $inst]
  set best NULL
  set nearest NULL
  foreach leaf [dict get $leaves $root] {
    set span [distance $here [center [[$leaf getFirstOutput] getInst]]]
    if {$nearest eq "NULL" || $span < $nearest_span} {
      set nearest $leaf
      set nearest_span $span
    }
    set size [expr {[input_loads $leaf] + ([$iterm getNet] eq $leaf ? 0 : 1)}]
    if {$size > $cts_cluster_size} {
      continue
    }
    if {$best eq "NULL" || $span < $best_span} {
      set best $leaf
      set best_span $span
    }
  }
  if {$nearest ne "NULL" && ($best eq "NULL" || $best_span > $cts_cluster_diameter)} {
    set driver [[$nearest getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    if {[input_loads $parent] < $cts_cluster_size} {
      set name eco_clock_leaf_$clock_buffers
      set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
      odb::dbIntProperty_create $buffer eco_cell 1
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      connect_pin [$buffer findITerm A] $parent
      [$buffer findITerm X] connect $net
      lassign $here x y
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      dict lappend leaves $root $net
      set best $net
      set best_span 0.0
      incr clock_buffers
    }
  }
  if {$best eq "NULL"} {
    error "eco_clock_scan: no leaf of [$root getName] has room for [$inst getName]"
  }
  if {$best ne [$iterm getNet]} {
    connect_pin $iterm $best
  }
  lappend clock_moves [list [plain [$inst getName]] [$best getName] $best_span]
}

# the new leaf buffers go to legal sites, and nothing else moves
if {$clock_buffers > 0} {
  set held [lock_placed]
  foreach inst [$block getInsts] {
    if {[string match eco_clock_leaf_*_buffer [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $held $inst] 0]
      dict unset held $inst
    }
  }
  detailed_placement
  set moved [unlock_placed $held]
  if {[llength $moved] > 0} {
    error "eco_clock_scan: [llength $moved] placed cells moved for the leaf buffers"
  }
}

# scan chains
# The flops of the main flow keep their order. A removed flop leaves its
# successor to the flop before it, and each new flop follows the nearest
# flop of its group on the chain that is shortest among those holding the
# group, so that no chain crosses into another group.
set kept_chains {}
dict for {chain names} $chains {
  set order {}
  foreach name $names {
    if {[dict exists $instances $name]} {
      lappend order [dict get $instances $name]
    }
  }
  dict set kept_chains $chain $order
}
foreach inst [$block getInsts] {
  set property [odb::dbIntProperty_find $inst scan_group]
  if {$property ne "NULL"} {
    dict set group_of $inst [$property getValue]
  }
}
proc chain_groups {order} {
  return [lsort -unique [lmap inst $order {dict get $::group_of $inst}]]
}

set inserted 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set group [dict get $group_of $inst]
  set best_chain -1
  dict for {chain order} $kept_chains {
    if {[lsearch -exact [chain_groups $order] $group] < 0} {
      continue
    }
    if {$best_chain < 0 || [llength $order] < [llength [dict get $kept_chains $best_chain]]} {
      set best_chain $chain
    }
  }
  if {$best_chain < 0} {
    error "eco_clock_scan: no chain holds group $group for [$inst getName]"
  }
  set order [dict get $kept_chains $best_chain]
  set here [center $inst]
  set best_index -1
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set other [lindex $order $index]
    if {[dict get $group_of $other] != $group || [string match *stage1* [$other getName]]} {
      continue
    }
    set span [distance $here [center $other]]
    if {$best_index < 0 || $span < $best_span} {
      set best_index $index
      set best_span $span
    }
  }
  dict set kept_chains $best_chain [linsert $order [expr {$best_index + 1}] $inst]
  odb::dbIntProperty_create $inst scan_group $group
  incr inserted
}

# scan output of a flop: its Q net, or the branch behind a divider
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[plain [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}
proc scan_output {inst} {
  set net [output_net $inst Q]
  foreach iterm [$net getITerms] {
    if {[string match divider_branch_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

# A scan input that still comes from its predecessor keeps its wiring, with
# the hold buffers of the main flow on it. Only links to new flops and past
# removed ones are made anew.
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set relinked 0
dict for {chain order} $kept_chains {
  set previous_net [$block findNet scan_in_$chain]
  if {$previous_net eq "NULL"} {
    error "eco_clock_scan: no scan input net scan_in_$chain"
  }
  set previous [$previous_net getFirstOutput]
  set previous [expr {$previous eq "NULL" ? "NULL" : [$previous getInst]}]
  foreach inst $order {
    set iterm [$inst findITerm SCD]
    if {[scan_source [$iterm getNet]] ne $previous} {
      connect_pin $iterm $previous_net
      incr relinked
    }
    set previous_net [scan_output $inst]
    set previous $inst
  }
}

# scan enable: the nearest leaf of the enable tree with room
set enable_leaves {}
foreach net [$block getNets] {
  if {[string match scan_enable_0_* [$net getName]]} {
    lappend enable_leaves $net
  }
}
set enable_span 0.0
foreach inst $new_flops {
  set iterm [$inst findITerm SCE]
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  set here [center $inst]
  set best NULL
  foreach net $enable_leaves {
    if {[input_loads $net] >= $scan_enable_fanout} {
      continue
    }
    set span [distance $here [center [[$net getFirstOutput] getInst]]]
    if {$best eq "NULL" || $span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq "NULL"} {
    error "eco_clock_scan: no scan enable leaf has room for [$inst getName]"
  }
  connect_pin $iterm $best
  set enable_span [expr {max($enable_span, $best_span)}]
}

# chain checks: every scan flop once, no group crossing, lengths within the balance
set seen {}
set lengths {}
dict for {chain order} $kept_chains {
  set groups [chain_groups $order]
  if {[llength $groups] != 1} {
    error "eco_clock_scan: chain $chain holds groups $groups"
  }
  foreach inst $order {
    if {[dict exists $seen $inst]} {
      error "eco_clock_scan: [$inst getName] stands twice on the chains"
    }
    dict set seen $inst 1
  }
  lappend lengths [llength $order]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $seen] != $scan_flops} {
  error "eco_clock_scan: [dict size $seen] of $scan_flops scan flops are on a chain"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set imbalance [expr {100.0 * ($longest - $shortest) / $shortest}]
if {$imbalance > $chain_balance} {
  error "eco_clock_scan: chains differ by [format %.2f $imbalance] %"
}

# chain table in the main flow's format
set chain_file [open $results_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tgroup\tkind"
dict for {chain order} $kept_chains {
  set position 0
  foreach inst $order {
    puts $chain_file "$chain\t$position\t[plain [$inst getName]]\t[dict get $group_of $inst]\tflop"
    incr position
  }
}
close $chain_file

global_connect
set released [release_changed_wires $snapshot]
set dropped_nets [drop_empty_nets]

set report [open $reports_dir/eco_clock_scan.rpt w]
puts $report "new flops: [llength $new_flops], new leaf buffers: $clock_buffers"
foreach move $clock_moves {
  puts $report [format "  %s on leaf %s, driver %.1f um away" {*}$move]
}
puts $report "flops stitched in: $inserted, scan inputs relinked: $relinked"
puts $report "chain lengths: $lengths"
puts $report [format "imbalance: %.2f %% (longest %d, shortest %d)" $imbalance $longest $shortest]
puts $report [format "farthest scan enable leaf: %.1f um" $enable_span]
puts $report "nets released for routing: $released, nets left without pins removed: $dropped_nets"
close $report
puts "eco_clock_scan: [llength $new_flops] new flops, chains $lengths, imbalance [format %.2f $imbalance] %"

save_stage 15_eco_clock_scan

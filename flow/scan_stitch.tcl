source [file join [file dirname [info script]] settings.tcl]

load_stage 6_place_global

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_cx [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_cy [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[string map {\\ {}} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The nets from output registers to their pads are kept from repair, and a
# scan input joins them all the same.
proc connect_pin {inst pin net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $net setDoNotTouch $kept
}

# scan flops by group
set group_of {}
foreach inst [$block getInsts] {
  set property [odb::dbIntProperty_find $inst scan_group]
  if {$property ne "NULL"} {
    dict set group_of $inst [$property getValue]
  }
}
set flop_count [dict size $group_of]

# chain ends at the ports
# Chain k shifts in from the rmiik_rxd[0] pad and out through the register
# that drives the rmiik_txd[0] pad, so no mux stands behind that register.
set chain_ends {}
set chain_inputs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_net [[[$block findInst u_pad_rmii${chain}_txd0.u_cell] findITerm c2p] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $group_of [$driver getInst]] || [[$driver getMTerm] getName] ne "Q"} {
    error "scan_stitch: rmii${chain}_txd\[0\] is not driven straight from a scan flop"
  }
  lappend chain_ends [$driver getInst]
  lappend chain_inputs [[[$block findInst u_pad_rmii${chain}_rxd0.u_cell] findITerm p2c] getNet]
}

# synchronizer first stages stay paired with their second stage
# A first stage then never drives another flop's scan input or ends a chain.
set partner {}
dict for {inst group} $group_of {
  if {![string match *stage1* [$inst getName]]} {
    continue
  }
  foreach iterm [[output_net $inst Q] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $group_of $load]} {
      dict set partner $inst $load
      break
    }
  }
  if {![dict exists $partner $inst]} {
    error "scan_stitch: synchronizer stage [$inst getName] has no second stage"
  }
}

# units to order: single flops, or synchronizer pairs led by their first stage
set units {{} {} {} {}}
set group_size {0 0 0 0}
set seconds [dict values $partner]
dict for {inst group} $group_of {
  lset group_size $group [expr {[lindex $group_size $group] + 1}]
  if {[lsearch -exact $chain_ends $inst] >= 0 || [lsearch -exact $seconds $inst] >= 0} {
    continue
  }
  set members [list $inst]
  if {[dict exists $partner $inst]} {
    lappend members [dict get $partner $inst]
  }
  lset units $group [linsert [lindex $units $group] end [list [center $inst] $members]]
}

# chain lengths
# Each group is shared among the chains that end in it, so that no chain
# leaves its group. Only where that leaves the chains more than the balance
# limit apart do all chains take equal lengths and cross groups.
# Shift pulses g0, g1, g2 and g3 in turn, 10 ns apart. Where a chain passes
# from a flop of an earlier group into one of a later group, the later flop
# takes the bit that the earlier one has just shifted in, and a bit is lost,
# which no lockup latch cures at this stagger. Every crossing must therefore
# go from a later group into an earlier one, so a chain runs from its highest
# group down to the group of its port register. Groups are shared out from
# g0 upwards, since a group can fill only chains that end in it or in an
# earlier group: first the chains of its own ports, farthest from the core
# centre first, then the short chains of earlier groups, nearest first.
set end_group [lmap end $chain_ends {dict get $group_of $end}]
set pieces {}
set length {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set group [lindex $end_group $chain]
  set sharing [lsearch -all -exact $end_group $group]
  set rank [lsearch -exact $sharing $chain]
  set size [lindex $group_size $group]
  lappend length [expr {$size / [llength $sharing] + ($rank < $size % [llength $sharing])}]
  lappend pieces {}
}
set unended 0
for {set group 0} {$group < 4} {incr group} {
  if {[lindex $group_size $group] > 0 && [lsearch -exact $end_group $group] < 0} {
    incr unended
  }
}
if {$unended > 0 || [tcl::mathfunc::max {*}$length] > (1.0 + $chain_balance / 100.0) * [tcl::mathfunc::min {*}$length]} {
  set length {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  }
}
set left $group_size
foreach group [lsort -unique $end_group] {
  lset left $group [expr {[lindex $left $group] - [llength [lsearch -all -exact $end_group $group]]}]
}
proc filled {chain} {
  set count 1
  foreach piece [lindex $::pieces $chain] {
    incr count [lindex $piece 1]
  }
  return $count
}
for {set group 0} {$group < 4} {incr group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach unit [lindex $units $group] {
    set sum_x [expr {$sum_x + [lindex $unit 0 0]}]
    set sum_y [expr {$sum_y + [lindex $unit 0 1]}]
  }
  set count [expr {max(1, [llength [lindex $units $group]])}]
  set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set own {}
  set earlier {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [center [lindex $chain_ends $chain]]
    if {[lindex $end_group $chain] == $group} {
      lappend own [list $chain [distance $end [list $core_cx $core_cy]]]
    } elseif {[lindex $end_group $chain] < $group} {
      lappend earlier [list $chain [distance $centroid $end]]
    }
  }
  set order [concat [lsort -real -decreasing -index 1 $own] [lsort -real -index 1 $earlier]]
  foreach item $order {
    set chain [lindex $item 0]
    set take [expr {min([lindex $length $chain] - [filled $chain], [lindex $left $group])}]
    if {$take > 0} {
      lset pieces $chain [linsert [lindex $pieces $chain] end [list $group $take]]
      lset left $group [expr {[lindex $left $group] - $take}]
    }
  }
  if {[lindex $left $group] > 0} {
    error "scan_stitch: [lindex $left $group] flops of group $group fit no chain that ends in group $group or earlier"
  }
}

# pieces from the highest group down to the port register's
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lset pieces $chain [lsort -integer -decreasing -index 0 [lindex $pieces $chain]]
}

# share each group among its pieces by location
# Pieces are sorted along the axis on which their chain ends lie furthest
# apart, and the group's flops are cut in that order.
set members_of {}
for {set group 0} {$group < 4} {incr group} {
  set targets {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index 0
    foreach piece [lindex $pieces $chain] {
      if {[lindex $piece 0] == $group && [lindex $piece 1] > 0} {
        lappend targets [list $chain $index [lindex $piece 1] [center [lindex $chain_ends $chain]]]
      }
      incr index
    }
  }
  if {[llength $targets] == 0} {
    continue
  }
  set xs [lmap target $targets {lindex $target 3 0}]
  set ys [lmap target $targets {lindex $target 3 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted_units [lsort -real -index [list 0 $axis] [lindex $units $group]]
  set position 0
  foreach target [lsort -real -index [list 3 $axis] $targets] {
    lassign $target chain index count
    set taken {}
    set flops 0
    while {$flops < $count && $position < [llength $sorted_units]} {
      set unit [lindex $sorted_units $position]
      lappend taken $unit
      incr flops [llength [lindex $unit 1]]
      incr position
    }
    dict set members_of $chain,$index $taken
  }
  if {$position < [llength $sorted_units]} {
    set rest [lrange $sorted_units $position end]
    dict set members_of $chain,$index [concat [dict get $members_of $chain,$index] $rest]
  }
}

# order a piece as a serpentine over strips
# Strips run along the longer side of the piece, as wide as the mean spacing
# of its flops allows, and the walk starts from the strip end nearest to
# where the chain comes from.
proc serpentine {units start} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0 0}]
  set ys [lmap unit $units {lindex $unit 0 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1.0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min + 1.0}]
  set along [expr {$width >= $height ? 0 : 1}]
  set across [expr {1 - $along}]
  set strip [expr {max($::row_height, sqrt(2.0 * $width * $height / [llength $units]))}]
  set low [expr {$across == 1 ? $y_min : $x_min}]
  set span [expr {$across == 1 ? $height : $width}]
  set strips [expr {int(ceil($span / $strip))}]
  set reverse_strips [expr {abs([lindex $start $across] - $low) > abs([lindex $start $across] - $low - $span)}]
  set first_low [expr {[lindex $start $along] < ($along == 0 ? $x_min + $width / 2 : $y_min + $height / 2)}]
  set bins [lrepeat $strips {}]
  foreach unit $units {
    set bin [expr {min($strips - 1, int(([lindex $unit 0 $across] - $low) / $strip))}]
    lset bins $bin [linsert [lindex $bins $bin] end $unit]
  }
  if {$reverse_strips} {
    set bins [lreverse $bins]
  }
  set ordered {}
  set rising $first_low
  foreach bin $bins {
    if {$rising} {
      lappend ordered {*}[lsort -real -increasing -index [list 0 $along] $bin]
    } else {
      lappend ordered {*}[lsort -real -decreasing -index [list 0 $along] $bin]
    }
    set rising [expr {!$rising}]
  }
  return $ordered
}

# flop order of every chain
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad_net [lindex $chain_inputs $chain]
  set here [center [[$pad_net getFirstOutput] getInst]]
  set order {}
  set index 0
  foreach piece [lindex $pieces $chain] {
    if {![dict exists $members_of $chain,$index]} {
      incr index
      continue
    }
    set piece_units [serpentine [dict get $members_of $chain,$index] $here]
    foreach unit $piece_units {
      lappend order {*}[lindex $unit 1]
    }
    if {[llength $order] > 0} {
      set here [center [lindex $order end]]
    }
    incr index
  }
  lappend order [lindex $chain_ends $chain]
  lappend chains $order
}

# order check
# A chain that steps into a later group, ends elsewhere than at its port
# register, or misses or repeats a flop stops the flow here.
set seen {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  if {[lindex $order end] ne [lindex $chain_ends $chain]} {
    error "scan_stitch: chain $chain does not end at the register behind rmii${chain}_txd\[0\]"
  }
  set previous_group 4
  foreach inst $order {
    set group [dict get $group_of $inst]
    if {$group > $previous_group} {
      error "scan_stitch: chain $chain passes from group $previous_group into the later group $group at [$inst getName]"
    }
    if {[dict exists $seen $inst]} {
      error "scan_stitch: [$inst getName] stands in chains [dict get $seen $inst] and $chain"
    }
    dict set seen $inst $chain
    set previous_group $group
  }
}
if {[dict size $seen] != $flop_count} {
  error "scan_stitch: [dict size $seen] of $flop_count scan flops are on a chain"
}

# scan enable
# Every scan enable pin is driven by the test clock controller's register
# (scan_enable), through the balanced tree built after the stitch.
set scan_enable NULL
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match *scan_enable* [$net getName]] \
      && [string match *u_test_clock* [[$driver getInst] getName]] \
      && [regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} {
    set scan_enable $net
  }
}
if {$scan_enable eq "NULL"} {
  error "scan_stitch: no scan_enable register in the test clock controller"
}

# stitch
# Each crossing into an earlier group passes a lockup latch, open while the
# clock of the later group is low. It holds the bit through that group's
# pulse, so a capture pulse that reaches both groups together, however
# skewed, also takes the old bit.
set lockups 0
set branch_buffers 0
set tie_master [$db findMaster $tie_high_master]
set lockup_master_cell [$db findMaster $lockup_master]
set chain_file [open $results_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tgroup\tkind"
set scan_in_master [$db findMaster $scan_in_gate]
set test_mode [[[$block findInst u_pad_test_mode.u_cell] findITerm p2c] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {

  # scan input on a branch of its own
  # The branch is gated with test_mode, so the functional mode, which holds
  # test_mode low, sees no path from the receive pad to the first flop's
  # scan input. The gate stands at the core edge beside the pad, so the pad
  # net stays short and hold repair for shift pads the branch behind the
  # gate for the latency of the group tree without costing the receive input
  # its setup.
  set name scan_in_$chain
  set gate [odb::dbInst_create $block $scan_in_master ${name}_gate]
  set previous_net [odb::dbNet_create $block $name]
  connect_pin $gate A [lindex $chain_inputs $chain]
  connect_pin $gate B $test_mode
  [$gate findITerm X] connect $previous_net
  lassign [center [[[lindex $chain_inputs $chain] getFirstOutput] getInst]] x y
  set x [expr {min(max($x, [$core xMin] / $dbu + $row_height), [$core xMax] / $dbu - $row_height)}]
  set y [expr {min(max($y, [$core yMin] / $dbu + $row_height), [$core yMax] / $dbu - $row_height)}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  set previous NULL
  set position 0
  foreach inst [lindex $chains $chain] {
    set group [dict get $group_of $inst]
    if {$previous ne "NULL" && [dict get $group_of $previous] != $group} {
      set name scan_lockup_${chain}_$lockups
      set latch [odb::dbInst_create $block $lockup_master_cell $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set high_net [odb::dbNet_create $block ${name}_high]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $high_net
      [$latch findITerm RESET_B] connect $high_net
      connect_pin $latch D $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [center $inst] x y
      foreach cell [list $latch $tie] {
        $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $cell setPlacementStatus PLACED
      }
      puts $chain_file "$chain\t$position\t$name\t[dict get $group_of $previous]\tlockup"
      set previous_net $latch_net
      incr lockups
    }
    connect_pin $inst SCD $previous_net
    [$inst findITerm SCE] connect $scan_enable
    puts $chain_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$group\tflop"
    set previous_net [output_net $inst Q]
    set previous $inst

    # data branch of a divider
    # A divider's output also drives its clock buffer, so repair takes the
    # net for a clock and leaves its fanout alone. Its logic loads and the
    # next scan input hang on a buffer of their own, or the net can pass the
    # library's fanout limit.
    if {[lsearch -glob [lmap iterm [$previous_net getITerms] {[$iterm getInst] getName}] *.u_refclk_buffer.u_cell] >= 0} {
      set name divider_branch_${chain}_$position
      set buffer [odb::dbInst_create $block [$db findMaster $divider_branch_buffer] ${name}_buffer]
      set branch_net [odb::dbNet_create $block $name]
      set kept [$previous_net isDoNotTouch]
      $previous_net setDoNotTouch 0
      foreach iterm [$previous_net getITerms] {
        if {[$iterm isInputSignal] && ![string match *.u_refclk_buffer.u_cell [[$iterm getInst] getName]]} {
          $iterm disconnect
          $iterm connect $branch_net
        }
      }
      [$buffer findITerm A] connect $previous_net
      $previous_net setDoNotTouch $kept
      [$buffer findITerm X] connect $branch_net
      lassign [center $inst] x y
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      set previous_net $branch_net
      incr branch_buffers
    }
    incr position
  }
}
close $chain_file

# scan enable tree
# Pins are split at the median of the longer side until each group holds at
# most 8, the library's fanout limit, and a buffer at the group's centre
# drives it. Levels are built upwards until 8 or fewer remain for the
# register, so every pin sees about the same number of stages. The tree is
# kept from later repairs, which otherwise rebuilt it 19 stages deep.
proc split_groups {items} {
  if {[llength $items] <= $::scan_enable_fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1]] [split_groups [lrange $sorted $half end]]]
}
set items {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend items [list $iterm {*}[center [$iterm getInst]]]
  }
}
set scan_enable_pins [llength $items]
set level 0
set tree_buffers 0
set tree_cells {}
while {[llength $items] > $scan_enable_fanout} {
  set master [$db findMaster [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_tree_buffer}]]
  set next {}
  set index 0
  foreach group [split_groups $items] {
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    lappend tree_cells $buffer $net
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr tree_buffers
  }
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 0] connect $scan_enable
}
foreach object [linsert $tree_cells end $scan_enable] {
  $object setDoNotTouch 1
}

# chain report
set lengths [lmap order $chains {llength $order}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set imbalance [expr {100.0 * ($longest - $shortest) / $longest}]
set report [open $reports_dir/scan_stitch.rpt w]
puts $report "flops by group: $group_size"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $report [format "chain %d: %d flops, pieces (group count) %s, from rmii%d_rxd\[0\] to %s" \
    $chain [lindex $lengths $chain] [lindex $pieces $chain] $chain \
    [string map {\\ {}} [[lindex $chain_ends $chain] getName]]]
}
puts $report [format "lockup latches: %d" $lockups]
puts $report [format "divider branch buffers: %d" $branch_buffers]
puts $report [format "imbalance: %.2f %% (longest %d, shortest %d)" $imbalance $longest $shortest]
puts $report "scan enable: [$scan_enable getName], $scan_enable_pins pins, $tree_buffers buffers on $level levels"
close $report
puts "scan_stitch: lengths $lengths, $lockups lockup latches, imbalance [format %.2f $imbalance] %"
if {$imbalance > $chain_balance} {
  error "scan_stitch: chains differ by [format %.2f $imbalance] %"
}

# the new buffers, gates and latches join the supply nets
global_connect

save_stage 7_scan_stitch

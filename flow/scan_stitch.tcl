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
# Each chain is first filled from the group of its own port, farthest from
# the core centre first, and what a group has left over (all of the hub
# group, which has no port) tops up the chains that are short, nearest first.
set pieces {}
set length {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  lappend pieces {}
}
set left $group_size
for {set group 0} {$group < 4} {incr group} {
  set own {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [lindex $chain_ends $chain]
    if {[dict get $group_of $end] == $group} {
      lappend own [list $chain [distance [center $end] [list $core_cx $core_cy]]]
      lset left $group [expr {[lindex $left $group] - 1}]
    }
  }
  foreach item [lsort -real -decreasing -index 1 $own] {
    set chain [lindex $item 0]
    set take [expr {min([lindex $length $chain] - 1, [lindex $left $group])}]
    lset pieces $chain [list [list $group $take]]
    lset left $group [expr {[lindex $left $group] - $take}]
  }
}
set offers {}
for {set group 0} {$group < 4} {incr group} {
  if {[lindex $left $group] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach unit [lindex $units $group] {
    set sum_x [expr {$sum_x + [lindex $unit 0 0]}]
    set sum_y [expr {$sum_y + [lindex $unit 0 1]}]
  }
  set count [llength [lindex $units $group]]
  set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend offers [list $group $chain [distance $centroid [center [lindex $chain_ends $chain]]]]
  }
}
foreach offer [lsort -real -index 2 $offers] {
  lassign $offer group chain
  set filled 1
  foreach piece [lindex $pieces $chain] {
    incr filled [lindex $piece 1]
  }
  set take [expr {min([lindex $length $chain] - $filled, [lindex $left $group])}]
  if {$take > 0} {
    lset pieces $chain [linsert [lindex $pieces $chain] 0 [list $group $take]]
    lset left $group [expr {[lindex $left $group] - $take}]
  }
}
if {[lsort -unique $left] ne {0}} {
  error "scan_stitch: flops left over after filling the chains: $left"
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
# A chain that changes group passes a lockup latch, open while the clock of
# the group before it is low, so the next group takes the old bit however
# the two trees are skewed.
set lockups 0
set tie_master [$db findMaster $tie_high_master]
set lockup_master_cell [$db findMaster $lockup_master]
set chain_file [open $results_dir/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance\tgroup\tkind"
set scan_in_master [$db findMaster $scan_in_buffer]
for {set chain 0} {$chain < $chain_count} {incr chain} {

  # scan input on a branch of its own
  # Hold repair for shift can then pad the way to the first flop without
  # slowing the receive register on the same pad.
  set name scan_in_$chain
  set buffer [odb::dbInst_create $block $scan_in_master ${name}_buffer]
  set previous_net [odb::dbNet_create $block $name]
  connect_pin $buffer A [lindex $chain_inputs $chain]
  [$buffer findITerm X] connect $previous_net
  lassign [center [lindex $chains $chain 0]] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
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
puts $report [format "imbalance: %.2f %% (longest %d, shortest %d)" $imbalance $longest $shortest]
puts $report "scan enable: [$scan_enable getName], $scan_enable_pins pins, $tree_buffers buffers on $level levels"
close $report
puts "scan_stitch: lengths $lengths, $lockups lockup latches, imbalance [format %.2f $imbalance] %"
if {$imbalance > 5.0} {
  error "scan_stitch: chains differ by [format %.2f $imbalance] %"
}

save_stage 7_scan_stitch

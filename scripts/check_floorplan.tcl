source [file join [file dirname [info script]] .. flow settings.tcl]

read_libraries
read_def $::env(PLACED_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
result [expr {[$die dx] == [$die dy]}] [format "die %.1f x %.1f um is square" [microns [$die dx]] [microns [$die dy]]]
result [expr {abs([microns [$die dx]] - $die_side) < 0.001 && abs([microns [$die dy]] - $die_side) < 0.001}] \
  [format "die %.1f um as frozen" $die_side]
result [expr {abs([microns [$core dx]] - $core_width) < 0.001 && abs([microns [$core dy]] - $core_height) < 0.001}] \
  [format "core %.2f x %.2f um as frozen" $core_width $core_height]

# starting utilization
# it is taken on the netlist that enters global placement, after the scan swap,
# whose cells are read from that stage's DEF
set utilization_target 53.0
set utilization_tolerance 1.0
set cell_area 0.0
set entry [open $::env(ENTRY_DEF)]
set in_components 0
while {[gets $entry line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      result 0 "entering netlist: no view of $name"
      continue
    }
    if {[$master isPad] || [$master getType] eq "COVER"} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $entry
set utilization [expr {100.0 * $cell_area / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "starting utilization %.2f%% (cells and macros %.0f um2, core %.0f um2), target %.0f%% +- %.1f" \
    $utilization $cell_area $core_area $utilization_target $utilization_tolerance]
result [expr {abs($target_utilization * 100.0 - $utilization_target) < 0.01}] \
  "flow target utilization $target_utilization"

# macros
set macro_channel_least 40.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 9}] "[llength $macros] macros placed, 9 expected"
result [expr {$macro_channel >= $macro_channel_least}] "flow macro channel $macro_channel um"

set grid [[$db getTech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  result [expr {$orientation in {R0 MX}}] "$name orientation $orientation"
  result [expr {[$inst isFixed]}] "$name is fixed"
  result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name lies on the manufacturing grid"
  result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name lies inside the core"

  # a macro is flush with a core edge or keeps a full channel from it
  foreach {edge gap} [list \
      west [microns [expr {[$box xMin] - [$core xMin]}]] east [microns [expr {[$core xMax] - [$box xMax]}]] \
      south [microns [expr {[$box yMin] - [$core yMin]}]] north [microns [expr {[$core yMax] - [$box yMax]}]]] {
    if {$gap > 0.0 && $gap < $macro_channel_least} {
      result 0 [format "%s is %.2f um from the %s core edge" $name $gap $edge]
    }
  }
}

foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    set apart_x [microns [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set apart_y [microns [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    set pair "[$first getName] and [$second getName]"
    if {$apart_x < 0 && $apart_y < 0} {
      result 0 "$pair overlap"
    } elseif {$apart_x < 0 && $apart_y < $macro_channel_least} {
      result 0 [format "%s have a %.2f um channel" $pair $apart_y]
    } elseif {$apart_y < 0 && $apart_x < $macro_channel_least} {
      result 0 [format "%s have a %.2f um channel" $pair $apart_x]
    }
  }
}

# pad order
# each side is listed from the corner named first, as the pins are assigned
set port_pads {rxd0 rxd1 crs_dv rx_er txd0 txd1 tx_en}
proc port_pads {port} {
  return [lmap pin $::port_pads { string cat rmii$port _ $pin }]
}
set sides [dict create \
  south [list clk rst_n test_mode scan_en iovdd_s vdd_s spi_sclk spi_cs_n spi_mosi spi_miso vss_s iovss_s irq pps] \
  west [concat iovdd_w [port_pads 1] vdd_w [port_pads 0] rmii_refclk_w [port_pads 2] vss_w iovss_w] \
  east [concat iovdd_e [port_pads 3] vdd_e [port_pads 7] rmii_refclk_e [port_pads 4] vss_e iovss_e] \
  north [concat iovdd_n vdd_n0 [port_pads 5] rmii_refclk_n5 vss_n0 mdc mdio vdd_n1 rmii_refclk_n6 [port_pads 6] vss_n1 iovss_n]]

set found [dict create south {} west {} east {} north {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] || ![regexp {^u_pad_(\w+?)(\.u_cell)?$} [$inst getName] -> pad]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [expr {$y - [$die yMin]}] south $x \
    [expr {$x - [$die xMin]}] west $y \
    [expr {[$die xMax] - $x}] east $y \
    [expr {[$die yMax] - $y}] north $x]
  lassign [lsort -integer -stride 3 -index 0 $distances] distance side position
  dict lappend found $side [list $position $pad]
}
dict for {side expected} $sides {
  set placed [lmap item [lsort -integer -index 0 [dict get $found $side]] { lindex $item 1 }]
  result [expr {$placed eq $expected}] "$side pads in order ([llength $placed] of [llength $expected])"
  if {$placed ne $expected} {
    puts "  expected: $expected"
    puts "  placed:   $placed"
  }
}

# supplies
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
result [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] supply pins unconnected [lrange $open_supplies 0 4]"

# routing layers
foreach {name value} [list signal $signal_layers clock $clock_layers] {
  set ok [regexp {^Metal([1-5])-Metal([1-5])$} $value -> lowest highest]
  result [expr {$ok && $highest == 5}] "flow $name layers $value within Metal1 to Metal5, up to Metal5"
}

# scan chains
# chain k enters at the pad of rmiik_rxd[0] and leaves from the register that
# drives the pad of rmiik_txd[0]. Lockup latches may join groups on the way
proc pad_net {name pin} {
  foreach candidate [list u_pad_$name.u_cell u_pad_$name] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  return NULL
}

# buffers, delay cells and pairs of inverters that repair puts on a scan path
# are looked through
proc passes {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return {A X 0}
  }
  if {[string match sg13g2_inv_* $master]} {
    return {A Y 1}
  }
  return {}
}

proc scan_sinks {net {inverted 0}} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set through [passes $inst]
    if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && $master eq $::lockup_master)} {
      if {!$inverted} {
        lappend sinks $inst
      }
    } elseif {[llength $through] == 3 && $pin eq [lindex $through 0]} {
      set flip [expr {$inverted ^ [lindex $through 2]}]
      lappend sinks {*}[scan_sinks [[$inst findITerm [lindex $through 1]] getNet] $flip]
    }
  }
  return $sinks
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# scan inputs
# the scan input passes a gate that test_mode opens, so the functional mode
# sees no path from the receive pad to the first scan flop
proc source_net {net} {
  set inverted 0
  set origin $net
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set through [passes [$driver getInst]]
    if {[llength $through] != 3} {
      break
    }
    set net [[[$driver getInst] findITerm [lindex $through 0]] getNet]
    set inverted [expr {$inverted ^ [lindex $through 2]}]
    if {!$inverted} {
      set origin $net
    }
  }
  return $origin
}

set test_mode_net [pad_net test_mode p2c]
set gated_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_in_gate} {
    continue
  }
  set sources [lmap pin {A B} {source_net [[$inst findITerm $pin] getNet]}]
  set position [lsearch -exact $sources $test_mode_net]
  if {$test_mode_net ne "NULL" && $position >= 0} {
    dict set gated_inputs [lindex $sources [expr {1 - $position}]] [[$inst findITerm X] getNet]
  }
}

# shift groups
# a flop belongs to the group whose gate in the test clock controller its
# clock comes from. Groups pulse in turn, so a chain may only step from a
# later group into an earlier one, and only through a lockup latch on the
# clock of the group that it leaves
set net_groups {}
foreach inst [$block getInsts] {
  if {[string match *u_test_clock* [$inst getName]] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] \
      && [regexp {u_gate(\d)} [$inst getName] -> group]} {
    dict set net_groups [[$inst findITerm GCLK] getNet] $group
  }
}
result [expr {[lsort [dict values $net_groups]] eq {0 1 2 3}}] "group clock gates [lsort [dict values $net_groups]] found"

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

set lengths {}
set end_groups {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length 0
  set last NULL
  set visited {}
  set scan_input NULL
  set pad_output [pad_net rmii${chain}_rxd0 p2c]
  if {[dict exists $gated_inputs $pad_output]} {
    set scan_input [dict get $gated_inputs $pad_output]
  }
  result [expr {$scan_input ne "NULL"}] "chain $chain: rmii${chain}_rxd\[0\] enters through a $scan_in_gate opened by test_mode"
  set sinks [scan_sinks $scan_input]
  set previous_group -1
  set latch_group -1
  set crossings 0
  set bad_crossings {}
  while {[llength $sinks] == 1} {
    set inst [lindex $sinks 0]
    if {[dict exists $visited $inst]} {
      break
    }
    dict set visited $inst 1
    if {[[$inst getMaster] getName] eq $lockup_master} {
      set latch_group [clock_group [[$inst findITerm GATE_N] getNet]]
    } else {
      set group [clock_group [[$inst findITerm CLK] getNet]]
      if {$group < 0} {
        lappend bad_crossings "[$inst getName] has no group clock"
      } elseif {$previous_group >= 0 && $group != $previous_group} {
        incr crossings
        if {$group > $previous_group} {
          lappend bad_crossings "[$inst getName] steps from group $previous_group into the later group $group"
        } elseif {$latch_group != $previous_group} {
          lappend bad_crossings "[$inst getName] follows group $previous_group without a lockup latch on that group's clock"
        }
      }
      set previous_group $group
      set latch_group -1
      incr length
      set last $inst
    }
    set sinks [scan_sinks [[$inst findITerm Q] getNet]]
  }
  result [expr {[llength $bad_crossings] == 0}] "chain $chain: $crossings group crossings, each into an earlier group through a lockup latch"
  foreach problem [lrange $bad_crossings 0 4] {
    puts "  $problem"
  }
  set ends_at_pad [expr {$last ne "NULL" && [[$last findITerm Q] getNet] eq [source_net [pad_net rmii${chain}_txd0 c2p]]}]
  result [expr {[llength $sinks] == 0 && $ends_at_pad}] "chain $chain: $length flops from rmii${chain}_rxd\[0\] to the rmii${chain}_txd\[0\] register"
  lappend lengths $length
  lappend end_groups [expr {$last eq "NULL" ? -1 : [clock_group [[$last findITerm CLK] getNet]]}]
  incr stitched $length
}
result [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on the chains"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "chains of $shortest to $longest flops, within 5%"

# group balance
# every group holds a quarter of the scan flops within 5%, and two chains end
# in each, so that each pulse of shift draws a quarter of the current
set group_flops {0 0 0 0}
set ungrouped 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set group [clock_group [[$inst findITerm CLK] getNet]]
    if {$group < 0} {
      incr ungrouped
    } else {
      lset group_flops $group [expr {[lindex $group_flops $group] + 1}]
    }
  }
}
result [expr {$ungrouped == 0}] "$ungrouped scan flops on no group clock"
set quarter [expr {$scan_flops / 4.0}]
for {set group 0} {$group < 4} {incr group} {
  set count [lindex $group_flops $group]
  set ends [llength [lsearch -all -exact $end_groups $group]]
  result [expr {abs($count - $quarter) <= 0.05 * $quarter}] \
    [format "group %d: %d scan flops, %+.2f%% from a quarter" $group $count [expr {100.0 * ($count - $quarter) / $quarter}]]
  result [expr {$ends == 2}] "group $group: $ends chains end in it, chains [lsearch -all -exact $end_groups $group]"
}

# transmit fences
# each fenced port's transmit logic lies in its fence beside its own pads, in
# the core rows along that side
set rows_at {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows_at $y [list $x [$row getSpacing] [$row getSiteCount]]
}
set movable 0
set sited 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  incr movable
  lassign [$inst getLocation] x y
  foreach row [expr {[dict exists $rows_at $y] ? [dict get $rows_at $y] : {}}] {
    lassign $row first step count
    if {$x >= $first && $x < $first + $step * $count && ($x - $first) % $step == 0} {
      incr sited
      break
    }
  }
}

# A global placement is not yet legal and leaves some cells up to 41 um
# outside a fence's inner corners (three inverters of port 2 in release 1.5),
# where legalization moves them in. There a cell counts as inside when its
# centre lies within the allowance of a box. A placement with most cells on
# row sites has been legalized, and each fenced cell must lie wholly inside
# its fence.
set legal [expr {$movable > 0 && 2 * $sited > $movable}]
set fence_tolerance [expr {$legal ? 0.0 : 50.0}]
puts [format "placement %s: %d of %d movable cells on row sites, fence allowance %.0f um" \
  [expr {$legal ? "legal" : "global"}] $sited $movable $fence_tolerance]

proc inside_fence {inst boxes} {
  set cell [$inst getBBox]
  if {$::legal} {
    set covered 0
    foreach box $boxes {
      set width [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
      set height [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set covered [expr {$covered + wide($width) * $height}]
      }
    }
    return [expr {$covered == wide([$cell dx]) * [$cell dy]}]
  }
  set tolerance [expr {round($::fence_tolerance * $::dbu)}]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach box $boxes {
    if {$x >= [$box xMin] - $tolerance && $x <= [$box xMax] + $tolerance
        && $y >= [$box yMin] - $tolerance && $y <= [$box yMax] + $tolerance} {
      return 1
    }
  }
  return 0
}

foreach port $tx_fence_ports {
  set region [$block findRegion tx_port$port]
  set group [$block findGroup tx_port$port]
  if {$region eq "NULL" || $group eq "NULL"} {
    result 0 "port $port: no transmit fence"
    continue
  }
  set boxes [$region getBoundaries]
  set side [pad_side [$block findInst u_pad_rmii${port}_txd0.u_cell]]
  set edge_ok 1
  foreach box $boxes {
    switch $side {
      west {set edge_ok [expr {$edge_ok && [$box xMin] == [$core xMin]}]}
      east {set edge_ok [expr {$edge_ok && [$box xMax] == [$core xMax]}]}
      default {set edge_ok 0}
    }
  }
  set members [$group getInsts]
  set outside {}
  foreach inst $members {
    if {![inside_fence $inst $boxes]} {
      lappend outside [$inst getName]
    }
  }
  result [expr {$edge_ok && [llength $boxes] > 0}] "port $port: transmit fence of [llength $boxes] boxes on the $side core edge"
  result [expr {[llength $members] > 0 && [llength $outside] == 0}] \
    "port $port: [llength $members] cells in its transmit fence, [llength $outside] outside it"
  foreach name [lrange $outside 0 4] {
    puts "  $name"
  }
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]

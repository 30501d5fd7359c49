source [file join [file dirname [info script]] settings.tcl]

load_stage 3_macros

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# group clock gates of the test clock controller
# Each drives one group clock (group_clk[g]), and a flop belongs to the group
# whose gate its clock comes from.
set group_gates {}
foreach inst [$block getInsts] {
  if {[string match *u_test_clock* [$inst getName]] && [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm GCLK] getNet]
    if {![regexp {group_clk\\?\[(\d)\\?\]} [$clock_net getName] -> group]} {
      regexp {(\d)\D*$} [$inst getName] -> group
    }
    dict set group_gates $inst $group
  }
}
if {[lsort [dict values $group_gates]] ne {0 1 2 3}} {
  error "scan_swap: group clock gates not found: [dict size $group_gates] gates, groups [dict values $group_gates]"
}

# group of a clock net, traced back through buffers, muxes and clock gates
# A mux passes every input, so the SPI clock mux leads to its group clock in
# test mode. Nets that reach no group gate (the controller's own) give -1.
set net_groups {}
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
    if {[dict exists $::group_gates $inst]} {
      set group [dict get $::group_gates $inst]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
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

# swap every flop of a group for its scan twin
# The master of an instance can only be changed to one with the same pins, so
# each flop is rebuilt under its own name on the same nets.
set swapped {0 0 0 0}
set kept {}
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set group [clock_group [[$inst findITerm CLK] getNet]]
  if {$group < 0} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbIntProperty_create $scan_flop scan_group $group
  lset swapped $group [expr {[lindex $swapped $group] + 1}]
}

# utilization entering global placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master getType] eq "COVER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set report [open $reports_dir/scan_swap.rpt w]
puts $report [format "scan flops by group: %s" $swapped]
puts $report [format "flops left without scan: %d" [llength $kept]]
foreach name $kept {
  puts $report "  $name"
}
puts $report [format "cell area %.0f um2, macro area %.0f um2, core area %.0f um2" $cell_area $macro_area $core_area]
puts $report [format "utilization %.2f %%" $utilization]
close $report
puts "scan_swap: scan flops by group $swapped, [llength $kept] kept, utilization [format %.2f $utilization] %"

save_stage 4_scan_swap

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner slow_1p08V_125C
set supply_volts 1.08
set load_factor 1.25
set drop_limit_pct 2.0
set annotated_least_pct 95.0
set supply_pads {VDD u_pad_vdd_* VSS u_pad_vss_*}
set work_dir [file normalize [env_or WORK_DIR $results_dir/own_checks/shift_ir]]
file mkdir $work_dir
set failures {}

proc miss {text} {
  lappend ::failures $text
}

# design at the slow corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [sram_view $master lef]
}
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_def $::env(DEF)
if {![file readable $::env(SPEF)]} {
  error "shift_ir: no parasitics at $::env(SPEF)"
}
read_spef $::env(SPEF)
set clock_tree_built 1
source $project_dir/constraints/${design_name}_shift.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# shift activity
# The pads' own current is left out, since their switching is drawn from the
# I/O supply.
if {![file readable $::env(SAIF)]} {
  error "shift_ir: no activity at $::env(SAIF)"
}
read_saif -scope scan_shift_tb/dut $::env(SAIF)
tee -variable annotation -quiet {report_activity_annotation}
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "shift_ir: cannot read the activity annotation report"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$annotated_pct < $annotated_least_pct} {
  error [format "shift_ir: the activity covers %.1f%% of the pins, %.0f%% needed" $annotated_pct $annotated_least_pct]
}
set block [ord::get_db_block]
set pads {}
set pad_pins {}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    lappend pads $inst
    lappend pad_pins {*}[get_pins -quiet [$inst getName]/*]
  }
}
set_power_activity -pins $pad_pins -activity 0 -duty 0
report_power > $work_dir/power.rpt
set shift_power [lindex [sta::design_power [lindex [get_scenes *] 0]] 3]

# feed points
# A supply pad feeds the core grid where the grid's wires reach into it. The
# pad ring's own rail is not in the layout, so the second set, every wire that
# reaches into any pad, treats that rail as ideal. Its drop is a lower bound
# of the first and is held to the limit as well.
set dbu [$block getDbUnitsPerMicron]
proc feed_points {net pattern} {
  set points {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      foreach pad $::pads {
        if {![string match $pattern [$pad getName]]} {
          continue
        }
        set pad_box [$pad getBBox]
        set x_low [expr {max([$box xMin], [$pad_box xMin])}]
        set x_high [expr {min([$box xMax], [$pad_box xMax])}]
        set y_low [expr {max([$box yMin], [$pad_box yMin])}]
        set y_high [expr {min([$box yMax], [$pad_box yMax])}]
        if {$x_high > $x_low && $y_high > $y_low} {
          lappend points [list [$pad getName] [expr {($x_low + $x_high) / 2.0 / $::dbu}] \
            [expr {($y_low + $y_high) / 2.0 / $::dbu}] [expr {min($x_high - $x_low, $y_high - $y_low) / double($::dbu)}]]
        }
      }
    }
  }
  return $points
}

proc worst_drop {net volts points name} {
  set source_file $::work_dir/$name.vsrc
  set stream [open $source_file w]
  foreach point $points {
    lassign $point pad x y size
    puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  close $stream
  set voltage_file $::work_dir/$name.voltage.csv
  file delete $voltage_file
  tee -variable report -quiet "analyze_power_grid -net [$net getName] -vsrc $source_file -voltage_file $voltage_file"
  set stream [open $::work_dir/$name.rpt w]
  puts $stream $report
  close $stream
  if {[regexp {PSM-00(71|72|73)} $report]} {
    error "shift_ir: the solver found no node under the sources of [$net getName]"
  }
  set stream [open $voltage_file]
  set column [lsearch -exact [lmap field [split [gets $stream] ,] {string trim $field}] Voltage]
  if {$column < 0} {
    error "shift_ir: $voltage_file has no Voltage column"
  }
  set worst -1.0
  while {[gets $stream line] >= 0} {
    set value [string trim [lindex [split $line ,] $column]]
    if {![string is double -strict $value]} {
      error "shift_ir: cannot read the line $line of $voltage_file"
    }
    set worst [expr {max($worst, abs($volts - $value))}]
  }
  close $stream
  if {$worst < 0.0} {
    error "shift_ir: no voltages in $voltage_file"
  }
  return $worst
}

# static drop
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set pad_drop 0.0
set ring_drop 0.0
set pads_complete 1
puts [format "%-5s %-8s %7s %12s" net sources points "drop (mV)"]
foreach {net_name pattern} $supply_pads {
  set net [$block findNet $net_name]
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set points [feed_points $net $pattern]
  set fed [lsort -unique [lmap point $points {lindex $point 0}]]
  foreach pad $pads {
    if {[string match $pattern [$pad getName]] && [$pad getName] ni $fed} {
      miss "[$pad getName] does not reach the core grid on $net_name"
      set pads_complete 0
    }
  }
  if {[llength $fed] > 0 && $pads_complete} {
    set drop [worst_drop $net $volts $points ${net_name}_pads]
    set pad_drop [expr {max($pad_drop, $drop)}]
    puts [format "%-5s %-8s %7d %12.2f" $net_name pads [llength $points] [expr {1000.0 * $drop}]]
  }
  set points [feed_points $net *]
  set drop [worst_drop $net $volts $points ${net_name}_ring]
  set ring_drop [expr {max($ring_drop, $drop)}]
  puts [format "%-5s %-8s %7d %12.2f" $net_name ring [llength $points] [expr {1000.0 * $drop}]]
}

# figures
# Static drop is linear in the load, so the drop at 1.25 times the shift power
# is the measured drop scaled by 1.25.
puts [format "activity on %.1f%% of the pins" $annotated_pct]
puts [format "shift_power_mw %.2f" [expr {1000.0 * $shift_power}]]
set ring_pct [expr {100.0 * $load_factor * $ring_drop / $supply_volts}]
puts [format "shift_ir_ring_feed_pct %.3f" $ring_pct]
if {$ring_pct > $drop_limit_pct} {
  miss [format "the shift drop fed from every pad is %.3f%% of %.2f V at %.2f times the shift power, over %.1f%%" \
    $ring_pct $supply_volts $load_factor $drop_limit_pct]
}
if {$pads_complete} {
  set drop_pct [expr {100.0 * $load_factor * $pad_drop / $supply_volts}]
  puts [format "shift_ir_drop_mv %.2f" [expr {1000.0 * $pad_drop}]]
  puts [format "drop at the measured power: %.3f%% of %.2f V" [expr {100.0 * $pad_drop / $supply_volts}] $supply_volts]
  puts [format "shift_ir_drop_pct %.3f" $drop_pct]
  if {$drop_pct > $drop_limit_pct} {
    miss [format "the shift drop fed from the supply pads is %.3f%% of %.2f V at %.2f times the shift power, over %.1f%%" \
      $drop_pct $supply_volts $load_factor $drop_limit_pct]
  }
}

# verdict
foreach failure $failures {
  puts "miss $failure"
}
if {[llength $failures] > 0} {
  puts "shift_ir FAIL"
  exit 1
}
puts "shift_ir PASS"

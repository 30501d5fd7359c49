source [file join [file dirname [info script]] .. flow settings.tcl]

set mode [env_or MODE shift]
if {$mode ni {shift capture}} {
  error "shift_ir: MODE is $mode, shift or capture expected"
}
set corner [env_or CORNER slow_1p08V_125C]
set supply_volts [dict get {slow_1p08V_125C 1.08 typ_1p20V_25C 1.20 fast_1p32V_m40C 1.32} $corner]
set load_factor 1.25
set drop_limit_pct 2.0
set annotated_least_pct 95.0
set supply_pads {VDD u_pad_vdd_* VSS u_pad_vss_*}
set work_dir [file normalize [env_or WORK_DIR $results_dir/own_checks/${mode}_ir]]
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
  error "${mode}_ir: no parasitics at $::env(SPEF)"
}
read_spef $::env(SPEF)
set clock_tree_built 1
source $project_dir/constraints/${design_name}_${mode}.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# activity of the mode
# The pads' own current is left out, since their switching is drawn from the
# I/O supply. A pin that carries a clock takes its activity from the clock's
# waveform and not from the file. CLOCK_ACTIVITY=file removes the clocks, so
# that a file holding a part of the cycle gives its clock pins their own
# toggles as well.
if {[env_or CLOCK_ACTIVITY clocks] eq "file"} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  delete_clock [all_clocks]
}
if {![file readable $::env(SAIF)]} {
  error "${mode}_ir: no activity at $::env(SAIF)"
}
read_saif -scope scan_shift_tb/dut $::env(SAIF)
tee -variable annotation -quiet {report_activity_annotation}
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "${mode}_ir: cannot read the activity annotation report"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$annotated_pct < $annotated_least_pct} {
  error [format "%s_ir: the activity covers %.1f%% of the pins, %.0f%% needed" $mode $annotated_pct $annotated_least_pct]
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
set mode_power [lindex [sta::design_power [lindex [get_scenes *] 0]] 3]

# power alone
if {[env_or POWER_ONLY 0]} {
  set leakage [lindex [sta::design_power [lindex [get_scenes *] 0]] 2]
  puts [format "activity on %.1f%% of the pins" $annotated_pct]
  puts [format "%s_power_mw %.4f" $mode [expr {1000.0 * $mode_power}]]
  puts [format "%s_leakage_mw %.4f" $mode [expr {1000.0 * $leakage}]]
  exit 0
}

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

# The worst node is returned with its drop as {drop instance terminal layer x y}.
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
    error "${::mode}_ir: the solver found no node under the sources of [$net getName]"
  }
  set stream [open $voltage_file]
  set header [lmap field [split [gets $stream] ,] {string trim $field}]
  set columns {}
  foreach field {Instance Terminal Layer {X location} {Y location} Voltage} {
    set column [lsearch -exact $header $field]
    if {$column < 0} {
      error "${::mode}_ir: $voltage_file has no $field column"
    }
    lappend columns $column
  }
  set worst {-1.0}
  while {[gets $stream line] >= 0} {
    lassign [lmap column $columns {string trim [lindex [split $line ,] $column]}] instance terminal layer x y value
    if {![string is double -strict $value] || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "${::mode}_ir: cannot read the line $line of $voltage_file"
    }
    set drop [expr {abs($volts - $value)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $instance $terminal $layer $x $y]
    }
  }
  close $stream
  if {[lindex $worst 0] < 0.0} {
    error "${::mode}_ir: no voltages in $voltage_file"
  }
  return $worst
}

# static drop
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set pad_worst {0.0}
set ring_worst {0.0}
set pads_complete 1
set row_format "%-5s %-8s %7s %12s %10s %10s  %-8s %s"
puts [format $row_format net sources points "drop (mV)" "x (um)" "y (um)" layer "worst node"]
proc drop_row {net_name sources points worst} {
  lassign $worst drop instance terminal layer x y
  puts [format $::row_format $net_name $sources [llength $points] [format %.2f [expr {1000.0 * $drop}]] \
    [format %.2f $x] [format %.2f $y] $layer $instance/$terminal]
}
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
    set worst [worst_drop $net $volts $points ${net_name}_pads]
    if {[lindex $worst 0] > [lindex $pad_worst 0]} {
      set pad_worst [list {*}$worst $net_name]
    }
    drop_row $net_name pads $points $worst
  }
  set points [feed_points $net *]
  set worst [worst_drop $net $volts $points ${net_name}_ring]
  if {[lindex $worst 0] > [lindex $ring_worst 0]} {
    set ring_worst [list {*}$worst $net_name]
  }
  drop_row $net_name ring $points $worst
}
set pad_drop [lindex $pad_worst 0]
set ring_drop [lindex $ring_worst 0]

# figures
# Static drop is linear in the load, so the drop at 1.25 times the power of
# the mode is the measured drop scaled by 1.25.
puts [format "activity on %.1f%% of the pins" $annotated_pct]
puts [format "%s_power_mw %.2f" $mode [expr {1000.0 * $mode_power}]]
set ring_pct [expr {100.0 * $load_factor * $ring_drop / $supply_volts}]
puts [format "%s_ir_ring_feed_pct %.3f" $mode $ring_pct]
if {$ring_pct > $drop_limit_pct} {
  miss [format "the %s drop fed from every pad is %.3f%% of %.2f V at %.2f times the %s power, over %.1f%%" \
    $mode $ring_pct $supply_volts $load_factor $mode $drop_limit_pct]
}
if {$pads_complete} {
  set drop_pct [expr {100.0 * $load_factor * $pad_drop / $supply_volts}]
  puts [format "%s_ir_drop_mv %.2f" $mode [expr {1000.0 * $pad_drop}]]
  puts [format "drop at the measured power: %.3f%% of %.2f V" [expr {100.0 * $pad_drop / $supply_volts}] $supply_volts]
  puts [format "%s_ir_drop_pct %.3f" $mode $drop_pct]
  puts "${mode}_ir_worst_rail [lindex $pad_worst end]"
  puts [format "%s_ir_worst_node_um %.2f %.2f" $mode {*}[lrange $pad_worst 4 5]]
  if {$drop_pct > $drop_limit_pct} {
    miss [format "the %s drop fed from the supply pads is %.3f%% of %.2f V at %.2f times the %s power, over %.1f%%" \
      $mode $drop_pct $supply_volts $load_factor $mode $drop_limit_pct]
  }
}

# verdict
foreach failure $failures {
  puts "miss $failure"
}
if {[llength $failures] > 0} {
  puts "${mode}_ir FAIL"
  exit 1
}
puts "${mode}_ir PASS"

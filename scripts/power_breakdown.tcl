source [file join [file dirname [info script]] .. flow settings.tcl]

set workload [env_or WORKLOAD func]
if {$workload ni {func shift capture}} {
  error "power_breakdown: WORKLOAD is $workload, func, shift or capture expected"
}
set clocks_from [env_or CLOCKS [expr {$workload eq "func" ? "activity" : "sdc"}]]
if {$clocks_from ni {sdc activity}} {
  error "power_breakdown: CLOCKS is $clocks_from, sdc or activity expected"
}
set corner slow_1p08V_125C
set supply_volts 1.08
set annotated_least_pct 95.0
set work_dir [file normalize [env_or WORK_DIR $results_dir/power_breakdown/$workload]]
file mkdir $work_dir
foreach table {session.tsv cells.tsv nets.tsv breakdown.tsv fence_nets.tsv report.txt} {
  file delete $work_dir/$table
}
foreach name {DEF SPEF ACTIVITY} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "power_breakdown: $name names no readable file ([env_or $name unset])"
  }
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
read_spef $::env(SPEF)

# activity of the workload
# The sign-off activity file fills an array in its own namespace and sets
# each pin through two low-level calls that the router's timer does not have.
# They are given here through set_power_activity, which counts per ns.
if {$workload eq "func"} {
  namespace eval ::so {}
  if {[info commands sta::set_power_pin_activity] eq ""} {
    proc sta::set_power_pin_activity {pin activity duty} {
      set_power_activity -pins $pin -density [expr {$activity * 1e-9}] -duty $duty
    }
    proc sta::set_power_input_port_activity {port activity duty} {
      set_power_activity -input_ports $port -density [expr {$activity * 1e-9}] -duty $duty
    }
  }
  source $::env(ACTIVITY)
} else {
  read_saif -scope scan_shift_tb/dut $::env(ACTIVITY)
}

# pins named by the activity
# They are counted before the constraints are read, because a clock or a
# constant then takes over the activity of its pins.
set block [ord::get_db_block]
set liberty_masters {}
set pins_counted 0
set pins_annotated 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {![dict exists $liberty_masters $cell]} {
    dict set liberty_masters $cell [expr {[get_lib_cells -quiet $cell] ne ""}]
  }
  if {![dict get $liberty_masters $cell]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins_counted
    if {[lindex [get_property $pin activity] 2] in {user saif vcd}} {
      incr pins_annotated
    }
  }
}
if {$pins_annotated == 0} {
  error "power_breakdown: the activity names no pin of the design ($::env(ACTIVITY))"
}
set annotated_pct [expr {100.0 * $pins_annotated / $pins_counted}]
puts [format "activity on %d of %d pins (%.2f%%)" $pins_annotated $pins_counted $annotated_pct]
if {$annotated_pct < $annotated_least_pct} {
  error [format "power_breakdown: the activity covers %.2f%% of the pins, %.0f%% needed" \
    $annotated_pct $annotated_least_pct]
}

# constraints and clock network of the mode
set clock_tree_built 1
source $project_dir/constraints/${design_name}_$workload.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set clock_drivers {}
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [get_property $pin clocks] ne ""} {
      dict set clock_drivers $inst 1
      break
    }
  }
}
puts "clock network of the $workload mode: [dict size $clock_drivers] cells"

# The full-rate activity holds the toggles of every clock pin, gating
# included, and a defined clock would replace them with its waveform, so the
# clocks are removed once their network is known. The scan simulations hold
# them too, but their drop checks keep the mode's clocks, under which the
# free branches of the group clocks take the density carried through the
# group gates (75 M/s in capture against 50 M/s simulated). CLOCKS=sdc keeps
# that basis.
if {$clocks_from eq "activity"} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  delete_clock [all_clocks]
}

# masters
proc master_kind {master} {
  if {[$master isPad] || [$master isCover]} {
    return pad
  }
  if {[$master isBlock]} {
    return macro
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
      incr outputs
    }
  }
  set cell [get_lib_cells -quiet [$master getName]]
  if {$outputs == 0 || $cell eq ""} {
    return physical
  }
  set kind logic
  foreach port [get_lib_pins -quiet -of_objects $cell] {
    if {[get_property $port is_register_clock]} {
      return register
    }
    if {[get_property $port is_clock]} {
      set kind clock_gate
    }
  }
  return $kind
}

set kinds {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set kinds [$master getName] [master_kind $master]
  }
}

# power of every cell
set scene [lindex [get_scenes *] 0]
lassign [sta::design_power $scene] total_internal total_switching total_leakage total_power
puts [format "total power %.4f mW (internal %.4f, switching %.4f, leakage %.4f)" [expr {1e3 * $total_power}] \
  [expr {1e3 * $total_internal}] [expr {1e3 * $total_switching}] [expr {1e3 * $total_leakage}]]

set fences {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set fences [string map {\\ {}} [$inst getName]] [$group getName]
  }
}
set registers {}
set rows {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set kind [dict get $kinds $cell]
  set name [string map {\\ {}} [get_full_name $inst]]
  set fence [expr {[dict exists $fences $name] ? [dict get $fences $name] : ""}]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  dict set rows $name [list $cell $kind $fence [dict exists $clock_drivers $inst] $internal $switching $leakage]
  if {$kind eq "register"} {
    lappend registers $inst
  }
}

# flops at rest
# Every pin of a flop but its clock is held still at its own duty. The
# internal power that is left is that of the clock pin in the states that
# the flop holds, and the rest of the first evaluation is its data power.
# The duties are all read before the first change, since every read after a
# change propagates the activity of the whole design again.
set still {}
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_register_clock]} {
      continue
    }
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $still {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set clock_pin_power {}
foreach inst $registers {
  dict set clock_pin_power [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst $scene] 0]
}

# nets between cells
# The power of a net is 0.5 C V^2 times the toggle rate of its driver, which
# splits the switching power of a cell that drives several nets.
set stream [open $work_dir/nets.tsv w]
puts $stream [join {net driver driver_pin capacitance_pf wire_pf switching_mw sinks} \t]
foreach net [get_nets -quiet *] {
  if {[$net is_power] || [$net is_ground]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set owner [string map {\\ {}} [get_full_name [$pin instance]]]
    if {[get_property $pin direction] in {output inout} && $driver eq ""} {
      set driver $pin
    } else {
      lappend sinks $owner/[get_property $pin name]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set capacitance [$net capacitance $scene max]
  set switching [expr {0.5 * $capacitance * $supply_volts ** 2 * [lindex [get_property $driver activity] 0]}]
  puts $stream [join [list [string map {\\ {}} [get_full_name $net]] \
    [string map {\\ {}} [get_full_name [$driver instance]]] [get_property $driver name] \
    [format %.6g [expr {1e12 * $capacitance}]] [format %.6g [expr {1e12 * [$net wire_capacitance $scene max]}]] \
    [format %.6g [expr {1e3 * $switching}]] [join $sinks " "]] \t]
}
close $stream

# cell table
set stream [open $work_dir/cells.tsv w]
puts $stream [join {instance cell kind fence clock internal_mw switching_mw leakage_mw clock_pin_mw} \t]
dict for {name row} $rows {
  lassign $row cell kind fence clock internal switching leakage
  set resting [expr {[dict exists $clock_pin_power $name] ? 1e3 * [dict get $clock_pin_power $name] : 0.0}]
  puts $stream [join [list $name $cell $kind $fence $clock [format %.6g [expr {1e3 * $internal}]] \
    [format %.6g [expr {1e3 * $switching}]] [format %.6g [expr {1e3 * $leakage}]] [format %.6g $resting]] \t]
}
close $stream

set stream [open $work_dir/session.tsv w]
foreach {key value} [list workload $workload clocks $clocks_from def [file normalize $::env(DEF)] spef [file normalize $::env(SPEF)] \
    activity [file normalize $::env(ACTIVITY)] pins_counted $pins_counted pins_annotated $pins_annotated \
    total_mw [expr {1e3 * $total_power}] internal_mw [expr {1e3 * $total_internal}] \
    switching_mw [expr {1e3 * $total_switching}] leakage_mw [expr {1e3 * $total_leakage}] \
    clock_cells [dict size $clock_drivers]] {
  puts $stream $key\t$value
}
close $stream
puts "wrote the cell and net tables to $work_dir"

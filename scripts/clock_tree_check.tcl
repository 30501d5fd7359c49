source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set corner_role [lindex [split $corner _] 0]
set insertion_limit 3.5
set skew_limit 0.6
set hold_share_limit 8.0
set hold_prefix [env_or HOLD_PREFIX hold]
set failures {}

proc miss {text} {
  lappend ::failures $text
}

proc figure {key value} {
  puts [format "%s %.4g" $key $value]
}

# design at one corner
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
  error "clock_tree_check: no parasitics at $::env(SPEF)"
}
read_spef $::env(SPEF)

# constraints of the mode
# The clock path limits of set_max_transition are recorded on the way, since
# the timer keeps them only as checks of its own.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set named {}
    foreach object [join [lrange $words 1 end]] {
      if {![catch {get_name $object} name] && $name in $clocks} {
        lappend named $name
      }
    }
    if {[llength $named] == 0} {
      set named $clocks
    }
    foreach clock $named {
      dict lappend ::clock_slew_limits $clock [lindex $words 0]
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set clock_tree_built 1
set sdc_files [env_or SDC $project_dir/constraints/${design_name}_$mode.sdc]
foreach sdc $sdc_files {
  source [file join $project_dir $sdc]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# ideal edges of every clock
tee -variable clock_table -quiet {report_clock_properties}
set edges {}
foreach line [split $clock_table \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> name period rise fall]} {
    dict set edges $name ^ $rise
    dict set edges $name v $fall
  }
}
if {[dict size $edges] != [llength [all_clocks]]} {
  error "clock_tree_check: read the edges of [dict size $edges] of [llength [all_clocks]] clocks"
}

# parasitics on the clock nets
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]] > 0} {
    lappend tree_pins $pin
  }
}
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "clock_tree_check: cannot read the parasitic annotation report"
}
set unannotated [lmap line [lrange [split $annotation \n] 1 end] {string trim $line}]
set bare_drivers {}
set idle_drivers {}
foreach pin $tree_pins {
  if {[get_property $pin direction] eq "output" && [get_property $pin lib_pin_name] ne "pad"} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      lappend idle_drivers [get_full_name $pin]
    } elseif {[get_full_name $pin] in $unannotated} {
      lappend bare_drivers [get_full_name $pin]
    }
  }
}
if {[llength $bare_drivers] > 0} {
  error "clock_tree_check: [llength $bare_drivers] clock nets carry no parasitics, first at [lindex $bare_drivers 0]"
}
puts "clock tree outputs that drive no load: [llength $idle_drivers] [lrange $idle_drivers 0 4]"

# insertion of every sink
# A sink is timed at the edge on which it takes its data: the rising edge of
# a flop or SRAM clock and of an active-low latch enable, the falling edge of
# an active-high one. Both ends of the skew are late arrivals, so the on-chip
# derate does not count twice.
set sink_edges {CLK r A_CLK r GATE_N r GATE f}
set latency {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set port [get_property $pin lib_pin_name]
  if {![dict exists $sink_edges $port]} {
    error "clock_tree_check: no edge known for the clock pin [get_full_name $pin]"
  }
  set active [dict get $sink_edges $port]
  tee -variable arrivals -quiet "report_arrival -digits 4 $pin"
  set found 0
  foreach line [split $arrivals \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_min rise_max fall_min fall_max]} {
      continue
    }
    set late [expr {$active eq "r" ? $rise_max : $fall_max}]
    if {$late eq "---"} {
      continue
    }
    set value [expr {$late - [dict get $edges $clock $edge]}]
    dict lappend latency $clock [list $value [get_full_name $pin]]
    set found 1
  }
  if {!$found} {
    incr unclocked
  }
}

puts [format "%-10s %7s %9s %9s %7s  %s" clock sinks "min (ns)" "max (ns)" "skew" "earliest and latest sink"]
set worst_insertion 0.0
set worst_skew 0.0
foreach clock [lsort [dict keys $latency]] {
  set sorted [lsort -real -index 0 [dict get $latency $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%-10s %7d %9.3f %9.3f %7.3f  %s %s" $clock [llength $sorted] $earliest $latest $skew $earliest_pin $latest_pin]
  set worst_insertion [expr {max($worst_insertion, $latest)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  if {$latest > $insertion_limit} {
    miss [format "%s insertion %.3f ns at %s over %.1f ns" $clock $latest $latest_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    miss [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
  }
}
if {[dict size $latency] == 0} {
  error "clock_tree_check: no clock reaches a sink"
}
puts "sinks without a clock in $mode: $unclocked"
figure clock_insertion_${mode}_${corner_role}_ns $worst_insertion
figure clock_skew_${mode}_${corner_role}_ns $worst_skew

# slew on the clock tree
# The pad's outside pin carries the board's load and is left to the port
# checks.
if {[dict size $clock_slew_limits] > 0} {
  set worst_slew 0.0
  set worst_pin ""
  set worst_margin -1e9
  set over 0
  foreach pin $tree_pins {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] eq "pad"} {
      continue
    }
    set limits {}
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $clock_slew_limits $name]} {
        lappend limits {*}[dict get $clock_slew_limits $name]
      }
    }
    if {[llength $limits] == 0} {
      continue
    }
    set limit [tcl::mathfunc::min {*}$limits]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
      if {$slew - $limit > $worst_margin} {
        set worst_margin [expr {$slew - $limit}]
        set worst_text [format "%s slew %.3f ns over %.3f ns" [get_full_name $pin] $slew $limit]
      }
    }
  }
  puts "clock path slew limits: $clock_slew_limits"
  puts [format "slowest clock edge: %.3f ns at %s" $worst_slew $worst_pin]
  figure clock_slew_${mode}_${corner_role}_ns $worst_slew
  if {$over > 0} {
    miss "$over clock tree pins over their slew limit, worst $worst_text"
  }
} else {
  puts "no clock path slew limit in $mode"
}

# hold buffers
# Hold repair works on one netlist against the constraints of all modes, so
# the same buffers stand in every mode. The share of a mode counts the buffers
# that lie on a path with a hold check in that mode. All of them are present
# whatever the mode, so the total is held to the limit as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set mode_area 0.0
set hold_count 0
set mode_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match {PAD*} $type] || [string match {ENDCAP*} $type] \
      || $type in {BLOCK COVER COVER_BUMP RING CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp "^${hold_prefix}\[0-9\]+\$" [$inst getName]]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  if {![get_property $cell is_buffer]} {
    error "clock_tree_check: [$inst getName] ([$master getName]) carries the hold prefix but is no buffer"
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
  set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
  if {[string is double -strict $slack] && $slack < 1e9} {
    set mode_area [expr {$mode_area + $area}]
    incr mode_count
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set mode_share [expr {100.0 * $mode_area / $cell_area}]
puts [format "hold buffers: %d of %.0f um2, %d of %.0f um2 timed in %s, cell area %.0f um2" \
  $hold_count $hold_area $mode_count $mode_area $mode $cell_area]
figure hold_buffer_area_pct $hold_share
figure hold_buffer_${mode}_pct $mode_share
if {$hold_share > $hold_share_limit} {
  miss [format "hold buffers take %.2f%% of the cell area, over %.0f%%" $hold_share $hold_share_limit]
}
if {$mode_share > $hold_share_limit} {
  miss [format "hold buffers timed in %s take %.2f%% of the cell area, over %.0f%%" $mode $mode_share $hold_share_limit]
}

# verdict
foreach failure $failures {
  puts "miss $failure"
}
if {[llength $failures] > 0} {
  puts "clock_tree_check FAIL $mode $corner"
  exit 1
}
puts "clock_tree_check PASS $mode $corner"

# The stand-alone timer takes its thread count from its command line.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [info script]] .. flow settings.tcl]

set views $::env(VIEWS)
set failures {}

proc miss {text} {
  lappend ::failures $text
  puts "miss $text"
}

# output of a command, whose warnings count as misses unless expected
proc captured {label command {expected {}}} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    miss "$label: $message"
  }
  foreach line [split $text \n] {
    if {![regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
      continue
    }
    set known 0
    foreach pattern $expected {
      if {[regexp -- $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      miss "$label: $line"
    }
  }
  return $text
}

proc verdict {} {
  if {[llength $::failures] > 0} {
    puts "read_back $::env(CHECK) FAIL"
    exit 1
  }
  puts "read_back $::env(CHECK) PASS"
}

# port declarations of the written netlist
proc netlist_declarations {netlist} {
  set declarations {}
  set file [open $netlist r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    }
    if {[string match "*endmodule*" $line]} {
      break
    }
  }
  close $file
  return $declarations
}

# each bit of those ports with its direction
proc netlist_ports {netlist} {
  set ports {}
  foreach declaration [netlist_declarations $netlist] {
    lassign $declaration direction range name
    if {$range eq ""} {
      dict set ports $name $direction
    } else {
      regexp {(\d+):(\d+)} $range -> high low
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  return $ports
}

switch $::env(CHECK) {
  layout {
    # both netlists against the kit's views
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    foreach master $sram_masters {
      read_lef [sram_view $master lef]
    }
    set die_um $::env(DIE_UM)
    foreach netlist [list $views/$design_name.physical.v $views/$design_name.v] {
      read_verilog $netlist
      link_design $design_name
      set block [ord::get_db_block]
      set count [llength [$block getInsts]]
      puts "netlist [file tail $netlist] instances $count ports [llength [$block getBTerms]]"
      if {$count == 0} {
        miss "[file tail $netlist] links no instance"
      }
    }

    # abstract against the ports of the netlist
    read_lef -library $views/$design_name.lef
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
      miss "the abstract has no macro $design_name"
      verdict
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($units)}]
    set height [expr {[$master getHeight] / double($units)}]
    puts "abstract $design_name [format {%.3f x %.3f um} $width $height]"
    if {abs($width - $die_um) > 0.01 || abs($height - $die_um) > 0.01} {
      miss "abstract is $width x $height um, the die $die_um um"
    }
    set lef_directions {INPUT input OUTPUT output INOUT inout}
    set ports [netlist_ports $views/$design_name.v]
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
      }
      if {![dict exists $ports $name]} {
        miss "abstract pin $name is no port of the netlist"
      } elseif {[dict get $lef_directions [$mterm getIoType]] ne [dict get $ports $name]} {
        miss "abstract pin $name is [$mterm getIoType], the netlist port [dict get $ports $name]"
      }
      if {[llength [$mterm getMPins]] == 0} {
        miss "abstract pin $name has no shape"
      }
      dict unset ports $name
    }
    foreach name [dict keys $ports] {
      miss "netlist port $name has no abstract pin"
    }
    puts "abstract supply pins [lsort $supplies]"
  }

  timing {
    # netlist and one mode's constraints at one corner
    foreach library [corner_libraries $::env(CORNER)] {
      read_liberty $library
    }
    read_verilog $views/$design_name.v
    captured link {link_design $design_name}
    captured sdc {read_sdc $views/${design_name}_$::env(MODE).sdc}
    captured checks {report_checks -path_delay max -group_path_count 1 -format end}
    captured checks {report_checks -path_delay min -group_path_count 1 -format end}
    report_worst_slack -max
    report_worst_slack -min
  }

  spef {
    # The parasitics name the antenna diodes and bond pads on signal nets,
    # so they are read on the netlist that holds the physical cells, linked
    # with the kit's cell views.
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    foreach master $sram_masters {
      read_lef [sram_view $master lef]
    }
    foreach library [corner_libraries $::env(CORNER)] {
      read_liberty $library
    }
    read_verilog $views/$design_name.physical.v
    set no_timing_view {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {PAD_SPACER COVER}} {
          lappend no_timing_view "master [$master getName] has no liberty cell"
        }
      }
    }
    captured link {link_design $design_name} $no_timing_view
    captured spef {read_spef $views/${design_name}_$::env(CORNER).spef}

    # Supply nets and drivers without a load have no wires to annotate.
    set annotation [captured annotation {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
      miss "the annotation report gives no count"
    }
    set block [ord::get_db_block]
    set skipped 0
    foreach line [lrange [split $annotation \n] 1 end] {
      set driver [string trim $line]
      if {$driver eq "" || [string match Found* $driver]} {
        continue
      }
      set bterm [$block findBTerm $driver]
      set supply 0
      if {$bterm ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set supply 1
          }
        }
      }
      if {$supply} {
        incr skipped
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr skipped
        continue
      }
      miss "driver $driver has no parasitics"
    }
    puts "unannotated drivers on supplies or without a load: $skipped"
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
      miss "the parasitics annotate drivers in part"
    }
    captured sdc {read_sdc $views/${design_name}_func.sdc}
    report_worst_slack -max
    report_worst_slack -min
  }

  model {
    # the chip's timing model as a board netlist instantiates it
    set view_corner $::env(CORNER)
    set model $views/${design_name}_$view_corner.lib
    captured model {read_liberty $model}
    if {[get_lib_cells -quiet ${design_name}_$view_corner/$design_name] eq ""} {
      miss "$model has no cell $design_name"
      verdict
    }
    set board $::env(WORK)/board_$view_corner.v
    set file [open $board w]
    set declarations [netlist_declarations $views/$design_name.v]
    puts $file "module board ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
    foreach declaration $declarations {
      puts $file "  [join $declaration { }];"
    }
    set connections [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2]}]
    puts $file "  $design_name chip ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $board
    captured link {link_design board}

    # board clock and a zero budget at every other pin
    create_clock -name clk -period 10 [get_ports clk]
    set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
    set_output_delay 0 -clock clk [all_outputs]
    set_load 10.0 [all_outputs]
    report_checks -path_delay max -to [get_ports {rmii0_txd[0]}] -format full
    set path [lindex [find_timing_paths -path_delay max -to [get_ports {rmii0_txd[0]}]] 0]
    if {$path eq ""} {
      miss "the model gives no path from clk to rmii0_txd\[0\]"
    } else {
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts "model clock_to_output $view_corner [format %.3f $arrival]"
    }
    foreach side {max min} {
      if {[find_timing_paths -path_delay $side -from [get_ports {rmii0_rxd[0]}]] eq ""} {
        miss "the model gives no $side check at rmii0_rxd\[0\]"
      }
    }
    report_checks -path_delay min -from [get_ports {rmii0_rxd[0]}] -format end
  }

  default {
    error "read_back: unknown check $::env(CHECK)"
  }
}

verdict

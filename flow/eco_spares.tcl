source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $env(ECO_BASE)
set block [ord::get_db_block]

# Names in the edit list are those of the routed netlist, without the
# escapes that the database keeps on bus brackets.
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  return $pins
}

# Spare cells and their tie nets are dont_touch, which refuses a new
# connection, so the mark is lifted for each edit and put back after it.
proc with_touch {objects script} {
  set marks [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects mark $marks {
    $object setDoNotTouch $mark
  }
}

# edits
set before [net_pins]
set edits 0
set created {}
set handle [open $env(ECO_PATCH)]
set lines [split [read $handle] \n]
close $handle
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  lassign $words action inst_name pin net_name
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_spares: no instance $inst_name in: $line"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_spares: [$inst getName] has no pin $pin"
  }
  set old_net [$iterm getNet]
  set touched [list $inst]
  if {$old_net ne "NULL"} {
    lappend touched $old_net
  }
  switch -- $action {
    connect {
      if {[llength $words] != 4} {
        error "eco_spares: connect needs an instance, a pin and a net: $line"
      }
      set net [find_named Net $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend created $net_name
      }
      if {[$net isSpecial]} {
        error "eco_spares: $net_name is a special net"
      }
      lappend touched $net
      with_touch $touched {
        if {$old_net ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
    }
    disconnect {
      if {[llength $words] != 3} {
        error "eco_spares: disconnect needs an instance and a pin: $line"
      }
      if {$old_net ne "NULL"} {
        with_touch $touched {
          $iterm disconnect
        }
      }
    }
    default {
      error "eco_spares: unknown edit $action: $line"
    }
  }
  incr edits
}

# nets whose pins changed
# Their old wires would touch pins that now belong to other nets, so they are
# taken up here and the route stage draws them anew.
set after [net_pins]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
dict for {name pins} $before {
  if {![dict exists $after $name]} {
    error "eco_spares: net $name was removed"
  }
}

set report [open $reports_dir/eco_spares.rpt w]
puts $report "edits $edits, new nets [llength $created], nets with changed pins [llength $changed]"
# The old wires of these nets are taken up, so each must lie on the layers
# that the route stage may use.
set routing_layers {Metal1 Metal2 Metal3 Metal4}
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
set faults 0
foreach name $changed {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  set old [expr {[dict exists $before $name] ? [llength [dict get $before $name]] : 0}]
  puts $report [format "%-44s pins %3d -> %3d" $name $old [llength [dict get $after $name]]]
  if {($loads > 0 && $drivers != 1) || ($name in $created && $loads == 0)} {
    puts $report "  fault: $drivers drivers, $loads loads"
    incr faults
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $routing_layers} {
        puts $report "  fault: wire on $layer, which the change holds"
        incr faults
        break
      }
    }
    odb::dbWire_destroy $wire
  }
}
close $report
if {$faults > 0} {
  error "eco_spares: $faults faults, see $reports_dir/eco_spares.rpt"
}

set handle [open $pnr_dir/13_eco_spares.nets w]
puts $handle [join $changed \n]
close $handle
puts "eco_spares: $edits edits, [llength $changed] nets with changed pins"

write_def $pnr_dir/13_eco_spares.def
save_stage 13_eco_spares

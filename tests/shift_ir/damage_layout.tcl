source [file join [file dirname [info script]] .. .. flow settings.tcl]

# The VSS wires that reach into one supply pad are removed with the strap
# that joins them to the core ring, so that pad no longer feeds the core grid.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [sram_view $master lef]
}
read_def $::env(DEF)

set block [ord::get_db_block]
set pad [$block findInst $::env(PAD)]
if {$pad eq "NULL"} {
  error "damage_layout: no instance $::env(PAD)"
}
proc touches {box area} {
  expr {[$box xMax] >= [lindex $area 0] && [$box xMin] <= [lindex $area 2] \
    && [$box yMax] >= [lindex $area 1] && [$box yMin] <= [lindex $area 3]}
}
set pad_box [$pad getBBox]
set reach [list [list [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]]]
set core [$block getCoreArea]
set core_area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# strap shapes outside the core and off the ring, grown from the pad
set removed 0
set grown 1
while {$grown} {
  set grown 0
  foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
      if {[touches $box $core_area] || (![$box isVia] && [$box getWireShapeType] eq "RING")} {
        continue
      }
      foreach area $reach {
        if {[touches $box $area]} {
          lappend reach [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          odb::dbSBox_destroy $box
          incr removed
          set grown 1
          break
        }
      }
    }
  }
}
# the supply port's pin on the strap goes with it
foreach bterm [[$block findNet VSS] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch -exact [lmap area $reach {touches $box $area}] 1] >= 0} {
        odb::dbBPin_destroy $bpin
        incr removed
        break
      }
    }
  }
}
if {$removed == 0} {
  error "damage_layout: no VSS wire reaches into $::env(PAD)"
}
puts "damage_layout: $removed VSS shapes removed from $::env(PAD)"
write_def $::env(OUT_DEF)

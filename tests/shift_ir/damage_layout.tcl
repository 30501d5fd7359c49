source [file join [file dirname [info script]] .. .. flow settings.tcl]

# The VSS wires that reach into one supply pad are removed, so that pad no
# longer feeds the core grid.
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
set pad_box [$pad getBBox]
set removed 0
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {[$box xMax] > [$pad_box xMin] && [$box xMin] < [$pad_box xMax] \
        && [$box yMax] > [$pad_box yMin] && [$box yMin] < [$pad_box yMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "damage_layout: no VSS wire reaches into $::env(PAD)"
}
puts "damage_layout: $removed VSS shapes removed from $::env(PAD)"
write_def $::env(OUT_DEF)

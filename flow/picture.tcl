source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [sram_view $master lef]
}
read_def $::env(PICTURE_DEF)

# about a thousand pixels across the die or the given area
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [env_or PICTURE_AREA [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]]
set width [expr {double([lindex $area 2] - [lindex $area 0])}]
set options {}
if {[env_or PICTURE_GRID 0] == 0} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -area $area -resolution [expr {$width / [env_or PICTURE_PIXELS 1000]}] {*}$options $::env(PICTURE_FILE)

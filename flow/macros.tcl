source [file join [file dirname [info script]] settings.tcl]

load_stage 2_pads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_cx [expr {($core_lx + $core_ux) / 2}]

# one macro by its cell and instance name
proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
}

# The pins of every SRAM lie on its lower edge in R0, so R0 faces them south
# and MX north. Corners are snapped to the site and row grid, so the pins
# fall on the vertical tracks and the cut rows end cleanly.
proc put_macro {inst x y orientation} {
  set x [expr {round(round($x / $::site_width) * $::site_width * $::dbu)}]
  set y [expr {round((round(($y - $::core_ly) / $::row_height) * $::row_height + $::core_ly) * $::dbu)}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-50s %-3s (%.2f %.2f) (%.2f %.2f)" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

set fdb_way0 [find_macro RM_IHPSG13_1P_1024x64_c2_bm_bist *fdb_way0*]
set fdb_way1 [find_macro RM_IHPSG13_1P_1024x64_c2_bm_bist *fdb_way1*]
set frer_table [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *frer_table*]
set gcl [find_macro RM_IHPSG13_1P_1024x32_c2_bm_bist *gcl*]
set cell_link [find_macro RM_IHPSG13_1P_1024x16_c2_bm_bist *cell_link*]
set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_macro RM_IHPSG13_1P_1024x32_c2_bm_bist *buf_bank$index*]
}

# forwarding ways on the south edge, pins north
set way_width [macro_width $fdb_way0]
set way_height [macro_height $fdb_way0]
set way0_x [expr {$core_cx - $macro_channel / 2 - $way_width}]
set way1_x [expr {$core_cx + $macro_channel / 2}]
put_macro $fdb_way0 $way0_x $core_ly MX
put_macro $fdb_way1 $way1_x $core_ly MX

# recovery table and gate control lists above them, pins north
# The lookup logic is placed north of this row, beside the rest of the core
# that it serves, and it reaches the ways through a wide opening between the
# two macros. The recovery table stands west of the first way's edge and the
# list memory flush with the second way's east edge, so the opening does not
# line up with the gap between the ways. Both face north, towards the logic
# that uses them.
set upper_y [expr {$core_ly + $way_height + $lookup_channel}]
put_macro $frer_table [expr {$way0_x - $frer_shift}] $upper_y MX
put_macro $gcl [expr {$way1_x + $way_width - [macro_width $gcl]}] $upper_y MX

# buffer banks below the north band, pins south
set bank_width [macro_width [lindex $banks 0]]
set bank_height [macro_height [lindex $banks 0]]
set bank_row_width [expr {4 * $bank_width + 3 * $macro_channel}]
set bank_y [expr {$core_uy - $north_band_depth - $bank_height}]
set bank_x [expr {$core_cx - $bank_row_width / 2}]
foreach bank $banks {
  put_macro $bank $bank_x $bank_y R0
  set bank_x [expr {$bank_x + $bank_width + $macro_channel}]
}

# link memory under the banks, pins north
set link_y [expr {$bank_y - $hub_channel - [macro_height $cell_link]}]
put_macro $cell_link [expr {$core_cx - [macro_width $cell_link] / 2}] $link_y MX

# pockets beside the macro rows
set pocket [expr {($core_ux - $core_lx - $bank_row_width) / 2}]
puts [format "macros: west and east pockets %.1f um beside the banks, %.1f um beside the ways" \
  $pocket [expr {$way0_x - $core_lx}]]
if {$pocket < 100} {
  error "macros: pockets of $pocket um leave no room for the side ports"
}

# no rows under the macros or in their halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 3_macros

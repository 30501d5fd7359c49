source [file join [file dirname [info script]] settings.tcl]

load_stage 4_scan_swap

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -inst_pattern {u_pad_.*} -pin_pattern {^vdd$} -power
add_global_connection -net VSS -inst_pattern {u_pad_.*} -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -inst_pattern {u_pad_.*} -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -inst_pattern {u_pad_.*} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring is fed by the pad ring's core supply rails, which the five VDD and
# five VSS pads drive.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps cross the macros' upright Metal4 supply pins and reach the
# TopMetal1 straps of the core grid.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} \
  -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

save_stage 5_pdn

source [file join [file dirname [info script]] .. flow settings.tcl]

load_stage $::env(STAGE)
write_def $::env(OUT_DEF)

# the bond pads, corners and fillers of the pad ring carry no logic and have
# no timing view, so the netlist leaves them out
if {[info exists ::env(OUT_NETLIST)]} {
  set ring_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match bondpad_* [$master getName]] || [$master getName] eq "sg13g2_Corner" || [string match sg13g2_Filler* [$master getName]]} {
        lappend ring_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $ring_cells $::env(OUT_NETLIST)
}

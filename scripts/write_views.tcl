source [file join [file dirname [info script]] .. flow settings.tcl]

set out $::env(OUT)
set step $::env(STEP)
load_stage $::env(STAGE)
set block [ord::get_db_block]

# Capacitance of each corner's parasitics against the nominal extraction.
# The kit's rules hold one nominal model, so the slow and fast corners take
# the capacitance 12% above and below it, as sign-off times them.
set rc_scales {slow 1.12 typ 1.0 fast 0.88}

proc scale_spef {source target scale} {
  set in [open $source r]
  set out [open $target w]
  set section ""
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $words 0] {
      {\*D_NET} {
        set line "*D_NET [lindex $words 1] [format %.6g [expr {[lindex $words 2] * $scale}]]"
      }
      {\*CAP} - {\*RES} - {\*CONN} - {\*END} {
        set section [lindex $words 0]
      }
      default {
        if {$section eq "*CAP" && [llength $words] in {3 4}} {
          lset words end [format %.6g [expr {[lindex $words end] * $scale}]]
          set line [join $words " "]
        }
      }
    }
    puts $out $line
  }
  close $in
  close $out
}

switch $step {
  abstract {
    # abstract and netlists
    write_abstract_lef $out/$design_name.lef
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    set file [open $::env(WORK)/die_um w]
    puts $file [expr {[$die dx] / double($units)}]
    close $file

    set physical_only {}
    set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER COVER}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in $physical_types || [string match ENDCAP* [$master getType]]} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $out/$design_name.v
    write_verilog -include_pwr_gnd $out/$design_name.physical.v

    # parasitics of every corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    set nominal $::env(WORK)/$design_name.nominal.spef
    write_spef $nominal
    foreach view_corner $::env(CORNERS) {
      set scale [dict get $rc_scales [lindex [split $view_corner _] 0]]
      scale_spef $nominal $out/${design_name}_$view_corner.spef $scale
    }
  }

  model {
    # Each corner has a session of its own, since a timing model written
    # with several corners loaded takes the clock-to-output of the slowest.
    read_spef $out/${design_name}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $project_dir/constraints/${design_name}_func.sdc
    write_timing_model -library_name ${design_name}_$corner $out/${design_name}_$corner.lib
  }

  sdc {
    set mode $::env(MODE)
    set ::clock_tree_built 1
    read_sdc $project_dir/constraints/${design_name}_$mode.sdc
    write_sdc $out/${design_name}_$mode.sdc
  }

  default {
    error "write_views: unknown step $step"
  }
}

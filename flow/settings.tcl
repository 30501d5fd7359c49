set design_name kowhai_chip
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results_dir [env_or RESULTS_DIR $project_dir/build/$design_name]
set pnr_dir $results_dir/pnr
set reports_dir $results_dir/reports
set netlist [env_or NETLIST $results_dir/synth/$design_name.v]
set sdc_file [env_or SDC_FILE $project_dir/constraints/${design_name}_func.sdc]
file mkdir $pnr_dir $reports_dir

set_thread_count [env_or THREADS 4]

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]

# Setup is repaired at the slow corner and hold at both, since the SRAM
# inputs need the most hold time at the fast one. A session for the views
# of one corner names it in CORNER.
set corners [env_or CORNER {slow_1p08V_125C fast_1p32V_m40C}]
set corner [lindex $corners 0]
set io_corners {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  typ_1p20V_25C typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C
}

set sram_masters {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_1024x16_c2_bm_bist
}

# The platform's copies of the SRAM Liberty files give the output pins a
# capacitance limit a thousand times too small, so the kit's are read.
proc sram_view {master kind {corner ""}} {
  if {$kind eq "lef"} {
    return $::kit_dir/sg13g2_sram/lef/$master.lef
  }
  return $::kit_dir/sg13g2_sram/lib/${master}_[string map {m40C m55C} $corner].lib
}

proc corner_libraries {corner} {
  set libraries [list \
    $::kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
    $::kit_dir/sg13g2_io/lib/sg13g2_io_[dict get $::io_corners $corner].lib]
  foreach master $::sram_masters {
    lappend libraries [sram_view $master lib $corner]
  }
  return $libraries
}

# Libraries of all corners are read alike, and read_constraints then makes
# a timing scene of every mode and corner from them.
proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::sram_masters {
    read_lef [sram_view $master lef]
  }
  foreach corner $::corners {
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
  }
}

# The make rule of a stage can name another database to read in INPUT_STAGE,
# so that a new stage goes in front of a script without editing it. The
# clock tree reads the spare cells' database this way.
proc load_stage {name} {
  read_libraries
  read_db $::pnr_dir/[env_or INPUT_STAGE $name].odb
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
}

# edits of a routed database
# The pins of every net and the place of every instance are taken before an
# edit. Afterwards the wires of nets whose pins changed or moved are taken
# up, so that incremental routing draws them again.
proc routed_snapshot {} {
  set block [ord::get_db_block]
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  return [list $pins $places]
}

proc release_changed_wires {snapshot} {
  lassign $snapshot pins places
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set moved [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set released 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set now [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now || [dict exists $moved $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr released
    }
  }
  return $released
}

# Placement and the tree are timed in the functional mode alone. Repairs
# from the tree on also see the test modes, whose shift paths need hold
# buffers that the functional mode never times.
set scenes {}
proc read_constraints {{modes func}} {
  foreach mode $modes {
    if {$mode eq "func"} {
      read_sdc -mode func $::sdc_file
    } else {
      read_sdc -mode $mode [file dirname $::sdc_file]/${::design_name}_$mode.sdc
    }
  }
  foreach mode $modes {
    foreach corner $::corners {
      set scene ${mode}_[lindex [split $corner _] 0]
      if {$scene ni $::scenes} {
        define_scene $scene -mode $mode -liberty [corner_libraries $corner]
        lappend ::scenes $scene
      }
    }
  }
  set_mode [lindex $modes 0]
  source $::platform_dir/setRC.tcl
}

# floorplan
# outline frozen at RTL freeze, 591 rows high
set target_utilization 0.53
set die_side 2954.0
set core_width 2232.0
set core_height [expr {591 * 3.78}]
set site_width 0.48
set row_height 3.78
set pad_depth 180.0
set bondpad_depth 70.0
set seal_ring_space 70.0
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# macros
set north_band_depth 150.0
set macro_channel 42.0
set hub_channel 240.0
set lookup_channel 160.0
set frer_shift 100.0
# A routing cell that straddles a macro edge keeps few tracks, so the halo
# keeps cells and their pin wires 20 um off every macro.
set macro_halo 20.0

# power grid
set ring_width 10.0
set ring_spacing 2.0
set ring_core_offset 4.0
set rail_width 0.44
set rail_via_columns 2
set top_strap_width 6.0
set top_strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set pad_strap_width 30.0
set pad_strap_least 12.0
set pad_via_pitch 12.0
set pad_via_name via6_7_10000_10000_5_5_1960_1960

# placement
set place_density 0.62
set controller_region 60.0
set tx_fence_ports {0 1 2 3 4 7}
set tx_fence_depth 290.0
set tx_fence_height 290.0

set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# the die side nearest a pad
proc pad_side {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [lindex [lsort -integer -stride 2 -index 1 [list \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]] 0]
}

# clock buffers inside a fence
# New buffers join no fence, so legalization would move a leaf buffer of a
# fenced register out of the fence, away from its loads. After the tree is
# built, a cell outside every group whose loads all lie in one fence joins
# that fence, and a buffer tree joins from its leaves up. Repair buffers are
# left free, since a repeater of a wire that leaves a fence belongs on the
# wire.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$master getType] ne "CORE"} {
        continue
      }
      set groups {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink isInputSignal]} {
            set group [[$sink getInst] getGroup]
            dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
          }
        }
      }
      if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ni {"" test_clock_controller}} {
        [lindex [dict values $groups] 0] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "join_fences: $joined cells joined the fences of their loads"
}

# spare cells
# Each input is tied to the level at which it does not decide the output, or
# low where the cell has none, so a metal change that takes one input leaves
# the others as they are. The flops are held in reset with their clock low. A
# tie cell drives at most the kit's fanout limit of 8.
set spare_share 0.01
set spare_mix {
  sg13g2_dfrbpq_1 2
  sg13g2_mux2_1 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_2 2
  sg13g2_buf_2 1
  sg13g2_a21oi_1 1
  sg13g2_xor2_1 1
}
set spare_tied_high {sg13g2_nand2_1 {A B} sg13g2_a21oi_1 {A1 A2}}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8

# scan
set chain_count 8
set chain_balance 5.0
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_in_gate sg13g2_and2_1
set divider_branch_buffer sg13g2_buf_2
set scan_enable_fanout 8
set scan_enable_leaf_buffer sg13g2_buf_4
set scan_enable_tree_buffer sg13g2_buf_8

# clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.3
set cts_short_buffer sg13g2_buf_4
set cts_hop_buffer sg13g2_buf_8
set cts_hop_length 150.0
set trim_percentile 0.99
set trim_route_allowance 0.2
set trim_step 0.09
set trim_rounds 6
set trim_buffer sg13g2_buf_2
set trim_buffer_delay 0.12
set repair_modes {func shift capture}
set hold_margin 0.15
set setup_margin 0.3
# Sign-off read the link memory's address paths 0.3 ns slower than the
# routed extraction did, and a margin of 0.3 left them at +0.014 ns.
set route_setup_margin 0.5
set route_slew_margin 20
set route_cap_margin 20
set final_slew_margin 10
set final_cap_margin 10

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
# Metal2 and Metal3 keep half and 60% of their tracks for global routing,
# Metal4 and Metal5 90%. A reserve of 65% and 50% was taken to shorten
# detailed routing, which takes under a minute on this design, and it left
# the hub's request mux beside the link memory short of tracks.
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

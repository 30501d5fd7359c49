source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_libraries
read_db [env_or ECO_BASE $project_dir/build/$design_name/pnr/12_finish.odb]
set db [ord::get_db]
set block [ord::get_db_block]
set snapshot [routed_snapshot]

# objects by their plain names
# Names with brackets stand escaped in the database and plain in the patch.
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] $net
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

# net of a patch reference: a routed net by name, or the output of a new cell
proc patch_net {reference} {
  lassign $reference kind name
  if {$kind eq "routed"} {
    if {![dict exists $::nets $name]} {
      error "eco_netlist: routed net $name not found"
    }
    return [dict get $::nets $name]
  }
  set slash [string last / $name]
  set cell [string range $name 0 $slash-1]
  set pin [string range $name $slash+1 end]
  set net_name ${cell}_$pin
  if {![dict exists $::nets $net_name]} {
    set net [odb::dbNet_create $::block [escaped $net_name]]
    [[dict get $::instances $cell] findITerm $pin] connect $net
    dict set ::nets $net_name $net
  }
  return [dict get $::nets $net_name]
}

# read the patch
set patch_file [open $::env(ECO_PATCH)]
set removals {}
set additions {}
set rewires {}
foreach line [split [read $patch_file] \n] {
  if {$line eq ""} {
    continue
  }
  switch [lindex $line 0] {
    remove { lappend removals [lindex $line 1] }
    add { lappend additions [lrange $line 1 end] }
    rewire { lappend rewires [lrange $line 1 end] }
    default { error "eco_netlist: unknown patch line: $line" }
  }
}
close $patch_file

# new cells, every flop as its scan twin
set added_flops 0
foreach addition $additions {
  lassign $addition name master_name
  if {[dict exists $instances $name]} {
    error "eco_netlist: $name is in the routed design already"
  }
  if {[dict exists $scan_twins $master_name]} {
    set master_name [dict get $scan_twins $master_name]
    incr added_flops
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_netlist: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped $name]]
  odb::dbIntProperty_create $inst eco_cell 1
  dict set instances $name $inst
}
foreach addition $additions {
  lassign $addition name master_name connections
  set inst [dict get $instances $name]
  dict for {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_netlist: $name has no pin $pin"
    }
    connect_pin $iterm [patch_net $reference]
  }
}

# endpoints of the routed design onto the new logic
foreach rewire $rewires {
  lassign $rewire name pin reference
  set iterm [[dict get $instances $name] findITerm $pin]
  disconnect_pin $iterm
  connect_pin $iterm [patch_net $reference]
}

# cells that the new logic replaces
set removed_flops 0
foreach name $removals {
  set inst [dict get $instances $name]
  if {[$inst isDoNotTouch]} {
    error "eco_netlist: the patch removes $name, which the flow keeps from repair"
  }
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    incr removed_flops
  }
  foreach iterm [$inst getITerms] {
    disconnect_pin $iterm
  }
  odb::dbInst_destroy $inst
  dict unset instances $name
}
set dropped_nets [drop_empty_nets]

# every input of a new cell is driven, and every load but a scan input has a driver
set open_inputs {}
set undriven_scan 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers > 1 && [llength [$net getBTerms]] == 0} {
    error "eco_netlist: net [$net getName] has $drivers drivers"
  }
  if {$drivers == 0} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        incr undriven_scan
      } else {
        lappend open_inputs [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
foreach addition $additions {
  set inst [dict get $instances [lindex $addition 0]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $pin ni {SCD SCE}} {
      lappend open_inputs [$inst getName]/$pin
    }
  }
}
if {[llength $open_inputs] > 0} {
  error "eco_netlist: [llength $open_inputs] inputs without a driver, such as [lrange $open_inputs 0 9]"
}

global_connect
set released [release_changed_wires $snapshot]

set report [open $reports_dir/eco_netlist.rpt w]
puts $report "cells added: [llength $additions] ($added_flops scan flops)"
puts $report "cells removed: [llength $removals] ($removed_flops flops)"
puts $report "endpoint pins rewired: [llength $rewires]"
puts $report "nets removed: $dropped_nets"
puts $report "nets released for routing: $released"
puts $report "scan inputs left without a driver: $undriven_scan"
close $report
puts "eco_netlist: [llength $additions] cells added, [llength $removals] removed, [llength $rewires] pins rewired, $released nets released"

save_stage 13_eco_netlist

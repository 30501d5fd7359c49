# worst ends by scene, in the format of the routing stage's report
proc write_scene_report {file} {
  file delete $file
  foreach scene $::scenes {
    set handle [open $file a]
    puts $handle "scene $scene"
    close $handle
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 >> $file
  }
}

# Incremental global routing picks up the nets edited in its own session,
# and the edits of the ECO steps before stand in the database already. A pin
# of each net left without wires is taken off and put back inside the
# session, so that the router takes those nets up.
proc mark_unrouted_nets {} {
  set marked 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2 || [llength $iterms] == 0} {
      continue
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set kept [$net isDoNotTouch]
    set inst_kept [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $kept
    $inst setDoNotTouch $inst_kept
    incr marked
  }
  return $marked
}

# Placed cells are locked around a legalization, so that only cells added
# since move, and put back to their own status after it.
proc lock_placed {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM LOCKED}} {
      dict set held $inst [list $status [$inst getLocation] [$inst getOrient]]
      $inst setPlacementStatus LOCKED
    }
  }
  return $held
}

proc unlock_placed {held} {
  set moved {}
  dict for {inst state} $held {
    lassign $state status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved [$inst getName]
    }
    $inst setPlacementStatus $status
  }
  return $moved
}

# nets that an edit left without any pin
proc drop_empty_nets {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  return $dropped
}

# names of the nets whose pins the edit stage changed
proc changed_nets {} {
  set handle [open $::pnr_dir/13_eco_spares.nets]
  set names [regexp -all -inline {\S+} [read $handle]]
  close $handle
  return $names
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

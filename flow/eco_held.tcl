# Repair passes of release 1.1 on the patched database. flow/eco.tcl runs as
# in release 1.0, with two changes that keep the cells a pass starts from in
# place: setup repair may only add buffers and clones, and every such cell is
# locked around each legalization, the antenna rounds' included, so that only
# new buffers and diodes move. eco.tcl keeps the cells it starts from in the
# global dict "before".
# Marking the start cells dont_touch instead (ECO_HOLD_CELLS in eco.tcl)
# stops repair_design with RSZ-3006, since no buffer can then be put before a
# dont_touch load pin.
rename repair_timing repair_timing_all_moves
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -sequence buffer,clone,split -skip_last_gasp -skip_buffer_removal -skip_size_down \
      -skip_vt_swap -skip_crit_vt_swap
  }
  repair_timing_all_moves {*}$args
}

rename detailed_placement legalize_new_cells
proc detailed_placement {args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize_new_cells {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

source flow/eco.tcl

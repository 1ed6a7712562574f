source flow/settings.tcl
source flow/common.tcl

# One corner a session. With both corners loaded, the latency of a generated
# clock mixes them, and the fast timing model would get the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
if {$corner ni {slow fast}} {
  error "VIEW_CORNER must be slow or fast, not $corner"
}
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
  error "VIEW_MODE must be func or shift, not $mode"
}
set final_odb $build_dir/8_pamir.odb
if {[info exists ::env(FINAL_ODB)]} {
  set final_odb $::env(FINAL_ODB)
}
set gds [file rootname $final_odb].gds
if {[info exists ::env(FINAL_GDS)]} {
  set gds $::env(FINAL_GDS)
}
set spef $::env(SPEF)
foreach input [list $final_odb $gds $spef] {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
set view_dir $build_dir/views
file mkdir $view_dir

read_libraries $corner
read_db $final_odb
set block [ord::get_db_block]
set design [$block getName]

# The SPEF goes in ahead of the SDC, so that each port budget that counts
# from the mean clock arrival picks its reference register on routed
# latencies.
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/pamir_$mode.sdc

# Every view is written under a temporary name and renamed when complete, so
# that an interrupted session leaves nothing that make would take as built.
proc finish {path} {
  file rename -force $path.tmp $path
}

# cp follows a linked source, where file copy would copy the link, and
# gives the copy the current time, so make never finds it older than its
# inputs.
proc publish {source target} {
  exec cp $source $target.tmp
  finish $target
}

# constraints of the mode
# Each session writes them and the slow one keeps them, since the setup
# corner chooses the reference registers.
set constraints $view_dir/${design}_$mode.sdc
write_sdc -no_timestamp -digits 4 $constraints.$corner
set written [open $constraints.$corner]
set driving_cell [regexp {set_driving_cell} [read $written]]
close $written
if {$corner eq "slow"} {
  file rename -force $constraints.$corner $constraints
} else {
  file delete $constraints.$corner
}

# timing model and parasitics
# write_timing_model counts the driving cell of the clock ports into every
# arc, so the model is written only from constraints that set none. The
# model relates arcs to clock ports only, so the TX lane outputs, which
# TXCLK_DIV launches from inside the chip, come out without arcs.
if {$mode eq "func"} {
  if {$driving_cell} {
    error "constraints/pamir_func.sdc sets a driving cell, which write_timing_model would add to every arc"
  }
  write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib.tmp
  finish $view_dir/${design}_$corner.lib
  publish $spef $view_dir/${design}_$corner.spef
}

if {$mode eq "func" && $corner eq "slow"} {
  # abstract
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.tmp
  finish $view_dir/$design.lef

  # netlists
  # Physical-only cells (fill, decap, antenna diodes, pad fillers, corners
  # and bond pads) are left out of the logical netlist. The netlist with
  # supplies keeps every cell for LVS.
  set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL PAD_SPACER COVER COVER_BUMP
    ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
  set physical_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types} {
      lappend physical_masters [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical_masters] $view_dir/$design.v.tmp
  finish $view_dir/$design.v
  write_verilog -include_pwr_gnd $view_dir/${design}_pg.v.tmp
  finish $view_dir/${design}_pg.v

  # layout
  publish $gds $view_dir/$design.gds
}

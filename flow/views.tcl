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
if {[info exists ::env(ODB)]} {
  set final_odb $::env(ODB)
}
set gds [file rootname $final_odb].gds
if {[info exists ::env(GDS)]} {
  set gds $::env(GDS)
}
set spef $::env(SPEF)
foreach input [list $final_odb $gds $spef] {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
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

# canonical order
# OpenSTA writes the derates of the pad cells in the SDC, and the timing
# groups of a pin that meets several clocks (rst_n) in the Liberty view, in
# the order of their addresses in memory, so two builds of one database in
# different environments gave the same lines in another order. Each run of
# derate lines and each run of timing groups within a pin is sorted, since
# neither depends on its order.
proc sort_runs {path start_pattern group} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set out {}
  set run {}
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    if {[regexp $start_pattern $line -> indent]} {
      set item [list $line]
      if {$group} {
        while {[incr index] < $count} {
          set line [lindex $lines $index]
          lappend item $line
          if {$line eq "$indent\}"} {
            break
          }
        }
      }
      lappend run [join $item "\n"]
      continue
    }
    lappend out {*}[lsort $run] $line
    set run {}
  }
  lappend out {*}[lsort $run]
  set file [open $path w]
  puts $file [join $out "\n"]
  close $file
}

# constraints of the mode
# Each session writes them and the slow one keeps them, since the setup
# corner chooses the reference registers.
set constraints $view_dir/${design}_$mode.sdc
write_sdc -no_timestamp -digits 4 $constraints.$corner
sort_runs $constraints.$corner {^()set_timing_derate } 0
set written [open $constraints.$corner]
set driving_cell [regexp {set_driving_cell} [read $written]]
close $written
if {$corner eq "slow"} {
  file rename -force $constraints.$corner $constraints
} else {
  file delete $constraints.$corner
}

# TX lane outputs
# write_timing_model ties a clock-to-output arc only to a port on which the
# launching clock is defined. TXCLK_DIV is defined on the test clock mux
# inside the chip, so the model has no arcs for the TX data outputs. Defining
# TXCLK_DIV on core_clk as well gives those arcs, but the model then drops
# the insertion delay of core_clk, which carries two clocks, and writes the
# rising edge of tx_clk as following a falling edge of core_clk. The TX
# outputs are therefore tabled here, from core_clk and from tx_clk.
if {$mode eq "func"} {
  # RXCLK, DCLK and SCK share no period with CORE_CLK, and the warning
  # repeats at every path search.
  suppress_message STA 1010

  set period [get_property [get_clocks CORE_CLK] period]
  set clock_pin [get_pins u_pad_tx_clk/pad]
  set clock_arrivals {}
  foreach property {arrival_min_fall arrival_max_fall arrival_min_rise arrival_max_rise} {
    set arrival [get_property $clock_pin $property]
    if {![string is double -strict $arrival]} {
      error "tx_clk has no $property"
    }
    lappend clock_arrivals $arrival
  }
  lassign $clock_arrivals fall_early fall_late rise_early rise_late

  set rows {}
  set data_ports [get_ports -quiet {tx_a_valid tx_a_data[*] tx_b_sob tx_b_data[*]}]
  if {![llength $data_ports]} {
    error "no TX data ports"
  }
  foreach port $data_ports {
    set name [get_full_name $port]
    set early {}
    set late {}
    foreach delay {min max} {
      foreach edge {rise_to fall_to} {
        set ends [find_timing_paths -from [get_clocks TXCLK_DIV] -$edge $port -path_delay $delay -unconstrained]
        if {[llength $ends] != 1} {
          error "$name: no $delay path from TXCLK_DIV ($edge)"
        }
        set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        if {$delay eq "min"} {
          lappend early $arrival
        } else {
          lappend late $arrival
        }
      }
    }
    set core_min [tcl::mathfunc::min {*}$early]
    set core_max [tcl::mathfunc::max {*}$late]
    set clock_min [expr {$core_min - $fall_early}]
    set clock_max [expr {$core_max - $fall_late}]
    lappend rows [format "%-14s %-5s %8.3f %8.3f %8.3f %8.3f" $name any $core_min $core_max $clock_min $clock_max]
  }
  lappend rows [format "%-14s %-5s %8.3f %8.3f %8s %8s" tx_clk fall $fall_early $fall_late - -]
  lappend rows [format "%-14s %-5s %8.3f %8.3f %8s %8s" tx_clk rise \
    [expr {$rise_early - $period}] [expr {$rise_late - $period}] - -]

  set table $view_dir/pamir_tx_outputs_$corner.txt
  set file [open $table.tmp w]
  puts $file "# flow/views.tcl, $design, $corner corner, functional mode"
  puts $file "# Clock-to-output in ns at the pins, with the constraints' board load and derates."
  puts $file "# core_clk: from the rising edge of core_clk on which TXCLK_DIV rises. The data and"
  puts $file "# the falling edge of tx_clk follow that edge, and the rising edge of tx_clk follows the next."
  puts $file "# tx_clk: from the falling edge of tx_clk, early minus early and late minus late."
  puts $file [format "%-14s %-5s %8s %8s %8s %8s" pin edge core_min core_max tx_min tx_max]
  foreach row [lsort -dictionary $rows] {
    puts $file $row
  }
  close $file
  finish $table
}

# timing model and parasitics
# write_timing_model counts the driving cell of the clock ports into every
# arc, so the model is written only from constraints that set none.
if {$mode eq "func"} {
  if {$driving_cell} {
    error "constraints/pamir_func.sdc sets a driving cell, which write_timing_model would add to every arc"
  }

  # TXCLK is defined on the tx_clk port itself, so the model would give
  # tx_clk an arc related to tx_clk, which no reader can time from. The
  # clock is removed from this session once the constraints and the TX
  # table are written.
  delete_clock [get_clocks TXCLK]

  write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib.tmp
  sort_runs $view_dir/${design}_$corner.lib.tmp {^(\s*)timing\(\) \{$} 1
  finish $view_dir/${design}_$corner.lib
  # The extraction writes the time of the run into the SPEF header, which
  # would give each build of one database another checksum.
  set source [open $spef]
  set copy [open $view_dir/${design}_$corner.spef.tmp w]
  while {[gets $source line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      puts $copy {*DATE ""}
      break
    }
    puts $copy $line
  }
  fcopy $source $copy
  close $source
  close $copy
  finish $view_dir/${design}_$corner.spef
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

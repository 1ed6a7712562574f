source flow/settings.tcl
source flow/common.tcl

# Functional ECO of release 1.1 on the routed database of release 1.0: the
# revision register REV at 0x0D. The patch follows the RTL difference and is
# proved against the resynthesized netlist by the equivalence check, since
# no tool here derives a functional patch. Every start cell stays where it
# is; new cells are legalized around them and only their nets are routed.
set input $build_dir/8_pamir.odb
if {[info exists ::env(ECO_START)]} {
  set input $::env(ECO_START)
}
set netlist $::env(ECO_NETLIST)
set output 10_1_patch

# gate inputs that the strict antenna deck reads over the limit
# _57109_/A2 is reached over about 500 um of Metal4 from a buffer that only
# Metal5 joins: a cumulative ratio of 200.17 against 200 at Metal4.
set strict_antenna_pins {_57109_ A2}

read_libraries slow
read_db $input
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc constraints/pamir_func.sdc
source $platform_dir/setRC.tcl

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# names as the database keeps them
proc db_name {name} {
  return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# start state
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# patched netlist
# Registers keep their names through synthesis, so the patched netlist must
# hold exactly the registers of the start database. The suffix that Yosys
# appends names the flop type it inferred, which may differ between two
# syntheses, and scan lockup latches are added after synthesis.
proc register_name {name} {
  regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} $name] {} name
  return $name
}
set file [open $netlist]
set text [read $file]
close $file
set netlist_registers {}
set rev_ties {}
foreach {match master name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\\?(\S+)\s+\(} $text] {
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    lappend netlist_registers [register_name $name]
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} $master] && [string match *rev* $name]} {
    lappend rev_ties [list $name $master]
  }
}
set start_registers {}
foreach inst [$block getInsts] {
  set name [register_name [$inst getName]]
  if {[regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]] && ![string match scan_lockup_* $name]} {
    lappend start_registers $name
  }
}
set netlist_registers [lsort $netlist_registers]
set start_registers [lsort $start_registers]
puts "eco: [llength $netlist_registers] registers in the patched netlist, [llength $start_registers] in the start database"
if {$netlist_registers ne $start_registers} {
  set only_netlist {}
  set only_start {}
  foreach name $netlist_registers {
    if {$name ni $start_registers} {
      lappend only_netlist $name
    }
  }
  foreach name $start_registers {
    if {$name ni $netlist_registers} {
      lappend only_start $name
    }
  }
  error "eco: registers differ: new [lrange $only_netlist 0 9], gone [lrange $only_start 0 9]"
}
if {[llength $rev_ties] != 16} {
  error "eco: [llength $rev_ties] REV tie cells in $netlist, 16 expected"
}

# REV bits by index
set rev_bit {}
foreach tie $rev_ties {
  lassign $tie name master
  if {![regexp {rev\D*(\d+)} $name -> bit]} {
    error "eco: no bit index in the tie cell name $name"
  }
  dict set rev_bit [scan $bit %d] $tie
}
if {[lsort -integer [dict keys $rev_bit]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "eco: REV tie cells do not cover bits 15:0"
}

remove_fillers
global_route -start_incremental

# cells and nets of the patch
set added {}
proc add_cell {master_name name x y} {
  global block db added
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}
proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}
proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# registers the patch reads and writes
set read_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend read_flops [find_inst "u_core/u_spi_regs/rd_data\[$bit\]\$_DFFE_PN0P_"]
}
set idle_seen [find_inst {u_core/u_spi_regs/idle_seen$_SDFFCE_PP1P_}]
set rd_seen [find_inst {u_core/u_spi_regs/rd_seen$_DFF_PN0_}]
set rd_toggle [find_inst {u_core/u_spi_regs/u_sync/sync_q2[0]$_DFF_PN0_}]
set address {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend address [find_inst "u_core/u_spi_slave/addr\[$bit\]\$_DFFE_NN0P_"]
}

# address decode
# select = rd_request and addr == 0x0D, with rd_request = idle_seen and
# (rd_toggle xor rd_seen), as the register file computes it.
lassign [centre $read_flops] read_x read_y
lassign [centre [concat $address [list $idle_seen $rd_seen $rd_toggle]]] source_x source_y
set decode_x [expr {($read_x + $source_x) / 2}]
set decode_y [expr {($read_y + $source_y) / 2}]

set high_zero [add_net eco_rev_addr_high_zero_net]
set cell [add_cell sg13g2_nor3_1 eco_rev_addr_high $decode_x $decode_y]
connect $cell A [net_of [lindex $address 6] Q]
connect $cell B [net_of [lindex $address 5] Q]
connect $cell C [net_of [lindex $address 4] Q]
connect $cell Y $high_zero

set low_bit_zero [add_net eco_rev_addr_bit1_zero_net]
set cell [add_cell sg13g2_inv_1 eco_rev_addr_bit1 $decode_x $decode_y]
connect $cell A [net_of [lindex $address 1] Q]
connect $cell Y $low_bit_zero

set address_match [add_net eco_rev_addr_match_net]
set cell [add_cell sg13g2_and4_1 eco_rev_addr_match $decode_x $decode_y]
connect $cell A [net_of [lindex $address 3] Q]
connect $cell B [net_of [lindex $address 2] Q]
connect $cell C [net_of [lindex $address 0] Q]
connect $cell D $high_zero
connect $cell X $address_match

set request_toggle [add_net eco_rev_request_toggle_net]
set cell [add_cell sg13g2_xor2_1 eco_rev_request_toggle $decode_x $decode_y]
connect $cell A [net_of $rd_toggle Q]
connect $cell B [net_of $rd_seen Q]
connect $cell X $request_toggle

# Liberty limits fanout to 8, so each half of the bits has its own select
set selects {}
foreach half {0 1} {
  lassign [centre [lrange $read_flops [expr {$half * 8}] [expr {$half * 8 + 7}]]] half_x half_y
  set select [add_net eco_rev_select_${half}_net]
  set cell [add_cell sg13g2_and4_2 eco_rev_select_$half $half_x $half_y]
  connect $cell A $address_match
  connect $cell B $low_bit_zero
  connect $cell C [net_of $idle_seen Q]
  connect $cell D $request_toggle
  connect $cell X $select
  lappend selects $select
}

# read data
# rd_data[i] takes REV[i] when 0x0D is read. Release 1.0 read 0 there, so
# the old next state is ORed with select and REV[i].
set merged 0
set kept {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [lindex $read_flops $bit]
  set d_term [$flop findITerm D]
  set old_data [$d_term getNet]
  lassign [$flop getLocation] flop_x flop_y

  lassign [dict get $rev_bit $bit] tie_name tie_master
  set tie [add_cell $tie_master [db_name $tie_name] $flop_x $flop_y]
  set rev_net [add_net [db_name "u_core/u_spi_regs/rev\[$bit\]"]]
  if {$tie_master eq "sg13g2_tiehi"} {
    connect $tie L_HI $rev_net
    set other_master sg13g2_tielo
  } else {
    connect $tie L_LO $rev_net
    set other_master sg13g2_tiehi
  }
  lappend kept $tie

  # the other value beside it, for a metal-only change of the bit
  set other [add_cell $other_master rev_other_b$bit $flop_x $flop_y]
  lappend kept $other

  set merge [add_cell sg13g2_a21o_1 eco_rev_merge_b$bit $flop_x $flop_y]
  set new_data [add_net eco_rev_data_b${bit}_net]
  connect $merge A1 [lindex $selects [expr {$bit / 8}]]
  connect $merge A2 $rev_net
  connect $merge B1 $old_data
  connect $merge X $new_data
  $d_term disconnect
  $d_term connect $new_data
  incr merged
}
puts "eco: REV merged into $merged read data bits, [llength $added] patch cells"

# antenna diodes
# The strict copy of the kit's antenna deck (scripts/antenna_strict.sh)
# reads these gate inputs of release 1.0 over the limit from Metal4 up,
# where check_antennas counts the driver's diffusion that only a higher
# metal joins. Each gets a diode beside its cell, joined on Metal1.
set diodes 0
foreach {gate pin} $strict_antenna_pins {
  set inst [find_inst $gate]
  set net [net_of $inst $pin]
  lassign [$inst getLocation] gate_x gate_y
  set diode [add_cell sg13g2_antennanp eco_antenna_diode_$diodes $gate_x $gate_y]
  connect $diode A $net
  incr diodes
}
puts "eco: $diodes antenna diodes"

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The REV tie cells and their spares are kept through repair. A dont_touch
# cell refuses any change to its pins, so the supplies are joined first.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# spare clusters, legalized around every cell placed so far
source flow/spares.tcl
set clusters [place_spare_clusters]
puts "eco: $clusters spare clusters"

# no start cell may have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "eco: start cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

# route the nets that reach a new cell
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set reroute 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start [[$iterm getInst] getName]]} {
      set reroute 1
      break
    }
  }
  set wire [$net getWire]
  if {$reroute && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: $touched routed nets reach a new cell and are routed again"
global_route -end_incremental
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
detailed_route -output_drc $build_dir/${output}_drc.rpt -verbose 1

set markers 0
set report [open $build_dir/${output}_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
set antenna_nets [check_antennas]
puts "eco $output: $markers DRC markers, $antenna_nets antenna nets"
save_stage $output
if {$markers > 0} {
  error "eco $output left $markers DRC markers"
}

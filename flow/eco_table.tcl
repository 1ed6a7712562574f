source flow/settings.tcl
source flow/common.tcl

set input $build_dir/8_pamir.odb
set output 10_2_eco
set netlist $::env(ECO_NETLIST)
set revision_file $::env(ECO_TREE)/rtl/spi_regs.v

read_libraries slow
read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/pamir_func.sdc
read_spef $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc register_name {name} {
  regsub {\$_[A-Z0-9_]+$} [plain_name $name] {} name
  return $name
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [plain_name [$inst getName]]/$pin is not connected"
  }
  return $net
}

# registers by name
# Registers keep their RTL names through synthesis, so the patched netlist
# must hold exactly the registers of the routed database: the change needs
# no new flop.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]
      && ![string match scan_lockup_* $name] && ![string match spare_* $name]} {
    dict set registers [register_name $name] $inst
  }
}
set file [open $netlist]
set text [read $file]
close $file
set netlist_registers {}
foreach {match master name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\\?(\S+)\s+\(} $text] {
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    lappend netlist_registers [register_name [string map {\\ {}} $name]]
  }
}
set netlist_registers [lsort $netlist_registers]
set start_registers [lsort [dict keys $registers]]
puts "eco: [llength $netlist_registers] registers in the patched netlist, [llength $start_registers] in the routed database"
if {$netlist_registers ne $start_registers} {
  error "eco: the patched netlist and the routed database hold different registers"
}

proc flop {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $registers $name]
}

# datapath reset
# The entries are the registers that rst_dp_n clears. Every buffered copy
# below the first cell that is not a buffer carries the same signal.
set net [pin_net [flop {u_core/u_table/g_entry[0].state[0]}] RESET_B]
while {true} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set net [pin_net [$driver getInst] A]
}
set reset_nets {}
set reset_depth [dict create]
set queue [list [list $net 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net depth
  lappend reset_nets $net
  dict set reset_depth $net $depth
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend queue [list [pin_net $inst X] [expr {$depth + 1}]]
    }
  }
}
puts "eco: datapath reset [plain_name [[lindex $reset_nets 0] getName]] and [expr {[llength $reset_nets] - 1}] buffered copies"
foreach name {pend_write pend_read pend_valid wait_read wait_valid table_rd_valid table_err mem_wen} {
  if {[pin_net [flop u_core/u_table/$name] RESET_B] in $reset_nets} {
    error "eco: u_core/u_table/$name is cleared by the datapath reset"
  }
}

# existing gates of the command logic
proc find_gate {pattern inputs} {
  set wanted [lsort $inputs]
  foreach iterm [[lindex $inputs 0] getITerms] {
    set inst [$iterm getInst]
    if {![string match $pattern [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set nets {}
    set output NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend nets [$pin getNet]
      } elseif {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {[lsort $nets] eq $wanted && $output ne "NULL"} {
      return $output
    }
  }
  error "eco: no $pattern on [llength $inputs] inputs from [plain_name [[lindex $inputs 0] getName]]"
}

set command [list]
foreach bit {0 1 2} {
  lappend command [pin_net [flop "u_core/u_spi_regs/table_cmd\[$bit\]"] Q]
}
set no_command [find_gate sg13g2_nor3_* $command]
set not_busy [find_gate sg13g2_nor2_* [list [pin_net [flop u_core/u_table/wait_read] Q] [pin_net [flop u_core/u_table/wait_valid] Q]]]

# datapath reset request
# dp_source_n is rst_n gated by the request, ctrl[2] while test_mode is 0.
# The request is taken at the gate that forms it, ahead of the delay cells
# that hold repair put on the way to the synchronizer.
proc through_buffers {net} {
  while {true} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}
set core_reset_bit [pin_net [flop {u_core/u_spi_regs/ctrl[2]}] Q]
set test_mode [pin_net [$block findInst u_pad_test_mode] p2c]
set source [pin_net [flop u_core/u_clock_reset/u_dp_reset_sync/sync_q2] RESET_B]
set request ""
foreach iterm [[[driver_of $source] getInst] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [through_buffers [$iterm getNet]]
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_nor2b_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [$driver getInst]
  if {[pin_net $gate A] eq $test_mode && [through_buffers [pin_net $gate B_N]] eq $core_reset_bit} {
    set request $net
  }
}
if {$request eq ""} {
  error "eco: no gate forms the datapath reset request from ctrl\[2\] and test_mode"
}
puts "eco: datapath reset request [plain_name [$request getName]]"

# slack of the command flops on sign-off's parasitics of the start
proc report_flops {label} {
  foreach name {pend_write pend_read pend_valid wait_read wait_valid table_rd_valid table_err mem_wen} {
    set pin [get_pins "[plain_name [[flop u_core/u_table/$name] getName]]/D"]
    puts [format "eco %s: %-15s setup %6.3f ns, hold %6.3f ns" $label $name \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
report_flops start
set start_cells [llength [$block getInsts]]

# free spares
set spare_masters {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1}
set spares {}
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name [$inst getName]] $inst
}
set names [lsort [dict keys $instances]]
foreach name $names {
  if {![regexp {^(spare_(?:c[0-9]+_[0-9]+|gap[0-9]+))_(nand2|nor2|inv)_[ab]$} $name -> cluster kind]} {
    continue
  }
  set inst [dict get $instances $name]
  if {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
    error "eco: $name is [[$inst getMaster] getName]"
  }
  lappend spares [list $inst $cluster $kind]
}
puts "eco: [llength $spares] NAND2, NOR2 and inverter spares"

# gates of the change
# With table_reset_n = rst_dp_n & ~request, each flop's D becomes
# AND(D, table_reset_n). table_err becomes host_command & (D | ~table_reset_n),
# which equals D | (~table_reset_n & host_command) because its old D implies
# host_command.
set new_nets [dict create]
proc new_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set new_nets $name $net
  return $net
}
foreach name {eco_mem_wen_n eco_mem_wen_next eco_command_or_busy eco_no_write_read eco_pending
    eco_no_command eco_request_n eco_error_kept eco_table_err_next eco_table_reset_n eco_table_reset
    eco_no_valid_or_set} {
  new_net $name
}
foreach name {pend_write pend_read pend_valid wait_read wait_valid table_rd_valid} {
  new_net eco_${name}_n
  new_net eco_${name}_next
}
proc nets {args} {
  global new_nets
  set list {}
  foreach name $args {
    lappend list [dict get $new_nets $name]
  }
  return $list
}

set old_d [dict create]
foreach name {pend_write pend_read pend_valid wait_read wait_valid table_rd_valid table_err mem_wen} {
  dict set old_d $name [pin_net [flop u_core/u_table/$name] D]
}
proc d_driver {name} {
  global old_d
  return [[driver_of [dict get $old_d $name]] getInst]
}
set table_err [flop u_core/u_table/table_err]

# role, kind, inputs (reset for rst_dp_n), output, cells it joins
set gates {}
lappend gates [list mem_wen_n nand2 [list [dict get $old_d mem_wen] [lindex [nets eco_table_reset_n] 0]] eco_mem_wen_n \
  [list [flop u_core/u_table/mem_wen] [d_driver mem_wen]]]
lappend gates [list mem_wen_next inv [nets eco_mem_wen_n] eco_mem_wen_next [list [flop u_core/u_table/mem_wen]]]

# pend_write and pend_read take ~rst_dp_n and the others rst_dp_n, so that
# six NAND2s, six NOR2s and seven inverters serve the command logic
foreach name {pend_write pend_read} {
  set inst [flop u_core/u_table/$name]
  lappend gates [list ${name}_n inv [list [dict get $old_d $name]] eco_${name}_n [list $inst [d_driver $name]]]
  lappend gates [list ${name}_next nor2 [nets eco_${name}_n eco_table_reset] eco_${name}_next [list $inst]]
}
foreach name {pend_valid wait_read wait_valid table_rd_valid} {
  set inst [flop u_core/u_table/$name]
  lappend gates [list ${name}_n nand2 [list [dict get $old_d $name] [lindex [nets eco_table_reset_n] 0]] eco_${name}_n \
    [list $inst [d_driver $name]]]
  lappend gates [list ${name}_next inv [nets eco_${name}_n] eco_${name}_next [list $inst]]
}

set pend_write [flop u_core/u_table/pend_write]
set pend_read [flop u_core/u_table/pend_read]
lappend gates [list command_or_busy nand2 [list $no_command $not_busy] eco_command_or_busy \
  [list $table_err [[driver_of $no_command] getInst] [[driver_of $not_busy] getInst]]]
lappend gates [list no_write_read nor2 [list [pin_net $pend_write Q] [pin_net $pend_read Q]] eco_no_write_read \
  [list $table_err $pend_write $pend_read]]
set host_set_valid [flop u_core/u_table/host_set_valid]
set pend_valid [flop u_core/u_table/pend_valid]
lappend gates [list no_valid_or_set nor2 [list [pin_net $pend_valid Q] [pin_net $host_set_valid Q]] eco_no_valid_or_set \
  [list $table_err $pend_valid $host_set_valid]]
lappend gates [list pending nand2 [nets eco_no_write_read eco_no_valid_or_set] eco_pending [list $table_err]]
lappend gates [list no_command nor2 [nets eco_command_or_busy eco_pending] eco_no_command [list $table_err]]
lappend gates [list error_kept nor2 [list [dict get $old_d table_err] [lindex [nets eco_table_reset] 0]] eco_error_kept \
  [list $table_err [d_driver table_err]]]
lappend gates [list table_err_next nor2 [nets eco_no_command eco_error_kept] eco_table_err_next [list $table_err]]
lappend gates [list request_n inv [list $request] eco_request_n [list [[driver_of $request] getInst] $table_err]]
lappend gates [list table_reset nand2 [list reset [lindex [nets eco_request_n] 0]] eco_table_reset \
  [list $table_err $pend_write $pend_read]]
lappend gates [list table_reset_n inv [nets eco_table_reset] eco_table_reset_n [list $table_err]]

proc anchor {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# spares by distance
# Each kind is matched on its own, nearest pairs of gate and spare first,
# and a cluster gives at most one cell of a kind. The gates that form the
# command logic's reset choose first, because their nets reach every gated
# flop and the reset is the latest input of each.
set later [ord::microns_to_dbu 10000.0]
set pairs {}
foreach gate $gates {
  lassign $gate role kind inputs net_name cells
  lassign [anchor $cells] x y
  foreach spare $spares {
    lassign $spare inst cluster spare_kind
    if {$spare_kind eq $kind} {
      lassign [centre $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$role ni {request_n table_reset table_reset_n}} {
        incr distance $later
      }
      lappend pairs [list $distance $role $cluster $inst]
    }
  }
}
set chosen [dict create]
set used [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance role cluster inst
  set kind [lindex [lsearch -inline -index 0 $gates $role] 1]
  if {[dict exists $chosen $role] || [dict exists $used "$cluster $kind"]} {
    continue
  }
  dict set chosen $role [list $cluster $inst]
  dict set used "$cluster $kind" 1
}
foreach gate $gates {
  if {![dict exists $chosen [lindex $gate 0]]} {
    error "eco: no free [lindex $gate 1] spare for [lindex $gate 0]"
  }
}

# chains of new gates
# A gate that feeds or is fed by another new gate is moved to the free spare
# of its kind nearest all of its ends, over a few rounds, so that a chain
# does not run back and forth between clusters. The longest wire counts
# three times, since a long wire to a small gate breaks the antenna rule.
set producer [dict create]
foreach gate $gates {
  dict set producer [lindex $gate 3] [lindex $gate 0]
}
set links [dict create]
foreach gate $gates {
  lassign $gate role kind inputs
  dict set links $role {}
}
foreach gate $gates {
  lassign $gate role kind inputs
  foreach net $inputs {
    if {$net ne "reset" && [dict exists $producer [$net getName]]} {
      set other [dict get $producer [$net getName]]
      dict lappend links $role $other
      dict lappend links $other $role
    }
  }
}
set owner [dict create]
dict for {role choice} $chosen {
  lassign $choice cluster inst
  set kind [lindex [lsearch -inline -index 0 $gates $role] 1]
  dict set owner "$cluster $kind" $role
}
for {set round 0} {$round < 4} {incr round} {
  set moves 0
  foreach gate $gates {
    lassign $gate role kind inputs net_name cells
    set ends {}
    foreach inst $cells {
      lappend ends [centre $inst]
    }
    foreach other [dict get $links $role] {
      lappend ends [centre [lindex [dict get $chosen $other] 1]]
    }
    set best ""
    set best_cost 0
    foreach spare $spares {
      lassign $spare inst cluster spare_kind
      if {$spare_kind ne $kind} {
        continue
      }
      if {[dict exists $owner "$cluster $kind"] && [dict get $owner "$cluster $kind"] ne $role} {
        continue
      }
      lassign [centre $inst] spare_x spare_y
      set cost 0
      set longest 0
      foreach end $ends {
        lassign $end x y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        incr cost $distance
        set longest [expr {max($longest, $distance)}]
      }
      incr cost [expr {2 * $longest}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $cluster $inst]
        set best_cost $cost
      }
    }
    if {[lindex $best 1] ne [lindex [dict get $chosen $role] 1]} {
      dict unset owner "[lindex [dict get $chosen $role] 0] $kind"
      dict set owner "[lindex $best 0] $kind" $role
      dict set chosen $role $best
      incr moves
    }
  }
  puts "eco: chain round $round moved $moves gates"
}
set used [dict create]
dict for {key role} $owner {
  dict set used $key 1
}

global_route -start_incremental

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

set changes {}
foreach gate $gates {
  lassign $gate role kind inputs net_name cells
  lassign [dict get $chosen $role] cluster inst
  lassign [centre $inst] spare_x spare_y
  lassign [anchor $cells] x y
  set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]

  # rst_dp_n from the reset tree
  set resolved {}
  foreach net $inputs {
    if {$net eq "reset"} {
      # A copy one or more buffers below the root is taken, since the root is
      # an inverter that already drives the tree and a long wire there slowed
      # every reset path (-0.875 ns at slow in a trial). Each further level
      # counts as 150 um of wire.
      set net ""
      set net_cost 0
      foreach copy $reset_nets {
        set depth [dict get $reset_depth $copy]
        if {$depth == 0 || [load_count $copy] >= 8} {
          continue
        }
        foreach iterm [$copy getITerms] {
          lassign [centre [$iterm getInst]] pin_x pin_y
          set cost [expr {abs($pin_x - $spare_x) + abs($pin_y - $spare_y) + $depth * [ord::microns_to_dbu 150.0]}]
          if {$net eq "" || $cost < $net_cost} {
            set net $copy
            set net_cost $cost
          }
        }
      }
      if {$net eq ""} {
        error "eco: no copy of the datapath reset has room for $role"
      }
    }
    lappend resolved $net
  }

  $inst setDoNotTouch 0
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      touch [$iterm getNet]
      $iterm disconnect
      lappend pins [list [[$iterm getMTerm] getName] $iterm]
    }
  }
  foreach pin [lsort -index 0 $pins] net $resolved {
    [lindex $pin 1] connect $net
    touch $net
  }
  set out [dict get $new_nets $net_name]
  [$inst findITerm Y] connect $out
  touch $out
  set input_names {}
  foreach net $resolved {
    lappend input_names [plain_name [$net getName]]
  }
  lappend changes [list $role $cluster [plain_name [$inst getName]] $kind [join $input_names ,] $net_name \
    [format %.1f [ord::dbu_to_microns $distance]]]
}

# flop D pins onto the gated nets
foreach name {pend_write pend_read pend_valid wait_read wait_valid table_rd_valid table_err mem_wen} {
  set iterm [[flop u_core/u_table/$name] findITerm D]
  $iterm disconnect
  $iterm connect [dict get $new_nets eco_${name}_next]
  touch [dict get $old_d $name]
}

# REV bits
# A bit that changes moves from its kept tie cell to the open tie of the
# other value beside it, as check_rev_ties pairs them.
set file [open $revision_file]
set text [read $file]
close $file
if {![regexp {localparam\s+\[15:0\]\s+REVISION\s*=\s*16'h([0-9A-Fa-f_]+)\s*;} $text -> digits]} {
  error "eco: no 16-bit REVISION in $revision_file"
}
set revision [scan [string map {_ {}} $digits] %x]
set open_ties {}
foreach name $names {
  set inst [dict get $instances $name]
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tiehi sg13g2_tielo} && [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet] eq "NULL"} {
    lappend open_ties $inst
  }
}
set rev_moves 0
for {set bit 0} {$bit < 16} {incr bit} {
  set net [$block findNet "u_core\\/u_spi_regs\\/u_rev_$bit\\/value"]
  if {$net eq "NULL"} {
    error "eco: no net for REV bit $bit"
  }
  set kept [[driver_of $net] getInst]
  set value [expr {($revision >> $bit) & 1}]
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  if {[[$kept getMaster] getName] eq $master} {
    continue
  }
  set best ""
  set best_distance 0
  lassign [centre $kept] x y
  foreach other $open_ties {
    if {[[$other getMaster] getName] ne $master} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > [ord::microns_to_dbu 10.0]} {
    error "eco: no open $master within 10 um of REV bit $bit"
  }
  set open_ties [lsearch -all -inline -not -exact $open_ties $best]
  $kept setDoNotTouch 0
  $best setDoNotTouch 0
  [driver_of $net] disconnect
  [$best findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  $kept setDoNotTouch 1
  $best setDoNotTouch 1
  touch $net
  incr rev_moves
  lappend changes [list rev_$bit - [plain_name [$best getName]] [string range $master 7 end] - \
    [plain_name [$net getName]] [format %.1f [ord::dbu_to_microns $best_distance]]]
}
puts [format "eco: REV 0x%04X, %d bits moved to the tie beside them" $revision $rev_moves]

# routing of the touched nets
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed"
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_flops "global route"

# detailed route
# The router routes the touched nets and may move the wires of neighbours
# that they meet, on the metal layers only.
set_thread_count 6
detailed_route -output_drc $build_dir/${output}_drc.rpt -verbose 1

# antennas
# A diode would be a new cell, and repair_antennas places no jumper once
# the nets carry detailed routes (GRT-0121), and a net routed again alone
# kept its path. A gate on a net that breaks the rule therefore moves to
# the free spare of its kind nearest the far end of that net, its old spare
# goes back to its cluster's ties, and the nets of both are routed again.
proc antenna_pins {report} {
  check_antennas -report_file $report
  set pairs {}
  set net ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {$net ne "" && [regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} {
      lappend pairs [list $net $inst]
      set net ""
    }
  }
  close $file
  return $pairs
}

proc role_of {inst} {
  global chosen
  dict for {role choice} $chosen {
    if {[lindex $choice 1] eq $inst} {
      return $role
    }
  }
  return ""
}

proc move_gate {role toward} {
  global chosen used gates spares block touched retouched
  lassign [dict get $chosen $role] cluster inst
  set kind [lindex [lsearch -inline -index 0 $gates $role] 1]
  lassign [centre $toward] x y
  set best ""
  foreach spare $spares {
    lassign $spare other other_cluster other_kind
    if {$other_kind ne $kind || [dict exists $used "$other_cluster $kind"]} {
      continue
    }
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_cluster $other_cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind spare to move $role to"
  }
  set tie [$block findNet [expr {$kind eq "nand2" ? "${cluster}_high" : "${cluster}_low"}]]
  if {$tie eq "NULL"} {
    error "eco: no tie net of $cluster"
  }
  $best setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set target [$best findITerm $pin]
    if {[$target getNet] ne "NULL"} {
      dict set retouched [[$target getNet] getName] [$target getNet]
      $target disconnect
    }
    $iterm disconnect
    $target connect $net
    dict set retouched [$net getName] $net
    if {[$iterm isInputSignal]} {
      $iterm connect $tie
      dict set retouched [$tie getName] $tie
    }
  }
  $inst setDoNotTouch 1
  dict unset used "$cluster $kind"
  dict set used "$best_cluster $kind" 1
  dict set chosen $role [list $best_cluster $best]
  puts "eco: $role moved from [plain_name [$inst getName]] to [plain_name [$best getName]]"
  return [plain_name [$best getName]]
}

set rounds 0
set moved {}
while {[llength [set pairs [antenna_pins $build_dir/${output}_antenna.rpt]]] > 0 && $rounds < 3} {
  set retouched [dict create]
  foreach pair $pairs {
    lassign $pair name pin_inst
    set net [$block findNet $name]
    set sink [$block findInst $pin_inst]
    set driver [driver_of $net]
    set driver_inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$driver_inst ne "" && [set role [role_of $driver_inst]] ne ""} {
      lappend moved "$role to [move_gate $role $sink]"
    } elseif {[set role [role_of $sink]] ne "" && $driver_inst ne ""} {
      lappend moved "$role to [move_gate $role $driver_inst]"
    } else {
      error "eco: antenna on [plain_name $name] at $pin_inst, which no new gate drives or takes"
    }
  }
  dict for {name net} $retouched {
    dict set touched $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build_dir/${output}_drc.rpt -verbose 1
  incr rounds
}
foreach role [dict keys $chosen] {
  lassign [dict get $chosen $role] cluster inst
  set index [lsearch -index 0 $changes $role]
  if {$index >= 0} {
    lset changes $index 1 $cluster
    lset changes $index 2 [plain_name [$inst getName]]
  }
}
set antenna_nets [check_antennas -report_file $build_dir/${output}_antenna.rpt]

# every touched net must carry wires
set unrouted 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco: [plain_name $name] has no wire"
    incr unrouted
  }
}

# change table for the records
set table [open $build_dir/${output}_changes.txt w]
puts $table [format "%-16s %-12s %-22s %-6s %-58s %-24s %s" role cluster cell kind inputs output "distance (um)"]
foreach change $changes {
  puts $table [format "%-16s %-12s %-22s %-6s %-58s %-24s %s" {*}$change]
}
puts $table ""
puts $table "nets changed or added: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $table "  [plain_name $name]"
}
close $table
puts "eco: [llength $changes] cells connected, [dict size $touched] nets changed or added"
foreach change $changes {
  puts "eco: $change"
}

set markers 0
set report [open $build_dir/${output}_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
set cells [llength [$block getInsts]]
puts "eco $output: $markers DRC markers, $antenna_nets antenna nets after $rounds antenna rounds (moved: [join $moved {; }]), $unrouted touched nets without wires, $cells cells"
save_stage $output
if {$cells != $start_cells} {
  error "eco $output holds $cells cells, the start held $start_cells"
}
if {$markers > 0 || $antenna_nets > 0 || $unrouted > 0} {
  error "eco $output left $markers DRC markers, $antenna_nets antenna nets and $unrouted touched nets without wires"
}

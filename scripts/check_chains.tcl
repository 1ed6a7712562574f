read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc name {inst} {
  return [$inst getName]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc pin_of {iterm} {
  return [[$iterm getMTerm] getName]
}

# The spare flops (spare_*) are tied off and join no chain,
# and scripts/check_spares.tcl checks them.
proc is_flop {inst} {
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

proc is_latch {inst} {
  return [expr {[$inst findITerm GATE_N] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

# buffers, delay cells and inverters that repair may put on a scan path
proc pass_cell {inst} {
  set master [master_of $inst]
  if {[regexp {_(buf|dlygate\w*|dlyb\w*)_\d+$} $master]} {
    return buffer
  }
  if {[regexp {_inv_\d+$} $master]} {
    return inverter
  }
  return ""
}

# cached net drivers
set drivers {}
proc driver_of {net} {
  global drivers
  if {[dict exists $drivers $net]} {
    return [dict get $drivers $net]
  }
  set found NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found $iterm
      break
    }
  }
  dict set drivers $net $found
  return $found
}

proc pad_net {port pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set iterm [[$iterm getInst] findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "no pad cell with $pin on port $port"
}

# loads across buffers and inverters, with their parity
proc loads_of {net} {
  set loads {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [pass_cell $inst]
      if {$kind ne "" && [pin_of $iterm] eq "A"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$kind eq "inverter" ? !$parity : $parity}]]
          }
        }
      } else {
        lappend loads [list $iterm $parity]
      }
    }
  }
  return $loads
}

# source across buffers and inverters, with its parity
proc source_of {net} {
  set parity 0
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list $net $parity]
    }
    set inst [$driver getInst]
    set kind [pass_cell $inst]
    if {$kind eq ""} {
      return [list $net $parity]
    }
    if {$kind eq "inverter"} {
      set parity [expr {!$parity}]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "[$net getName] is behind more than 200 buffers"
}

# clock tree and edge
# A tree is named by the first mux or pad behind buffers, inverters and
# clock gates, because in shift every test mux carries a tree of its own.
proc clock_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {none 0}
  }
  set inverted 0
  for {set depth 0} {$depth < 200} {incr depth} {
    lassign [source_of $net] net parity
    set inverted [expr {$inverted ^ $parity}]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    if {[regexp {_s?lgcp_} [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [name $inst] $inverted]
    }
  }
  error "clock behind more than 200 cells"
}

# scan cells
set flops {}
set clock {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
    dict set clock $inst [clock_of [$inst findITerm CLK]]
  }
}
puts "scan flops: [llength $flops]"

# chain ends
set ports {}
for {set k 0} {$k < 6} {incr k} {
  lappend ports [list rx_i_data\[$k\] tx_a_data\[$k\]]
}
for {set k 0} {$k < 6} {incr k} {
  lappend ports [list rx_q_data\[$k\] tx_b_data\[$k\]]
}
set scan_out_of {}
foreach pair $ports {
  set out_net [pad_net [lindex $pair 1] c2p]
  foreach iterm [$out_net getITerms] {
    if {[pin_of $iterm] eq "c2p"} {
      dict set scan_out_of [$iterm getInst] [lindex $pair 1]
    }
  }
}

# scan successors and scan-out pads of a net
proc successors {net} {
  global scan_out_of
  set next {}
  set pads {}
  foreach load [loads_of $net] {
    lassign $load iterm parity
    set inst [$iterm getInst]
    set pin [pin_of $iterm]
    if {($pin eq "SCD" && [is_flop $inst]) || ($pin eq "D" && [is_latch $inst])} {
      lappend next [list $inst $parity]
    } elseif {[dict exists $scan_out_of $inst]} {
      lappend pads [list [dict get $scan_out_of $inst] $parity]
    }
  }
  return [list $next $pads]
}

set on_chain {}
set chains 0
set lockup_total 0
for {set k 0} {$k < [llength $ports]} {incr k} {
  lassign [lindex $ports $k] scan_in scan_out
  set label "chain $k ($scan_in to $scan_out)"

  # capture flop: D and SCD both on the RX pad net
  set captures {}
  foreach load [loads_of [pad_net $scan_in p2c]] {
    lassign $load iterm parity
    if {[pin_of $iterm] eq "SCD" && [is_flop [$iterm getInst]] && !$parity} {
      lappend captures [$iterm getInst]
    }
  }
  if {[llength $captures] != 1} {
    fail "$label: $scan_in reaches [llength $captures] scan inputs, not one"
    continue
  }
  set flop [lindex $captures 0]
  set functional 0
  foreach load [loads_of [pad_net $scan_in p2c]] {
    lassign $load iterm parity
    if {[$iterm getInst] eq $flop && [pin_of $iterm] eq "D"} {
      set functional 1
    }
  }
  if {!$functional} {
    fail "$label: [name $flop] starts the chain but does not capture $scan_in"
  }

  # walk to the scan-out pad
  set length 0
  set rising 0
  set cycles 0
  set previous_inverted 0
  set lockups 0
  set trees [list [lindex [dict get $clock $flop] 0]]
  set ended 0
  while {1} {
    if {[dict exists $on_chain $flop]} {
      fail "$label: [name $flop] is already on [dict get $on_chain $flop]"
      break
    }
    dict set on_chain $flop $label
    incr length
    lassign [dict get $clock $flop] tree inverted
    if {!$inverted} {
      incr rising
    }

    # shift cycles
    # A falling-edge flop after a rising-edge one captures in the same
    # cycle, and each further falling-edge flop adds a cycle.
    if {!$inverted || ($length > 1 && $previous_inverted)} {
      incr cycles
    }
    set previous_inverted $inverted
    lassign [successors [[$flop findITerm Q] getNet]] next pads
    if {[llength $pads] > 0} {
      lassign [lindex $pads 0] pad parity
      if {[llength $pads] > 1 || $pad ne $scan_out} {
        fail "$label: ends at [join [lsearch -all -inline -index 0 -subindices $pads *] {, }] through [name $flop]"
      } elseif {$parity} {
        fail "$label: $scan_out shows [name $flop] inverted"
      } elseif {[llength $next] > 0} {
        fail "$label: [name $flop] drives the scan-out pad and further scan inputs"
      }
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      fail "$label: [name $flop] feeds [llength $next] scan inputs after $length flops"
      break
    }
    lassign [lindex $next 0] successor parity
    set through_latch 0
    if {[is_latch $successor]} {
      set latch $successor
      set through_latch 1
      incr lockups
      lassign [clock_of [$latch findITerm GATE_N]] gate_tree gate_inverted
      if {$gate_tree ne $tree || $gate_inverted != $inverted} {
        fail "$label: lockup [name $latch] is clocked by $gate_tree, not by the launching tree $tree"
      }
      set reset [$latch findITerm RESET_B]
      set reset_driver [expr {[$reset getNet] eq "NULL" ? "NULL" : [driver_of [$reset getNet]]}]
      if {$reset_driver eq "NULL" || ![string match *tiehi* [master_of [$reset_driver getInst]]]} {
        fail "$label: lockup [name $latch] has RESET_B not tied high"
      }
      lassign [successors [[$latch findITerm Q] getNet]] next pads
      if {[llength $next] != 1 || [llength $pads] > 0 || [is_latch [lindex $next 0 0]]} {
        fail "$label: lockup [name $latch] does not feed exactly one scan flop"
        break
      }
      lassign [lindex $next 0] successor latch_parity
      set parity [expr {$parity ^ $latch_parity}]
    }
    if {$parity} {
      fail "$label: the scan path from [name $flop] to [name $successor] is inverted"
    }

    # lockup at each change of tree
    # A falling-edge flop may hand over to a rising-edge one without a
    # lockup, because the capture edge comes half a period later.
    lassign [dict get $clock $successor] next_tree next_inverted
    if {$next_tree ne $tree} {
      if {$next_tree ni $trees} {
        lappend trees $next_tree
      }
      if {!$through_latch && !($inverted && !$next_inverted)} {
        fail "$label: [name $flop] ($tree) feeds [name $successor] ($next_tree) without a lockup"
      }
    }

    set flop $successor
  }
  if {!$ended} {
    continue
  }
  incr chains
  incr lockup_total $lockups
  puts [format "chain %2d: %-12s to %-12s %4d flops, %4d rising edge, %4d shift cycles, %d lockups, %d clock trees" \
    $k $scan_in $scan_out $length $rising $cycles $lockups [llength $trees]]
}

# every flop on one chain
set off 0
foreach flop $flops {
  if {![dict exists $on_chain $flop]} {
    incr off
    if {$off <= 10} {
      fail "[name $flop] is on no chain"
    }
  }
}
if {$off > 10} {
  fail "[expr {$off - 10}] more flops are on no chain"
}
if {$chains != 12} {
  fail "$chains complete chains, expected 12"
}

# synchronizer first stages
# Each first stage may feed its own second stage alone, on D and on SCD,
# across any hold buffers.
set pairs 0
foreach flop $flops {
  if {![string match *sync_q1* [name $flop]]} {
    continue
  }
  set pins {}
  set second ""
  foreach load [loads_of [[$flop findITerm Q] getNet]] {
    set iterm [lindex $load 0]
    lappend pins "[name [$iterm getInst]]/[pin_of $iterm]"
    if {[pin_of $iterm] eq "D" && [is_flop [$iterm getInst]]} {
      set second [name [$iterm getInst]]
    }
  }
  if {$second eq "" || [lsort $pins] ne [lsort [list $second/D $second/SCD]]} {
    fail "synchronizer first stage [name $flop] feeds [join $pins {, }]"
  } else {
    incr pairs
  }
}

# scan enable
set scan_enable [pad_net scan_en p2c]
set wrong 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lassign [source_of $net] net parity
  }
  if {$net eq "NULL" || $net ne $scan_enable || $parity} {
    incr wrong
    if {$wrong <= 10} {
      fail "SCE of [name $inst] is not on scan_en"
    }
  }
}

puts "chains: $chains, flops on chains: [dict size $on_chain] of [llength $flops], lockups: $lockup_total, synchronizer pairs: $pairs"
if {$failures > 0} {
  puts "FAIL $failures scan chain checks failed"
  exit 1
}
puts "PASS scan chains"

# deliberate faults for check_chains and scan_shift, on a copy of the chain database
source flow/settings.tcl
read_db $build_dir/5_5_chains.odb
set block [ord::get_db_block]

proc launch_flop {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set out [[$iterm getInst] findITerm c2p]
    if {$out eq "NULL"} {
      continue
    }
    set net [$out getNet]
    for {set depth 0} {$depth < 10} {incr depth} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {[$driver findITerm SCD] ne "NULL"} {
        return $driver
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  error "no launch flop found for $port"
}

# chains 0 and 1 swap their last flops
set first [[launch_flop {tx_a_data[0]}] findITerm SCD]
set second [[launch_flop {tx_a_data[1]}] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# one lockup latch bypassed
set latches {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GATE_N] ne "NULL"} {
    lappend latches [list [$inst getName] $inst]
  }
}
set bypassed 0
foreach item [lsort -decreasing -index 0 $latches] {
  set latch [lindex $item 1]
  if {$bypassed} {
    break
  }
  foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set launch_net [[$latch findITerm D] getNet]
      $iterm disconnect
      [$latch findITerm D] disconnect
      $iterm connect $launch_net
      puts "bypassed [$latch getName]"
      set bypassed 1
      break
    }
  }
}

# a flop put between a synchronizer's two stages
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc move_scan_input {flop net} {
  set iterm [$flop findITerm SCD]
  $iterm disconnect
  $iterm connect $net
}

set firsts {}
foreach inst [$block getInsts] {
  if {[string match *sync_q1* [$inst getName]]} {
    lappend firsts [list [$inst getName] $inst]
  }
}
foreach item [lsort -index 0 $firsts] {
  set first_stage [lindex $item 1]
  set first_q [[$first_stage findITerm Q] getNet]
  set second_stage [scan_load $first_q]
  set between [scan_load [[$second_stage findITerm Q] getNet]]
  if {$between eq "NULL" || [$between findITerm CLK] eq "NULL"} {
    continue
  }
  set after [scan_load [[$between findITerm Q] getNet]]
  if {$after eq "NULL" || [$after findITerm CLK] eq "NULL"} {
    continue
  }
  move_scan_input $between $first_q
  move_scan_input $second_stage [[$between findITerm Q] getNet]
  move_scan_input $after [[$second_stage findITerm Q] getNet]
  puts "[$between getName] put after [$first_stage getName]"
  break
}

# one scan enable cut
foreach inst [$block getInsts] {
  if {[string match *u_spi_regs* [$inst getName]] && [$inst findITerm SCE] ne "NULL"} {
    [$inst findITerm SCE] disconnect
    puts "scan enable cut at [$inst getName]"
    break
  }
}

write_db $build_dir/chain_fault.odb

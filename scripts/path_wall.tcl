source flow/settings.tcl
source flow/common.tcl

# report and failures
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc fail {message} {
  say "FAIL $message"
  incr ::failures
}

proc stop {} {
  say "path_wall: $::failures failures"
  close $::report
  exit 1
}

# path kinds
# A path starts or ends at a port, a register or an SRAM. Groups are named
# by the kinds and clocks at both ends.
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[dict exists $::srams [get_full_name [get_cells -of_objects $pin]]]} {
    return sram
  }
  return reg
}

proc group_of {path_end} {
  set start_kind [pin_kind [get_property $path_end startpoint]]
  set end_kind [pin_kind [get_property $path_end endpoint]]
  if {$start_kind eq "port"} {
    return inputs
  }
  if {$end_kind eq "port"} {
    return outputs
  }
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  if {$start_clock eq "NULL" || $end_clock eq "NULL"} {
    return ""
  }
  set from [get_name $start_clock]
  set to [get_name $end_clock]
  if {$from eq $to} {
    if {$from eq "CORE_CLK"} {
      return ${start_kind}_to_$end_kind
    }
    return ${from}_domain
  }
  if {[list $from $to] in $::bounds} {
    return bound_${from}_to_$to
  }
  return ${from}_to_$to
}

proc launch_pins {clock kinds} {
  set pins {}
  if {[dict exists $::launch $clock]} {
    foreach pin [dict get $::launch $clock] {
      if {[pin_kind $pin] in $kinds} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc capture_pins {clock kinds} {
  set pins {}
  if {[dict exists $::capture $clock]} {
    dict for {name pin} [dict get $::capture $clock] {
      if {[pin_kind $pin] in $kinds} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Each group is a name, a description, its -from and -to arguments and
# whether it must have hold paths.
proc add_group {name text from to hold} {
  lappend ::groups [list $name $text $from $to $hold]
}

# near-critical CORE_CLK endpoints
# Endpoint pins whose worst setup check is against CORE_CLK are counted at
# or below each margin, negative slack included.
proc count_near {path_end} {
  set end_clock [get_property $path_end endpoint_clock]
  if {$end_clock eq "NULL" || [get_name $end_clock] ne "CORE_CLK"} {
    return
  }
  if {[$path_end check_role] ni {setup "output setup"} || [$path_end is_path_delay]} {
    return
  }
  incr ::near_total
  set slack [expr {[$path_end slack] * 1e9}]
  foreach margin $::margins {
    if {$slack <= $margin} {
      dict incr ::near $margin
    }
  }
}

proc ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

# report file
# An old report is removed first, so that a run that stops early leaves no
# report of another run.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set report_path build/handoff/path_wall_${mode}_${corner}.txt
if {[info exists ::env(REPORT)]} {
  set report_path $::env(REPORT)
}
file mkdir [file dirname $report_path]
file delete $report_path
set report [open $report_path w]
set failures 0

# inputs
if {$corner ni {slow fast}} {
  fail "CORNER must be slow or fast, not $corner"
}
if {$mode ni {func shift}} {
  fail "MODE must be func or shift, not $mode"
}
set sdc_file constraints/pamir_$mode.sdc
if {![info exists ::env(ODB)]} {
  fail "ODB is not set"
} elseif {![file readable $::env(ODB)]} {
  fail "database $::env(ODB) is missing"
}
if {[info exists ::env(SPEF)] && ![file readable $::env(SPEF)]} {
  fail "parasitics $::env(SPEF) are missing"
}
if {$failures > 0} {
  stop
}

# A session that stops on a tool error still ends with a FAIL line.
if {[catch {

  # Forwarded-clock latency mixes corners when several are loaded, so each
  # session reads exactly one corner.
  read_libraries $corner
  read_db $::env(ODB)

  # Before the tree one net drives hundreds of register clock pins, and the
  # clocks stay ideal as in placement. The tree's leaves drive eight at most.
  set clock_fanout [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      dict incr clock_fanout [get_full_name $net]
    }
  }
  set widest 0
  dict for {net count} $clock_fanout {
    set widest [expr {max($widest, $count)}]
  }
  if {$widest <= 64} {
    set ::clock_tree_built 1
    set clocks propagated
  } else {
    set clocks "ideal, no clock tree (a net drives $widest register clock pins)"
  }
  read_sdc $sdc_file
  if {![info exists ::clock_tree_built]} {
    set_propagated_clock [get_clocks -quiet {TXCLK_DIV TXCLK}]
  }
  source $platform_dir/setRC.tcl
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # RXCLK, DCLK and SCK share no period with CORE_CLK, and the warning
  # repeats at every path search.
  suppress_message STA 1010

  say "Generated by scripts/path_wall.tcl from $::env(ODB) and $sdc_file, $corner corner, $mode mode"
  say "parasitics: $parasitics"
  say "clocks: $clocks"

  # launch pins by clock
  # Registers and SRAMs launch from their clock pins. Pins are used rather
  # than instances, because the return buffer has a port on each of two
  # clocks. A pin's clock honours case analysis.
  set launch [dict create]
  set srams [dict create]
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      dict lappend launch [get_name $clock] $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    dict set srams [get_full_name $cell] 1
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      foreach clock [get_property $pin clocks] {
        dict lappend launch [get_name $clock] $pin
      }
    }
  }

  # clock-crossing bounds of the constraints
  # Each set_max_delay between two clocks is a group of its own. Its hold
  # check is expected only where no set_false_path -hold covers the pair.
  set sdc_channel [open $sdc_file]
  set sdc_text [read $sdc_channel]
  close $sdc_channel
  set bounds {}
  set hold_false {}
  set clock_pair {-from \[get_clocks (\S+)\] -to \[get_clocks (\S+)\]}
  foreach line [split $sdc_text "\n"] {
    if {[regexp "^set_max_delay .*$clock_pair" $line -> from to]} {
      lappend bounds [list $from $to]
    } elseif {[regexp "^set_false_path -hold $clock_pair" $line -> from to]} {
      lappend hold_false [list $from $to]
    }
  }

  # every endpoint's worst path
  # Each endpoint's worst setup and hold path is sorted into a group, so that
  # no endpoint is left out. Path ends die at the next search, so the near
  # count is taken here too.
  set margins {0.1 0.2 0.5}
  set near [dict create 0.1 0 0.2 0 0.5 0]
  set near_total 0
  set capture [dict create]
  set group_ends [dict create]
  foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set group [group_of $path_end]
      set end [get_property $path_end endpoint]
      if {$group eq ""} {
        fail "[get_full_name [get_property $path_end startpoint]] to [get_full_name $end] has no clock at one end"
        continue
      }
      dict incr group_ends $group
      set end_clock [get_property $path_end endpoint_clock]
      if {$end_clock ne "NULL" && [pin_kind $end] ne "port"} {
        dict set capture [get_name $end_clock] [get_full_name $end] $end
      }
      if {$delay eq "max" && $mode eq "func" && $corner eq "slow"} {
        count_near $path_end
      }
    }
  }

  # groups
  # The groups of the CORE_CLK registers and SRAMs, the bounds and the ports
  # are expected in every run. A group that only an endpoint's worst path
  # shows is searched as well.
  set groups {}
  add_group reg_to_reg "CORE_CLK register to register" \
    [list -from [launch_pins CORE_CLK reg]] [list -to [capture_pins CORE_CLK reg]] 1
  add_group reg_to_sram "CORE_CLK register to SRAM" \
    [list -from [launch_pins CORE_CLK reg]] [list -to [capture_pins CORE_CLK sram]] 1
  add_group sram_to_reg "CORE_CLK SRAM to register" \
    [list -from [launch_pins CORE_CLK sram]] [list -to [capture_pins CORE_CLK reg]] 1
  foreach pair $bounds {
    lassign $pair from to
    add_group bound_${from}_to_$to "$from to $to registers and SRAMs under their max-delay bound" \
      [list -from [launch_pins $from {reg sram}]] [list -to [capture_pins $to {reg sram}]] \
      [expr {$pair ni $hold_false}]
  }
  add_group inputs "inputs to registers" [list -from [all_inputs -no_clocks]] {} 1
  add_group outputs "registers to outputs" {} [list -to [all_outputs]] 1
  set expected {}
  foreach group $groups {
    lappend expected [lindex $group 0]
  }

  foreach name [lsort [dict keys $group_ends]] {
    if {$name in $expected} {
      continue
    }
    if {[regexp {^(\S+)_domain$} $name -> clock]} {
      add_group $name "$clock registers and SRAMs among themselves" \
        [list -from [launch_pins $clock {reg sram}]] [list -to [capture_pins $clock {reg sram}]] 0
    } elseif {[regexp {^(\S+)_to_(\S+)$} $name -> from to] && [dict exists $launch $from]} {
      add_group $name "$from to $to registers and SRAMs" \
        [list -from [launch_pins $from {reg sram}]] [list -to [capture_pins $to {reg sram}]] 0
    } else {
      fail "$name: [dict get $group_ends $name] endpoint paths fall outside every group"
    }
  }

  # the wall
  # One line a path: check, group, startpoint, endpoint, slack, required and
  # arrival in ns, and the check's role where it is not a plain setup or hold.
  say ""
  say "# check group startpoint endpoint slack_ns required_ns arrival_ns \[role\]"
  set count 5
  foreach group $groups {
    lassign $group name text from to hold
    set status [expr {$name in $expected ? "expected" : "also found"}]
    say ""
    say "group $name: $text ($status)"
    foreach {check delay} {setup max hold min} {
      if {($from ne "" && [lindex $from 1] eq "") || ($to ne "" && [lindex $to 1] eq "")} {
        set path_ends {}
      } else {
        set path_ends [find_timing_paths {*}$from {*}$to -path_delay $delay \
          -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
      }
      if {[llength $path_ends] == 0} {
        if {$status eq "expected" && ($check eq "setup" || $hold)} {
          fail "$check $name: no path"
        } elseif {$check eq "hold" && $status eq "expected"} {
          say "$check $name none, set_false_path -hold"
        } else {
          say "$check $name none"
        }
        continue
      }
      foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
        set role [$path_end check_role]
        if {$role eq $check || $role eq "output $check"} {
          set role ""
        }
        if {[$path_end is_path_delay]} {
          set role [string trim "$role ${delay}_delay"]
        }
        say [string trim [format "%s %s %s %s %s %s %s %s" $check $name \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
          [ns [$path_end slack]] [ns [$path_end data_required_time]] [ns [$path_end data_arrival_time]] $role]]
      }
    }
  }

  if {$mode eq "func" && $corner eq "slow"} {
    say ""
    if {$near_total == 0} {
      fail "no CORE_CLK setup endpoint to count"
    }
    foreach margin $margins {
      say [format "CORE_CLK setup endpoints within %.1f ns of zero slack: %d of %d pins" \
        $margin [dict get $near $margin] $near_total]
    }
  }

} message]} {
  fail "stopped: [lindex [split $message "\n"] 0]"
}

say ""
if {$failures > 0} {
  stop
}
say "path_wall: [llength $groups] groups, [llength $expected] expected, each with paths"
close $report

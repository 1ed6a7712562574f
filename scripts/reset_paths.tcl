source flow/settings.tcl
source flow/common.tcl

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc fail {message} {
  say "FAIL $message"
  incr ::failures
}

set failures 0
file mkdir build/reset_paths
set report_name reset_paths
if {[info exists ::env(REPORT_NAME)]} {
  set report_name $::env(REPORT_NAME)
}
set report [open build/reset_paths/$report_name.txt w]

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database given in ODB"
  exit 1
}

# one corner a session; the routed database is read with sign-off's
# parasitics and the built clock tree
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$corner ni {slow fast}} {
  fail "CORNER must be slow or fast, not $corner"
  exit 1
}
read_libraries $corner
read_db $::env(ODB)
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc constraints/pamir_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
say "reset_paths: $corner corner, [expr {[info exists ::env(SPEF)] ? {extracted parasitics} : {no wire parasitics}}]"

# soft resets
# Each soft reset is a CTRL bit, its request, whose register clears the
# reset synchronizers of the domains that the reset reaches. Where the
# request clears a synchronizer, the reset asserts at a moment that static
# timing does not follow, so with the request held no path may lead from a
# register that it clears to one that it keeps. Where a synchronizer takes
# the request as data, the reset asserts on that synchronizer's clock edge,
# and its paths through the clear-to-output arcs are timed.
set resets {
  rx {u_core/u_spi_regs/ctrl[0]}
  dec {u_core/u_spi_regs/ctrl[1]}
  core {u_core/u_spi_regs/ctrl[2]}
}
# the register held during the check, the request itself unless named
set holds $resets
if {[info exists ::env(RESET_HOLDS)]} {
  set holds [dict merge $holds $::env(RESET_HOLDS)]
}

set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\/ / \\[ [ \\] ]} $name]
}

set sta_cells [dict create]
foreach cell [get_cells *] {
  dict set sta_cells [plain [get_full_name $cell]] $cell
}

proc net_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_clock_gate {inst} {
  return [string match "*lgcp*" [[$inst getMaster] getName]]
}

# registers with a live clear or set pin, and the rest
set with_reset [dict create]
set without_reset [dict create]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    dict set macros [plain [$inst getName]] $inst
  }
  if {![$master isSequential] || [$master getType] eq "BLOCK"} {
    continue
  }
  set name [plain [$inst getName]]
  set live 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        set live 1
      }
    }
  }
  if {$live} {
    dict set with_reset $name 1
  } else {
    dict set without_reset $name $inst
  }
}

# Registers cleared from the request, through logic and through the reset
# unit's own registers and the reset synchronizers. A register reached on
# its clear pin through a synchronizer cleared by the request is cleared at
# the request; one reached through a register that takes the request as
# data is cleared on that register's clock edge.
proc cleared_from {request_inst} {
  set queue {}
  foreach net [net_outputs $request_inst] {
    lappend queue [list $net async]
  }
  set seen [dict create]
  set async [dict create]
  set synchronous [dict create]
  set launch [dict create]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net kind
    set key "[$net getName] $kind"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name [plain [$inst getName]]
      if {[$master getType] eq "BLOCK"} {
        continue
      }
      if {![$master isSequential]} {
        foreach out [net_outputs $inst] {
          lappend queue [list $out $kind]
        }
        continue
      }
      set passes [expr {[string match "*reset_sync/*" $name] || [string match "u_core/u_clock_reset/*" $name]}]
      if {$pin in {RESET_B SET_B}} {
        if {$kind eq "async"} {
          dict set async $name 1
        } else {
          dict set synchronous $name 1
        }
        if {$passes} {
          foreach out [net_outputs $inst] {
            lappend queue [list $out $kind]
          }
        }
      } elseif {$passes && $pin eq "D"} {
        dict set launch $name 1
        dict set synchronous $name 1
        foreach out [net_outputs $inst] {
          lappend queue [list $out synchronous]
        }
      }
    }
  }
  foreach name [dict keys $async] {
    dict unset synchronous $name
    dict unset launch $name
  }
  return [list $async $synchronous $launch]
}

# Registers without a reset count as cleared where every register with a
# reset in their unit is cleared, and clock gates where every register that
# they clock is. Such registers hold data that their unit's cleared
# registers qualify.
proc unit_of {name} {
  return [join [lrange [split $name /] 0 1] /]
}

proc clocked_by {gate} {
  set sinks {}
  set queue [net_outputs $gate]
  set seen [dict create]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "scan_lockup_*" [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
        lappend sinks [plain [$inst getName]]
      } else {
        lappend queue {*}[net_outputs $inst]
      }
    }
  }
  return $sinks
}

proc add_unreset {cleared} {
  global with_reset without_reset
  set units [dict create]
  dict for {name _} $with_reset {
    set unit [unit_of $name]
    if {![dict exists $units $unit]} {
      dict set units $unit 1
    }
    if {![dict exists $cleared $name]} {
      dict set units $unit 0
    }
  }
  set added [dict create]
  dict for {name inst} $without_reset {
    if {[is_clock_gate $inst]} {
      continue
    }
    set unit [unit_of $name]
    if {[dict exists $units $unit] && [dict get $units $unit]} {
      dict set added $name 1
    }
  }
  dict for {name inst} $without_reset {
    if {![is_clock_gate $inst]} {
      continue
    }
    set sinks [clocked_by $inst]
    set all [expr {[llength $sinks] > 0}]
    foreach sink $sinks {
      if {![dict exists $cleared $sink] && ![dict exists $added $sink]} {
        set all 0
      }
    }
    if {$all} {
      dict set added $name 1
    }
  }
  return $added
}

# A macro port whose write enable is tied low only reads, so its inputs
# keep no state.
proc read_port_pin {pin} {
  set name [plain [get_full_name [get_cells -of_objects $pin]]]
  if {![dict exists $::macros $name]} {
    return 0
  }
  set inst [dict get $::macros $name]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    return 0
  }
  set port [lindex [split [get_name $pin] _] 0]
  set enable [$inst findITerm ${port}_WEN]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    return 0
  }
  set driver [[$enable getNet] getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}]
}

# endpoints reached from the cleared registers that belong to registers
# and macros outside them
# Scan data and enable pins and the lockup latches between chains take part
# only in shift, since functional mode holds scan_en low, so they are left
# out as endpoints and as clock-gate sinks.
proc kept_ends {cleared paths} {
  set ends {}
  foreach path_end $paths {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_name $pin] in {SCD SCE} || [string match "scan_lockup_*" [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    set inst_name [plain [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $cleared $inst_name] || [read_port_pin $pin]} {
      continue
    }
    lappend ends $path_end
  }
  return $ends
}

proc ns {value} {
  return [format %.3f $value]
}

set limit 100000
proc find_register {name} {
  foreach inst [$::block getInsts] {
    if {[string first "${name}\$" [plain [$inst getName]]] == 0 && [[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  return NULL
}

dict for {reset request} $resets {
  set request_inst [find_register $request]
  set hold_inst [find_register [dict get $holds $reset]]
  if {$request_inst eq "NULL" || $hold_inst eq "NULL"} {
    fail "$reset: request register $request or [dict get $holds $reset] not found"
    continue
  }
  set request_pin [get_pins -of_objects [dict get $sta_cells [plain [$hold_inst getName]]] -filter "direction == output"]
  if {[llength $request_pin] != 1} {
    fail "$reset: request register [dict get $holds $reset] has [llength $request_pin] outputs"
    continue
  }

  lassign [cleared_from $request_inst] async synchronous launch
  set cleared [dict merge $async $synchronous]
  set data [add_unreset $cleared]
  set cleared [dict merge $cleared $data]
  if {[dict size $async] + [dict size $synchronous] == 0} {
    fail "$reset: the request clears no register"
    continue
  }
  say "$reset: [dict size $async] registers cleared at the request, [dict size $synchronous] on a clock edge through [dict size $launch] registers, [dict size $data] without a reset counted with them"
  set_case_analysis 1 $request_pin

  # asserted at the request: blocked while it is held
  if {[dict size $async] > 0} {
    set sources [lmap name [dict keys $async] {dict get $sta_cells $name}]
    set paths [find_timing_paths -from $sources -unconstrained -endpoint_path_count 1 -group_path_count $limit]
    if {[llength $paths] >= $limit} {
      fail "$reset: path search reached its limit of $limit"
    }
    set open [kept_ends $cleared $paths]
    say "$reset: [llength $paths] endpoints reached with the request held, [llength $open] of them on registers that the reset keeps"
    set registers [dict create]
    foreach path_end $open {
      set pin [get_property $path_end endpoint]
      set start [get_property $path_end startpoint]
      dict lappend registers [plain [get_full_name [get_cells -of_objects $pin]]] \
        "[plain [get_full_name $pin]] from [plain [get_full_name $start]]"
    }
    dict for {name pins} $registers {
      fail "$reset: $name takes data from a register that the reset clears at an untimed moment: [lindex $pins 0]"
    }
  }

  # asserted on a clock edge: timed through the clear arcs
  if {[dict size $launch] > 0} {
    sta::set_preset_clr_arcs_enabled 1
    set sources [lmap name [dict keys $launch] {dict get $sta_cells $name}]
    foreach check {max min} {
      set kind [expr {$check eq "max" ? "setup" : "hold"}]
      set paths [find_timing_paths -from $sources -path_delay $check -unconstrained -endpoint_path_count 1 -group_path_count $limit]
      set worst ""
      set count 0
      foreach path_end [kept_ends $cleared $paths] {
        incr count
        set slack [get_property $path_end slack]
        set end_name [plain [get_full_name [get_property $path_end endpoint]]]
        if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e6} {
          fail "$reset: $end_name is reached on a synchronizer's edge and not timed ($kind)"
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          fail "$reset: $end_name misses $kind from a synchronizer's edge by [ns [expr {-$slack}]] ns"
        }
      }
      if {$worst ne ""} {
        say "$reset: $count endpoints that the reset keeps timed from its synchronizers' edges ($kind), worst slack [ns $worst] ns"
      } else {
        say "$reset: no endpoint that the reset keeps is reached from its synchronizers' edges ($kind)"
      }
    }
    sta::set_preset_clr_arcs_enabled 0
  }
  unset_case_analysis $request_pin
}

say "reset_paths: $failures failures"
close $report
exit [expr {$failures > 0}]

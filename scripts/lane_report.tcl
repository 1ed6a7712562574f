source flow/settings.tcl
source flow/common.tcl

# limits in ns
# A tighter limit can be given in LANE_LIMITS as "NAME limit", several
# separated by semicolons. rx is the spread across both RX lanes and tx the
# skew over every TX pin.
set limits [dict create rx_i 0.4 rx_q 0.4 dec 0.4 rx 1.0 tx 0.8]
if {[info exists ::env(LANE_LIMITS)]} {
  foreach entry [split $::env(LANE_LIMITS) ";"] {
    if {[llength $entry] != 2 || ![string is double -strict [lindex $entry 1]]} {
      error "bad LANE_LIMITS entry: $entry"
    }
    lassign $entry name limit
    if {![dict exists $limits $name]} {
      error "LANE_LIMITS names an unknown limit: $name"
    }
    if {$limit > [dict get $limits $name]} {
      error "LANE_LIMITS may only tighten the limit of $name"
    }
    dict set limits $name $limit
  }
}

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ne "func"} {
  error "the lane budgets hold in functional mode only, not $mode"
}
if {![info exists ::env(SPEF)]} {
  error "SPEF is not set; the lane report needs extracted parasitics"
}

# Forwarded-clock latency mixes corners when several are loaded, so each
# session reads exactly one corner.
read_libraries $corner
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/pamir_$mode.sdc
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

# RXCLK, DCLK and SCK share no period with CORE_CLK, and the warning
# repeats at every path search.
suppress_message STA 1010

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# the pad pin on a port's net
# Pads follow the netlist's naming, u_pad_ and the port name with the bus
# bit as a suffix, and the pad must sit on the port's own net.
proc pad_pin {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set pad_name u_pad_[string map {[ _ ] ""} $port_name]
  set inst [$block findInst $pad_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] ne [$bterm getNet]} {
    return ""
  }
  return [get_pins $pad_name/pad]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      fail "no port matches $pattern"
      continue
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

# capture margin of one input pin
# Returns {flop clock_early data_late setup clock_late data_early hold} in ns,
# or an empty list after a failure. The late margin pairs the latest data
# with the earliest capture clock, as the setup check does, and the early
# margin the earliest data with the latest clock, as the hold check does.
proc input_margin {port_name clock_name} {
  set port [get_ports $port_name]
  set result {}
  foreach delay {max min} {
    # The capture flop of an RX data bit also starts a scan chain, so its
    # scan input sits on the same pin net and is not counted.
    set ends {}
    foreach end [find_timing_paths -from $port -path_delay $delay \
      -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![string match */SCD [get_full_name [get_property $end endpoint]]]} {
        lappend ends $end
      }
    }
    if {[llength $ends] != 1} {
      fail "$port_name meets [llength $ends] endpoints in $delay paths, not one flop"
      return {}
    }
    set end [lindex $ends 0]
    if {![$end is_check] || [$end is_output_delay]} {
      fail "$port_name ends at [get_full_name [get_property $end endpoint]], not at a flop"
      return {}
    }
    set target [$end target_clk]
    if {$target eq "NULL" || [get_name $target] ne $clock_name} {
      fail "$port_name is not captured by $clock_name"
      return {}
    }
    set data_pin [get_property $end endpoint]
    set flop [get_full_name [get_cells -of_objects $data_pin]]
    if {$delay eq "max"} {
      set setup_flop $flop
    } elseif {$flop ne $setup_flop} {
      fail "$port_name reaches $setup_flop in setup and $flop in hold"
      return {}
    }

    # data arrival for each edge at the D pin
    # A path end is freed by the next search, so its figures are read first.
    set edge_time [sta::ClockEdge_time [$end target_clk_edge]]
    set clock [ns [$end target_clk_delay]]
    set arrivals {}
    set slacks {}
    foreach transition {-rise_to -fall_to} {
      set path [find_timing_paths -from $port $transition $data_pin -path_delay $delay]
      if {[llength $path] != 1} {
        fail "$port_name: no $delay path $transition [get_full_name $data_pin]"
        return {}
      }
      lappend arrivals [expr {[ns [$path data_arrival_time]] - [ns $edge_time]}]
      lappend slacks [ns [$path slack]]
    }
    if {$delay eq "max"} {
      lappend result $clock [tcl::mathfunc::max {*}$arrivals]
    } else {
      lappend result $clock [tcl::mathfunc::min {*}$arrivals]
    }
    lappend result [tcl::mathfunc::min {*}$slacks]
  }
  return [linsert $result 0 $setup_flop]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc verdict {name figure limit what} {
  if {$figure > $limit} {
    fail [format "%-5s %s %.3f ns, limit %.3f ns" $name $what $figure $limit]
  } else {
    puts [format "PASS %-5s %s %.3f ns, limit %.3f ns" $name $what $figure $limit]
  }
}

# RX and DEC lanes
set input_lanes {
  rx_i RXCLK {rx_i_valid rx_i_data[*]}
  rx_q RXCLK {rx_q_sob rx_q_data[*]}
  dec DCLK {dec_valid dec_last dec_data[*]}
}
set rx_late {}
set rx_early {}
set lane_spreads {}
foreach {lane clock patterns} $input_lanes {
  puts ""
  puts "lane $lane, capture clock $clock, $corner corner (ns)"
  puts [format "%-14s %7s %7s %7s %7s | %7s %7s %7s %7s  %s" \
    pin clock data margin setup clock data margin hold "capture flop"]
  set late {}
  set early {}
  foreach name [port_names $patterns] {
    set margin [input_margin $name $clock]
    if {[llength $margin] == 0} {
      continue
    }
    lassign $margin flop clock_early data_late setup clock_late data_early hold
    set late_margin [expr {$clock_early - $data_late}]
    set early_margin [expr {$clock_late - $data_early}]
    lappend late $late_margin
    lappend early $early_margin
    puts [format "%-14s %7.3f %7.3f %7.3f %7.3f | %7.3f %7.3f %7.3f %7.3f  %s" \
      $name $clock_early $data_late $late_margin $setup \
      $clock_late $data_early $early_margin $hold $flop]
  }
  if {[llength $late] == 0} {
    fail "$lane: no pin measured"
    continue
  }
  set late_spread [spread $late]
  set early_spread [spread $early]
  puts [format "spread: late %.3f, early %.3f" $late_spread $early_spread]
  dict set lane_spreads $lane [expr {max($late_spread, $early_spread)}]
  if {$clock eq "RXCLK"} {
    lappend rx_late {*}$late
    lappend rx_early {*}$early
  }
}

# TX lanes
# Arrivals count from the TXCLK_DIV edge that launches the data, which is
# the edge that makes tx_clk fall. Each pin is compared with tx_clk at the
# same delay, late with late and early with early, so the common clock path
# cancels.
set clock_pin [pad_pin tx_clk]
set clock_late ""
set clock_early ""
if {$clock_pin eq ""} {
  fail "no pad on tx_clk"
} else {
  set clock_late [get_property $clock_pin arrival_max_fall]
  set clock_early [get_property $clock_pin arrival_min_fall]
  if {![string is double -strict $clock_late] || ![string is double -strict $clock_early]} {
    fail "tx_clk: no falling arrival"
    set clock_late ""
  }
}
set tx_offsets {}
if {$clock_late ne ""} {
  puts ""
  puts [format "tx_clk falls at %.3f late and %.3f early, $corner corner (ns)" \
    $clock_late $clock_early]
  foreach {lane patterns} {tx_a {tx_a_valid tx_a_data[*]} tx_b {tx_b_sob tx_b_data[*]}} {
    puts ""
    puts "lane $lane, data minus tx_clk (ns)"
    puts [format "%-14s %7s %7s | %7s %7s | %7s %7s  %s" \
      pin "late ^" "late v" "early ^" "early v" setup hold "launch flop"]
    foreach name [port_names $patterns] {
      set pin [pad_pin $name]
      if {$pin eq ""} {
        fail "no pad on $name"
        continue
      }
      set port [get_ports $name]
      set starts [find_timing_paths -to $port -path_delay max \
        -group_path_count 50 -endpoint_path_count 50 -unique_paths_to_endpoint]
      set flops {}
      foreach end $starts {
        lappend flops [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
      }
      set flops [lsort -unique $flops]
      set setup [ns [[lindex $starts 0] slack]]
      if {[llength $flops] != 1} {
        fail "$name is driven by [llength $flops] flops, not one"
        continue
      }
      set hold_end [find_timing_paths -to $port -path_delay min]
      if {[llength $hold_end] != 1} {
        fail "$name: no hold path"
        continue
      }
      set hold [ns [$hold_end slack]]

      set offsets {}
      foreach {property reference} [list arrival_max_rise $clock_late arrival_max_fall $clock_late \
                                         arrival_min_rise $clock_early arrival_min_fall $clock_early] {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival]} {
          fail "$name: no $property"
          break
        }
        lappend offsets [expr {$arrival - $reference}]
      }
      if {[llength $offsets] != 4} {
        continue
      }
      lappend tx_offsets {*}$offsets
      puts [format "%-14s %7.3f %7.3f | %7.3f %7.3f | %7.3f %7.3f  %s" \
        $name {*}$offsets $setup $hold [lindex $flops 0]]
    }
  }
}

# verdicts
puts ""
foreach lane {rx_i rx_q dec} {
  if {[dict exists $lane_spreads $lane]} {
    verdict $lane [dict get $lane_spreads $lane] [dict get $limits $lane] "spread of clock minus data"
  }
}
if {[llength $rx_late] > 0} {
  set across [expr {max([spread $rx_late], [spread $rx_early])}]
  verdict rx $across [dict get $limits rx] "spread across both RX lanes"
}
# The skew counts tx_clk itself as an offset of zero, so data that all
# leave late against the clock are caught as well as data that disagree.
if {[llength $tx_offsets] > 0} {
  verdict tx [spread [concat 0.0 $tx_offsets]] [dict get $limits tx] "data to tx_clk skew"
} else {
  fail "tx: no pin measured"
}

if {$failures > 0} {
  puts "lane_report: $failures failures at the $corner corner"
  exit 1
}
puts "lane_report: all lane limits met at the $corner corner"

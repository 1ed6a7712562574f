source flow/settings.tcl
source flow/common.tcl

# limits in ns, insertion then skew
# A tighter limit can be given in CLOCK_LIMITS as "CLOCK insertion skew",
# several separated by semicolons.
set limits [dict create \
  CORE_CLK {3.5 0.6} \
  RXCLK {3.0 0.5} \
  DCLK {3.0 0.5}]
if {[info exists ::env(CLOCK_LIMITS)]} {
  foreach entry [split $::env(CLOCK_LIMITS) ";"] {
    if {[llength $entry] != 3} {
      error "bad CLOCK_LIMITS entry: $entry"
    }
    lassign $entry name insertion skew
    if {[dict exists $limits $name]} {
      lassign [dict get $limits $name] spec_insertion spec_skew
      if {$insertion > $spec_insertion || $skew > $spec_skew} {
        error "CLOCK_LIMITS may only tighten the limits of $name"
      }
    }
    dict set limits $name [list $insertion $skew]
  }
}

# Clock-pin slew is limited at the typical corner only, which the flow's
# library list does not carry, so its views are read here.
set slew_limit 150.0
if {[info exists ::env(CLOCK_SLEW)]} {
  if {![string is double -strict $::env(CLOCK_SLEW)] || $::env(CLOCK_SLEW) > $slew_limit} {
    error "CLOCK_SLEW may only tighten the clock-pin slew limit of $slew_limit ps"
  }
  set slew_limit $::env(CLOCK_SLEW)
}

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$corner eq "typ"} {
  define_corners typ
  read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -corner typ $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty -corner typ $sram_dir/lib/${sram}_typ_1p20V_25C.lib
  }
} elseif {$corner in {slow fast}} {
  read_libraries $corner
} else {
  error "CORNER must be slow, typ or fast, not $corner"
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/pamir_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set failures 0

# clock pins of macros
# SRAMs are not registers to the timer, so their clock pins are found by
# the clocks that reach them.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      lappend macro_pins $pin
    }
  }
}

# sinks by the clock that reaches them
# Case analysis is honoured here, which all_registers -clock does not do,
# so a test clock mux does not put one flop in two domains. The spare flops
# (spare_*) have their clocks tied low and are left out.
set sinks [dict create]
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
  if {[string match spare_* [get_full_name $pin]]} {
    continue
  }
  set reaching [get_property $pin clocks]
  if {[llength $reaching] != 1} {
    puts "FAIL [llength $reaching] clocks at [get_full_name $pin]"
    incr failures
    continue
  }
  dict lappend sinks [get_name [lindex $reaching 0]] $pin
}

set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
puts [format "%-10s %6s %9s %9s %9s %7s" clock sinks "min (ns)" "max (ns)" "skew (ns)" result]
foreach clock [lsort $clock_names] {
  if {![dict exists $sinks $clock]} {
    continue
  }
  set pins [dict get $sinks $clock]

  set earliest ""
  set latest ""
  set first ""
  set last ""
  foreach pin $pins {
    # A flop on the falling edge sees the clock through an inverter, so its
    # rising arrival counts from the falling edge. The earlier of the two
    # transitions is the network delay either way.
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      puts "FAIL $clock: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set arrival [expr {min($rise, $fall)}]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set first [get_full_name $pin]
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set last [get_full_name $pin]
    }
  }
  if {$latest eq ""} {
    continue
  }
  set skew [expr {$latest - $earliest}]

  set result "-"
  if {[dict exists $limits $clock]} {
    lassign [dict get $limits $clock] max_insertion max_skew
    set result pass
    if {$latest > $max_insertion} {
      puts "FAIL $clock: insertion $latest ns at $last, limit $max_insertion ns"
      set result fail
      incr failures
    }
    if {$skew > $max_skew} {
      puts "FAIL $clock: skew [format %.3f $skew] ns from $first to $last, limit $max_skew ns"
      set result fail
      incr failures
    }
  }
  puts [format "%-10s %6d %9.3f %9.3f %9.3f %7s" $clock [llength $pins] $earliest $latest $skew $result]
}

# clock-pin slew
set worst_slew ""
set worst_pin ""
set over 0
set pin_count 0
foreach clock [dict keys $sinks] {
  foreach pin [dict get $sinks $clock] {
    set slew [expr {1000.0 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr pin_count
    if {$worst_slew eq "" || $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$corner eq "typ" && $slew > $slew_limit} {
      puts [format "FAIL slew %.1f ps at %s, limit %.0f ps" $slew [get_full_name $pin] $slew_limit]
      incr over
    }
  }
}
if {$worst_slew eq ""} {
  puts "FAIL slew: no clock pins found"
  incr failures
} elseif {$corner eq "typ"} {
  puts [format "clock-pin slew: worst %.1f ps at %s, %d of %d pins over %.0f ps" $worst_slew $worst_pin $over $pin_count $slew_limit]
  incr failures $over
} else {
  puts [format "clock-pin slew: worst %.1f ps at %s over %d pins, not limited at this corner" $worst_slew $worst_pin $pin_count]
}

# every limited clock must have been measured
foreach clock [dict keys $limits] {
  if {![dict exists $sinks $clock]} {
    puts "FAIL $clock: no clock pins found"
    incr failures
  }
}

if {$failures > 0} {
  puts "clock_report: $failures failures at the $corner corner"
  exit 1
}
puts "clock_report: all limits met at the $corner corner"

source flow/settings.tcl
source flow/common.tcl

set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
  error "VIEW_MODE must be func or shift, not $mode"
}
set design pamir_chip
set corners {slow fast}
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# presence
set views [list $design.lef $design.v ${design}_pg.v $design.gds ${design}_func.sdc ${design}_shift.sdc]
foreach corner $corners {
  lappend views ${design}_$corner.lib ${design}_$corner.spef
}
foreach view $views {
  set path $view_dir/$view
  if {![file exists $path]} {
    result $view 0 "missing"
  } elseif {[file size $path] == 0} {
    result $view 0 "empty"
  } else {
    result $view 1 "[file size $path] bytes"
  }
}

# abstract
# The abstract is read into a database of its own, so that its macro does
# not meet the linked netlist. Its supply pins are left out of every
# comparison of pins below.
set lef_db [odb::dbDatabase_create]
set lef $view_dir/$design.lef
set lef_pins {}
set supplies {}
if {[catch {
  odb::read_lef $lef_db $platform_dir/lef/sg13g2_tech.lef
  odb::read_lef $lef_db $lef
} message]} {
  result [file tail $lef] 0 $message
} else {
  set master [$lef_db findMaster $design]
  if {$master eq "NULL" || $master eq ""} {
    result [file tail $lef] 0 "no macro $design"
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      } else {
        lappend lef_pins [$mterm getName]
      }
    }
    set lef_pins [lsort $lef_pins]
    result [file tail $lef] [expr {[llength $lef_pins] > 0}] "[llength $lef_pins] signal pins, supplies $supplies"
  }
}

# netlist on the kit libraries
# The shift run links the netlist with supplies, so that both netlists are
# read back.
set netlist $view_dir/$design.v
if {$mode eq "shift"} {
  set netlist $view_dir/${design}_pg.v
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach sram [list $bank_master $table_master $return_master] {
  read_lef $sram_dir/lef/$sram.lef
}
read_libraries slow
set linked [expr {![catch {
  read_verilog $netlist
  link_design $design
} message]}]
if {$linked} {
  set ports {}
  foreach port [get_ports *] {
    if {[get_name $port] ni $supplies} {
      lappend ports [get_name $port]
    }
  }
  set ports [lsort $ports]
  set instances [llength [[ord::get_db_block] getInsts]]
  result [file tail $netlist] [expr {$ports eq $lef_pins}] "[llength $ports] signal ports, $instances instances"
} else {
  result [file tail $netlist] 0 $message
  puts "$failures checks failed"
  exit 1
}

# constraints of the mode
# read_sdc only warns about a name that matches nothing, so every object
# named in the file is looked up again.
set sdc $view_dir/${design}_$mode.sdc
if {[catch {read_sdc $sdc} message]} {
  result [file tail $sdc] 0 $message
} else {
  set file [open $sdc]
  set text [read $file]
  close $file
  set unmatched {}
  set lookups 0
  foreach {match kind names} [regexp -all -inline {\[get_(pins|ports|cells|nets|clocks|lib_cells) \{([^\}]*)\}\]} $text] {
    foreach name $names {
      incr lookups
      if {![llength [get_$kind -quiet $name]]} {
        lappend unmatched "$kind $name"
      }
    }
  }
  set unmatched [lsort -unique $unmatched]
  set detail "[llength [all_clocks]] clocks, $lookups names, [llength $unmatched] unmatched"
  if {[llength $unmatched]} {
    append detail " ([join [lrange $unmatched 0 4] {, }])"
  }
  result [file tail $sdc] [expr {$lookups > 0 && ![llength $unmatched]}] $detail
}

# timing models
# Each model must describe exactly the signal ports of the netlist. A bus
# is listed both whole and by bit, and only its bits are compared.
foreach corner $corners {
  set model $view_dir/${design}_$corner.lib
  if {[catch {read_liberty $model} message]} {
    result [file tail $model] 0 $message
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cell]} {
    result [file tail $model] 0 "no cell $design in library ${design}_$corner"
    continue
  }
  set names {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    lappend names [get_property $pin name]
  }
  set buses {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
      lappend buses $bus
    }
  }
  set pins {}
  foreach name $names {
    if {$name ni $supplies && $name ni $buses} {
      lappend pins $name
    }
  }
  set pins [lsort $pins]
  result [file tail $model] [expr {$pins eq $ports}] "[llength $pins] pins"
}

puts "$failures checks failed"
if {$failures} {
  exit 1
}

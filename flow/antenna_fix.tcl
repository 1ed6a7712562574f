source flow/settings.tcl
source flow/common.tcl

# Gates that still break the antenna rule after the last repair pass. That
# pass can leave its diodes beside another gate of the net, or joined above
# the violating layer. A buffer or an inverter takes the size of its kind
# whose input area brings its worst ratio under 80% of the limit; any other
# gate gets a diode in the free sites next to it. Only those cells may move,
# and only the nets of cells that changed are routed again.
set input $build_dir/7_6_eco.odb
set output 7_6_antenna

read_libraries slow
read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/pamir_func.sdc
set_dont_use [get_lib_cells */sg13g2_IOPad*]
source $platform_dir/setRC.tcl

# violations from the checker's report
set report_file $build_dir/${output}_before.txt
check_antennas -report_file $report_file
set worst [dict create]
set pin ""
set ratio 0.0
set report [open $report_file]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
    continue
  }
  if {[regexp {Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)\s+\(VIOLATED\)} $line -> required]} {
    set excess [expr {$ratio / $required}]
    if {![dict exists $worst $pin] || $excess > [dict get $worst $pin]} {
      dict set worst $pin $excess
    }
  }
}
close $report
puts "antenna: [dict size $worst] gate pins over the cumulative limit"
if {[dict size $worst] == 0} {
  save_stage $output
  exit
}

# input gate areas from the cells' LEF
set gate_areas [dict create]
set lef [open $platform_dir/lef/sg13g2_stdcell.lef]
set macro ""
set lef_pin ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> lef_pin]} {
    continue
  }
  if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> value]} {
    dict set gate_areas $macro/$lef_pin $value
  }
}
close $lef

proc gate_area {master pin_name} {
  set key [$master getName]/$pin_name
  if {![dict exists $::gate_areas $key]} {
    return 0.0
  }
  return [dict get $::gate_areas $key]
}

# sizes of each kind, smallest first
set db [ord::get_db]
proc sizes_of {master_name} {
  if {![regexp {^(sg13g2_(buf|inv))_[0-9]+$} $master_name -> family]} {
    return {}
  }
  set found {}
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${family}_(\[0-9\]+)\$" [$master getName] -> size]} {
        lappend found [list $size $master]
      }
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

remove_fillers
proc footprint {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
global_route -start_incremental

set diode_master [$db findMaster sg13g2_antennanp]
set resized 0
dict for {pin_name excess} $worst {
  set parts [split $pin_name /]
  set inst_name [join [lrange $parts 0 end-1] /]
  set mterm_name [lindex $parts end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "antenna: no instance $inst_name"
  }
  set master [$inst getMaster]
  set area [gate_area $master $mterm_name]
  set target ""
  foreach candidate [sizes_of [$master getName]] {
    set new_area [gate_area $candidate $mterm_name]
    if {$area > 0 && $new_area > 0 && $excess * $area / $new_area < 0.8} {
      set target $candidate
      break
    }
  }
  if {$target ne ""} {
    puts "antenna: $inst_name [$master getName] to [$target getName], [format %.2f $excess] of the limit before"
    replace_cell $inst_name [$target getName]
    incr resized
    continue
  }

  # diode beside the gate, joined to its net
  set net [[$inst findITerm $mterm_name] getNet]
  set diode [odb::dbInst_create $block $diode_master "antenna_fix_$resized"]
  lassign [$inst getLocation] x y
  $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $diode setOrient [$inst getOrient]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts "antenna: [$diode getName] beside $pin_name ([$master getName], [format %.2f $excess] of the limit before) on [$net getName]"
  incr resized
}
global_connect

# only the resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "antenna: $resized cells resized or added, $touched nets to route again"
global_route -end_incremental
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
detailed_route -output_drc $build_dir/${output}_drc.rpt -verbose 1

set antenna_nets [check_antennas -report_file $build_dir/${output}_after.txt]
set markers 0
set report [open $build_dir/${output}_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "antenna $output: $markers DRC markers, $antenna_nets antenna nets"
save_stage $output
if {$markers > 0 || $antenna_nets > 0} {
  error "antenna $output left $markers DRC markers and $antenna_nets antenna nets"
}

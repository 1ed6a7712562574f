source flow/settings.tcl

# limits
# The floorplan sizes the core for the target from the synthesized cell area
# scaled by cell_growth, then rounds the height up to whole rows and the
# width to whole sites. Rounding only adds area, at most one row to the
# height and one row and one site to the width, so the sized utilization may
# lie that much below the target and never above it. The sides differ by
# less than one site. The target is typed here, so that a changed flow
# setting cannot move it. UTILIZATION_LIMITS may give a tighter "tolerance
# squareness" in points and percent.
set target 53.0
set tolerance ""
set squareness ""
if {[info exists ::env(UTILIZATION_LIMITS)]} {
  set entry $::env(UTILIZATION_LIMITS)
  if {[llength $entry] != 2 || ![string is double -strict [lindex $entry 0]] \
      || ![string is double -strict [lindex $entry 1]]} {
    puts "FAIL bad UTILIZATION_LIMITS: $entry"
    exit 1
  }
  lassign $entry tolerance squareness
}

foreach name {ODB FLOORPLAN_ODB} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
  if {![file readable $::env($name)]} {
    puts "FAIL $name $::env($name) is missing"
    exit 1
  }
}

proc area_um2 {master micron} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
}

# synthesized cells, as the floorplan counted them
# The floorplan database holds the synthesized cells with the ABC buffers
# removed, before scan, tie cells, the clock tree and repair.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set micron [$floorplan_block getDbUnitsPerMicron]
set synth_area 0.0
set synth_count 0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set synth_area [expr {$synth_area + [area_um2 $master $micron]}]
    incr synth_count
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  puts "FAIL the database has no core area"
  exit 1
}

# cell and macro area
# Fill and decap cells are CORE SPACER in the kit's LEF, and taps CORE
# WELLTAP. Antenna diodes are CORE ANTENNACELL and count as cells.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [area_um2 $master $micron]
  switch -- $type {
    CORE -
    CORE_ANTENNACELL -
    CORE_TIEHIGH -
    CORE_TIELOW {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
      incr macro_count
    }
    default {
      dict incr left_out $type
    }
  }
}
if {$cell_count == 0 || $synth_count == 0} {
  puts "FAIL no standard cells in [$block getName] or in its floorplan database"
  exit 1
}

# rounding bound
set row [lindex [$block getRows] 0]
if {$row eq ""} {
  puts "FAIL the database has no rows"
  exit 1
}
set row_height [expr {double([[$row getSite] getHeight]) / $micron}]
set site_width [expr {double([[$row getSite] getWidth]) / $micron}]
set sized_area [expr {$macro_area + $synth_area * $cell_growth}]
set side [expr {sqrt($sized_area / ($target / 100.0))}]
set lowest [expr {100.0 * $sized_area / (($side + $row_height) * ($side + $row_height + $site_width))}]
set derived_tolerance [expr {$target - $lowest}]
set derived_squareness [expr {100.0 * $site_width / $side}]
if {$tolerance eq ""} {
  set tolerance $derived_tolerance
  set squareness $derived_squareness
} elseif {$tolerance > $derived_tolerance || $squareness > $derived_squareness} {
  puts "FAIL UTILIZATION_LIMITS may only tighten the limits"
  exit 1
}

set utilization [expr {100.0 * $sized_area / $core_area}]
set cell_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set side_ratio [expr {100.0 * abs($core_width - $core_height) / min($core_width, $core_height)}]

puts [format "%-30s %12.2f um" "core width" $core_width]
puts [format "%-30s %12.2f um" "core height" $core_height]
puts [format "%-30s %12.0f um2" "core area" $core_area]
puts [format "%-30s %12.0f um2 (%d macros)" "macro area" $macro_area $macro_count]
puts [format "%-30s %12.0f um2 (%d cells)" "synthesized cell area" $synth_area $synth_count]
puts [format "%-30s %12.0f um2 (x %.2f)" "sized cell area" [expr {$synth_area * $cell_growth}] $cell_growth]
puts [format "%-30s %12.0f um2 (%d cells, x %.3f)" "cell area of the database" $cell_area $cell_count \
  [expr {$cell_area / $synth_area}]]
puts [format "%-30s %12.2f %%" "sized utilization" $utilization]
puts [format "%-30s %12.2f %% (not judged)" "utilization of the database" $cell_utilization]
puts [format "%-30s %12.3f %%" "side mismatch" $side_ratio]
foreach type [lsort [dict keys $left_out]] {
  puts [format "%-30s %12d" "not counted: $type" [dict get $left_out $type]]
}

set failures 0
if {$side_ratio > $squareness} {
  puts [format "FAIL core is %.2f by %.2f um, sides differ by %.3f%%, limit %.3f%%" \
    $core_width $core_height $side_ratio $squareness]
  incr failures
} else {
  puts [format "PASS core square within %.3f%%, limit %.3f%%" $side_ratio $squareness]
}
if {$utilization > $target + 1e-9 || $utilization < $target - $tolerance} {
  puts [format "FAIL utilization %.2f%%, limit %.2f%% to %.2f%%" $utilization [expr {$target - $tolerance}] $target]
  incr failures
} else {
  puts [format "PASS utilization %.2f%%, limit %.2f%% to %.2f%%" $utilization [expr {$target - $tolerance}] $target]
}

if {$failures > 0} {
  puts "utilization: $failures failures"
  exit 1
}
puts "utilization: all limits met"

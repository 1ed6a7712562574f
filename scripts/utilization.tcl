# limits
# Utilization must lie within tolerance points of the target, and the core
# sides within squareness percent of each other. UTILIZATION_LIMITS may give
# a tighter "tolerance squareness".
set target 53.0
set tolerance 3.0
set squareness 0.5
if {[info exists ::env(UTILIZATION_LIMITS)]} {
  set entry $::env(UTILIZATION_LIMITS)
  if {[llength $entry] != 2 || ![string is double -strict [lindex $entry 0]] \
      || ![string is double -strict [lindex $entry 1]]} {
    error "bad UTILIZATION_LIMITS: $entry"
  }
  lassign $entry new_tolerance new_squareness
  if {$new_tolerance > $tolerance || $new_squareness > $squareness} {
    error "UTILIZATION_LIMITS may only tighten the limits"
  }
  set tolerance $new_tolerance
  set squareness $new_squareness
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
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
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
if {$cell_count == 0} {
  puts "FAIL no standard cells in [$block getName]"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set side_ratio [expr {100.0 * abs($core_width - $core_height) / min($core_width, $core_height)}]

puts [format "%-26s %12.1f um" "core width" $core_width]
puts [format "%-26s %12.1f um" "core height" $core_height]
puts [format "%-26s %12.0f um2" "core area" $core_area]
puts [format "%-26s %12.0f um2 (%d cells)" "standard-cell area" $cell_area $cell_count]
puts [format "%-26s %12.0f um2 (%d macros)" "macro area" $macro_area $macro_count]
puts [format "%-26s %12.2f %%" "utilization" $utilization]
puts [format "%-26s %12.3f %%" "side mismatch" $side_ratio]
foreach type [lsort [dict keys $left_out]] {
  puts [format "%-26s %12d" "not counted: $type" [dict get $left_out $type]]
}

set failures 0
if {$side_ratio > $squareness} {
  puts [format "FAIL core is %.1f by %.1f um, sides differ by %.3f%%, limit %.3f%%" \
    $core_width $core_height $side_ratio $squareness]
  incr failures
} else {
  puts [format "PASS core square within %.3f%%, limit %.3f%%" $side_ratio $squareness]
}
if {abs($utilization - $target) > $tolerance} {
  puts [format "FAIL utilization %.2f%%, limit %.1f +- %.1f points" $utilization $target $tolerance]
  incr failures
} else {
  puts [format "PASS utilization %.2f%%, limit %.1f +- %.1f points" $utilization $target $tolerance]
}

if {$failures > 0} {
  puts "utilization: $failures failures"
  exit 1
}
puts "utilization: all limits met"

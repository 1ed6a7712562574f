source flow/settings.tcl
source flow/common.tcl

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
  error "the known risks are judged in functional mode only, not $mode"
}
foreach name {ODB SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name must name an existing file"
  }
}

# insertion caps in ns
# A tighter cap for every SRAM clock pin can be given in
# KNOWN_RISKS_SRAM_CAP.
set insertion_caps [dict create CORE_CLK 3.5 DCLK 3.0]
if {[info exists ::env(KNOWN_RISKS_SRAM_CAP)]} {
  set tighter $::env(KNOWN_RISKS_SRAM_CAP)
  if {![string is double -strict $tighter] || $tighter > 3.5} {
    error "KNOWN_RISKS_SRAM_CAP may only tighten the SRAM insertion caps"
  }
  dict for {clock cap} $insertion_caps {
    dict set insertion_caps $clock [expr {min($cap, $tighter)}]
  }
}

# useful-skew bounds in ns
# An interface flop counts as skewed on purpose when its clock arrival lies
# more than half its tree's skew limit from the tree's mean. TXCLK_DIV is a
# branch of the CORE_CLK tree, and SCK, which has no limit of its own,
# takes the tightest one.
set skew_bounds [dict create CORE_CLK 0.30 TXCLK_DIV 0.30 RXCLK 0.25 DCLK 0.25 SCK 0.25]

set report_path build/handoff/known_risks_$corner.txt
if {[info exists ::env(REPORT)]} {
  set report_path $::env(REPORT)
}
set picture_path build/handoff/routing_use.png
if {[info exists ::env(PICTURE)]} {
  set picture_path $::env(PICTURE)
}
file mkdir [file dirname $report_path] [file dirname $picture_path]
set report [open $report_path w]

proc say {line} {
  puts $line
  puts $::report $line
}

set failures [dict create a 0 b 0 c 0 d 0]
proc fail {part message} {
  say "FAIL $part: $message"
  dict incr ::failures $part
}

say "scripts/known_risks.tcl, $corner corner, $mode mode, database $::env(ODB), parasitics $::env(SPEF)"

read_libraries $corner
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/pamir_$mode.sdc
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

# RXCLK, DCLK and SCK share no period with CORE_CLK, and the warning
# repeats at every path search.
suppress_message STA 1010

set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {box} {
  return [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
    [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
}

proc short_name {name} {
  regsub {^u_core/} [string map {\\ ""} $name] "" name
  regsub {(/u_sram)+$} $name "" name
  return $name
}

# the one clock that reaches a pin
proc pin_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# a. SRAM clock insertion

say ""
say "a. clock arrival (max rise) at the SRAM clock pins, $corner corner"

set pad [$block findInst u_pad_core_clk]
if {$pad eq "NULL"} {
  fail a "no pad u_pad_core_clk"
  set pad_xy {0.0 0.0}
} else {
  set pad_xy [centre [$pad getBBox]]
}

set srams {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
  if {$master eq $bank_master} {
    lappend banks $inst
  }
}
if {[llength $srams] != 10 || [llength $banks] != 8} {
  fail a "found [llength $srams] SRAMs and [llength $banks] banks, not 10 and 8"
}

# bank columns
# The island has a west and an east column of four banks, counted here
# from the south.
set core [$block getCoreArea]
set core_centre_x [lindex [centre $core] 0]
set places [dict create]
foreach side {west east} {
  set column {}
  foreach inst $banks {
    set x [lindex [centre [$inst getBBox]] 0]
    if {($side eq "west") == ($x < $core_centre_x)} {
      lappend column [list $inst [um [[$inst getBBox] yMin]]]
    }
  }
  set row 1
  foreach entry [lsort -real -index 1 $column] {
    dict set places [lindex $entry 0] "$side column, row $row"
    incr row
  }
  set columns($side) [lsort -real -index 1 $column]
}

say [format "%-22s %-5s %-8s %-22s %17s %9s %9s %6s  %s" \
  sram pin clock place "centre (um)" "pad (um)" "arrival" cap result]
foreach inst [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $srams] {
  set name [$inst getName]
  set master [$inst getMaster]
  set clock_pins A_CLK
  if {[$master getName] eq $return_master} {
    set clock_pins {A_CLK B_CLK}
  }
  if {[dict exists $places $inst]} {
    set place [dict get $places $inst]
  } elseif {[$master getName] eq $table_master} {
    set place "north edge"
  } else {
    set place "south edge"
  }
  lassign [centre [$inst getBBox]] x y
  foreach pin_name $clock_pins {
    set pin [get_pins -quiet $name/$pin_name]
    if {[$master findMTerm $pin_name] eq "NULL" || [llength $pin] != 1} {
      fail a "no timing pin [short_name $name]/$pin_name"
      continue
    }
    set clock [pin_clock $pin]
    if {$clock eq ""} {
      fail a "[short_name $name]/$pin_name is reached by [llength [get_property $pin clocks]] clocks, not one"
      continue
    }
    if {![dict exists $insertion_caps $clock]} {
      fail a "[short_name $name]/$pin_name: no insertion cap for $clock"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail a "[short_name $name]/$pin_name: no rising arrival"
      continue
    }
    lassign [centre [[$inst findITerm $pin_name] getBBox]] pin_x pin_y
    set distance [expr {abs($pin_x - [lindex $pad_xy 0]) + abs($pin_y - [lindex $pad_xy 1])}]
    set cap [dict get $insertion_caps $clock]
    set result PASS
    if {$arrival > $cap} {
      set result FAIL
      dict incr failures a
    }
    say [format "%-22s %-5s %-8s %-22s %8.1f %8.1f %9.1f %9.3f %6.2f  %s" \
      [short_name $name] $pin_name $clock $place $x $y $distance $arrival $cap $result]
  }
}
say "pad (um) is the Manhattan distance from the centre of the core_clk pad to the clock pin."

# b. interface flops

say ""
say "b. interface flops against the mean clock arrival of their tree, $corner corner"

# register clock pins by clock
# A flop on the falling edge sees its clock through an inverter, so the
# earlier of the two transitions is taken as the network delay throughout.
proc network_delay {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

# Spare flops have their clock pin tied until a metal change uses them, so
# they are counted and left out.
set sums [dict create]
set counts [dict create]
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} {
    incr spare_flops
    continue
  }
  set clock [pin_clock $pin]
  set delay [network_delay $pin]
  if {$clock eq "" || $delay eq ""} {
    fail b "no single clock or no arrival at [get_full_name $pin]"
    continue
  }
  dict incr counts $clock
  if {![dict exists $sums $clock]} {
    dict set sums $clock 0.0
  }
  dict set sums $clock [expr {[dict get $sums $clock] + $delay}]
}
say "spare flops left out: $spare_flops"
say [format "%-10s %6s %10s %8s" clock sinks "mean (ns)" "bound"]
foreach clock [lsort [dict keys $counts]] {
  set means($clock) [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
  set bound "-"
  if {[dict exists $skew_bounds $clock]} {
    set bound [format %.2f [dict get $skew_bounds $clock]]
  }
  say [format "%-10s %6d %10.3f %8s" $clock [dict get $counts $clock] $means($clock) $bound]
}

# Each interface pin must meet exactly one flop. An input counts the flops
# whose data pins it reaches before any other register, and an output the
# flops that start its paths. Asynchronous clears and clock-gate enables are
# listed apart, because a clock gate sits at the root of its branch and its
# arrival is no sink's. The scan input of an RX capture flop lies on the
# same net and the same flop.
proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

proc input_flops {port} {
  # A path end is freed by the next timer query, so its figures are read
  # before any cell is looked at.
  set ends {}
  foreach end [find_timing_paths -from $port -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [list [get_full_name [get_property $end endpoint]] [$end check_role]]
  }
  set flops {}
  set clears {}
  set gates {}
  foreach entry $ends {
    lassign $entry pin_name role
    set cell [get_cells -of_objects [get_pins $pin_name]]
    set name [get_full_name $cell]
    if {$role in {recovery removal}} {
      lappend clears $name
    } elseif {[drives_clock $cell]} {
      lappend gates $name
    } else {
      lappend flops $name
    }
  }
  return [list [lsort -unique $flops] [lsort -unique $clears] [lsort -unique $gates]]
}

proc output_flops {port} {
  set starts {}
  foreach end [find_timing_paths -to $port -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend starts [get_full_name [get_property $end startpoint]]
  }
  set flops {}
  foreach start [lsort -unique $starts] {
    set pins [get_pins -quiet $start]
    if {[llength $pins] == 0} {
      lappend flops "port $start"
    } else {
      lappend flops [get_full_name [get_cells -of_objects $pins]]
    }
  }
  return [lsort -unique $flops]
}

proc flop_clock_pin {flop} {
  foreach pin [get_pins -of_objects [get_cells $flop] -filter "direction==input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return $pin
    }
  }
  return ""
}

set interface {
  rx_i in {rx_i_valid rx_i_data[*]}
  rx_q in {rx_q_sob rx_q_data[*]}
  dec in {dec_valid dec_last dec_data[*]}
  spi in {spi_cs_n spi_mosi}
  tx_a out {tx_a_valid tx_a_data[*]}
  tx_b out {tx_b_sob tx_b_data[*]}
  spi out {spi_miso}
  irq out {irq}
}
say ""
say [format "%-5s %-13s %-6s %-45s %-9s %8s %8s %8s  %s" \
  lane pin flops flop clock "arrival" "mean" "diff" result]
set pin_count 0
set single 0
foreach {lane direction patterns} $interface {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      fail b "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  foreach name [lsort -dictionary $names] {
    incr pin_count
    set port [get_ports $name]
    set clears {}
    set gates {}
    if {$direction eq "in"} {
      lassign [input_flops $port] flops clears gates
    } else {
      set flops [output_flops $port]
    }
    foreach flop $flops {
      if {[string match "port *" $flop]} {
        fail b "$name is driven from [lindex $flop 1] without a flop"
        continue
      }
      set pin [flop_clock_pin $flop]
      if {$pin eq ""} {
        fail b "$name: no clock reaches $flop"
        continue
      }
      set clock [pin_clock $pin]
      set delay [network_delay $pin]
      if {$clock eq "" || $delay eq "" || ![info exists means($clock)]} {
        fail b "$name: no single clock, arrival or tree mean at [get_full_name $pin]"
        continue
      }
      set difference [expr {$delay - $means($clock)}]
      set result PASS
      if {![dict exists $skew_bounds $clock]} {
        set result FAIL
        fail b "$name: no useful-skew bound for $clock"
      } elseif {abs($difference) > [dict get $skew_bounds $clock]} {
        set result FAIL
        dict incr failures b
      }
      say [format "%-5s %-13s %-6d %-45s %-9s %8.3f %8.3f %+8.3f  %s" \
        $lane $name [llength $flops] [short_name $flop] $clock $delay $means($clock) $difference $result]
    }
    if {[llength $clears] > 0} {
      say "$name also clears [llength $clears] flops asynchronously"
    }
    foreach gate $gates {
      say "$name also enables the clock gate [short_name $gate]"
    }
    if {[llength $flops] == 1} {
      incr single
    } else {
      fail b "$name meets [llength $flops] flops, not one"
    }
  }
}
say "$single of $pin_count interface pins meet exactly one flop."

# c. routing use

say ""
say "c. share of routing tracks used by signal wires, by layer"

# measured rectangles
# The spine is the gap between the two bank columns and a channel the gap
# between the facing pin edges of a bank pair, both as placed.
set regions {}
if {[llength $columns(west)] == 4 && [llength $columns(east)] == 4} {
  set west_right 0
  set east_left [$core xMax]
  set island_low [$core yMax]
  set island_high [$core yMin]
  foreach side {west east} {
    foreach entry $columns($side) {
      set box [[lindex $entry 0] getBBox]
      if {$side eq "west"} {
        set west_right [expr {max($west_right, [$box xMax])}]
      } else {
        set east_left [expr {min($east_left, [$box xMin])}]
      }
      set island_low [expr {min($island_low, [$box yMin])}]
      set island_high [expr {max($island_high, [$box yMax])}]
    }
    foreach pair {{0 1} {2 3}} {
      set lower [lindex $columns($side) [lindex $pair 0] 0]
      set upper [lindex $columns($side) [lindex $pair 1] 0]
      set low_box [$lower getBBox]
      set high_box [$upper getBBox]
      set rect [list [expr {min([$low_box xMin], [$high_box xMin])}] [$low_box yMax] \
        [expr {max([$low_box xMax], [$high_box xMax])}] [$high_box yMin]]
      set low_name [regsub {.*/} [short_name [$lower getName]] ""]
      set high_name [regsub {.*/} [short_name [$upper getName]] ""]
      lappend regions "$low_name/$high_name" $rect
    }
  }
  set regions [linsert $regions 0 spine [list $west_right $island_low $east_left $island_high]]
} else {
  fail c "the banks do not form two columns of four"
}
lappend regions core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach {region rect} $regions {
  lassign $rect x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    fail c "$region is empty"
  }
}

set layers {}
set started 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq [lindex $signal_layers 0]} {
    set started 1
  }
  if {$started} {
    lappend layers [$layer getName]
    set pitch([$layer getName]) [$layer getPitch]
  }
  if {[$layer getName] eq [lindex $signal_layers 1]} {
    break
  }
}

# heat map bins over the die
set die [$block getDieArea]
set bin [ord::microns_to_dbu 8.0]
set columns_count [expr {int(ceil(double([$die dx]) / $bin))}]
set rows_count [expr {int(ceil(double([$die dy]) / $bin))}]

# wire length on each track
# Each segment counts the length of its centre line, in the region that
# holds that line. Vias and the power grid's special wiring are left out.
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set segment_count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {![info exists pitch($layer)]} {
        continue
      }
      incr segment_count
      set dx [$shape getDX]
      set dy [$shape getDY]
      if {$dx >= $dy} {
        set half [expr {$dy / 2}]
        set from [expr {[$shape xMin] + $half}]
        set to [expr {[$shape xMax] - $half}]
        set across [expr {[$shape yMin] + $half}]
        set horizontal 1
      } else {
        set half [expr {$dx / 2}]
        set from [expr {[$shape yMin] + $half}]
        set to [expr {[$shape yMax] - $half}]
        set across [expr {[$shape xMin] + $half}]
        set horizontal 0
      }
      if {$to <= $from} {
        continue
      }
      foreach {region rect} $regions {
        lassign $rect x0 y0 x1 y1
        if {$horizontal} {
          if {$across < $y0 || $across >= $y1} {
            continue
          }
          set overlap [expr {min($to, $x1) - max($from, $x0)}]
        } else {
          if {$across < $x0 || $across >= $x1} {
            continue
          }
          set overlap [expr {min($to, $y1) - max($from, $y0)}]
        }
        if {$overlap > 0} {
          set key $region,$layer
          if {[info exists used($key)]} {
            set used($key) [expr {$used($key) + $overlap}]
          } else {
            set used($key) $overlap
          }
        }
      }
      set weight $pitch($layer)
      if {$horizontal} {
        set row [expr {([$shape yMin] + $half - [$die yMin]) / $bin}]
        set first [expr {($from - [$die xMin]) / $bin}]
        set last [expr {($to - [$die xMin]) / $bin}]
        for {set column $first} {$column <= $last} {incr column} {
          set low [expr {max($from, [$die xMin] + $column * $bin)}]
          set high [expr {min($to, [$die xMin] + ($column + 1) * $bin)}]
          if {[info exists heat($column,$row)]} {
            set heat($column,$row) [expr {$heat($column,$row) + ($high - $low) * $weight}]
          } else {
            set heat($column,$row) [expr {($high - $low) * $weight}]
          }
        }
      } else {
        set column [expr {([$shape xMin] + $half - [$die xMin]) / $bin}]
        set first [expr {($from - [$die yMin]) / $bin}]
        set last [expr {($to - [$die yMin]) / $bin}]
        for {set row $first} {$row <= $last} {incr row} {
          set low [expr {max($from, [$die yMin] + $row * $bin)}]
          set high [expr {min($to, [$die yMin] + ($row + 1) * $bin)}]
          if {[info exists heat($column,$row)]} {
            set heat($column,$row) [expr {$heat($column,$row) + ($high - $low) * $weight}]
          } else {
            set heat($column,$row) [expr {($high - $low) * $weight}]
          }
        }
      }
    }
  }
}
if {$segment_count == 0} {
  fail c "the database holds no routed signal wire"
}

# shares in percent
# A layer offers its area divided by its pitch as track length, so the
# share is wire length times pitch over area. Wrong-way jogs count their
# length only.
set header [format "%-18s %12s" region "area (mm2)"]
foreach layer $layers {
  append header [format " %9s" $layer]
}
append header [format " %9s" all]
say $header
foreach {region rect} $regions {
  lassign $rect x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  if {$area <= 0} {
    continue
  }
  set line [format "%-18s %12.4f" $region [expr {$area / 1e12}]]
  set total_used 0.0
  set total_capacity 0.0
  foreach layer $layers {
    set length 0.0
    if {[info exists used($region,$layer)]} {
      set length $used($region,$layer)
    }
    set capacity [expr {$area / $pitch($layer)}]
    set total_used [expr {$total_used + $length}]
    set total_capacity [expr {$total_capacity + $capacity}]
    append line [format " %8.1f%%" [expr {100.0 * $length / $capacity}]]
  }
  if {$total_used == 0.0} {
    fail c "no signal wire in $region"
  }
  append line [format " %8.1f%%" [expr {100.0 * $total_used / $total_capacity}]]
  say $line
}
say "all: wire length over track length summed over [lindex $layers 0] to [lindex $layers end]."

# heat map
# Each bin shows the mean share of its tracks over the signal layers, from
# dark blue at 0 to red at full_scale and above. Macros are outlined in
# grey and the measured rectangles in white.
set full_scale 0.5
set scale 2
set stops {
  0.00 {16 16 64}
  0.25 {40 80 200}
  0.50 {40 170 110}
  0.75 {240 200 40}
  1.00 {220 30 30}
}
proc colour {value} {
  global stops
  set value [expr {min(max($value, 0.0), 1.0)}]
  foreach {at rgb} $stops {
    if {$value <= $at} {
      if {![info exists below]} {
        return $rgb
      }
      lassign $below below_at below_rgb
      set t [expr {($value - $below_at) / ($at - $below_at)}]
      set mixed {}
      foreach low $below_rgb high $rgb {
        lappend mixed [expr {int(round($low + $t * ($high - $low)))}]
      }
      return $mixed
    }
    set below [list $at $rgb]
  }
  return [lindex $stops end]
}

set bin_capacity [expr {double($bin) * $bin * [llength $layers]}]
for {set row 0} {$row < $rows_count} {incr row} {
  for {set column 0} {$column < $columns_count} {incr column} {
    set value 0.0
    if {[info exists heat($column,$row)]} {
      set value [expr {$heat($column,$row) / $bin_capacity / $full_scale}]
    }
    set pixel($column,$row) [colour $value]
  }
}

proc outline {rect rgb} {
  global pixel bin die columns_count rows_count
  lassign $rect x0 y0 x1 y1
  set c0 [expr {max(0, ($x0 - [$die xMin]) / $bin)}]
  set c1 [expr {min($columns_count - 1, ($x1 - [$die xMin]) / $bin)}]
  set r0 [expr {max(0, ($y0 - [$die yMin]) / $bin)}]
  set r1 [expr {min($rows_count - 1, ($y1 - [$die yMin]) / $bin)}]
  for {set column $c0} {$column <= $c1} {incr column} {
    set pixel($column,$r0) $rgb
    set pixel($column,$r1) $rgb
  }
  for {set row $r0} {$row <= $r1} {incr row} {
    set pixel($c0,$row) $rgb
    set pixel($c1,$row) $rgb
  }
}
foreach inst $srams {
  set box [$inst getBBox]
  outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {150 150 150}
}
foreach {region rect} $regions {
  outline $rect {255 255 255}
}

# PNG, RGB with eight bits a channel and no filtering
proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set width [expr {$columns_count * $scale}]
set height [expr {$rows_count * $scale}]
set raw ""
for {set row [expr {$rows_count - 1}]} {$row >= 0} {incr row -1} {
  set line [binary format c 0]
  for {set column 0} {$column < $columns_count} {incr column} {
    set rgb [binary format c3 $pixel($column,$row)]
    append line [string repeat $rgb $scale]
  }
  append raw [string repeat $line $scale]
}
set png [binary format H* 89504e470d0a1a0a]
append png [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
append png [png_chunk IDAT [zlib compress $raw]]
append png [png_chunk IEND ""]
set channel [open $picture_path wb]
puts -nonewline $channel $png
close $channel
say "heat map: $picture_path, [um $bin] um bins, red at [expr {int(100 * $full_scale)}]% of the tracks"

# d. cancellation write-back

say ""
say "d. assertion on the cancellation write-back"

# The write-back requester K is the store port that lands each cancelled
# word five cycles after its read, so an assertion on that timing names
# k_valid. It may stand in the bench or in the RTL, where every bench run
# on the RTL evaluates it.
set found 0
foreach file [lsort [glob -nocomplain tb/*.sv tb/*.v rtl/*.v rtl/*.sv]] {
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {\massert\M} $line] && [regexp {\mk_valid\M} $line]} {
      say "$file:$number: [string trim $line]"
      incr found
    }
  }
  close $channel
}
if {$found == 0} {
  fail d "no assertion in tb/ or rtl/ names the write-back port k_valid"
}

# verdict
say ""
set total 0
set parts {}
dict for {part count} $failures {
  lappend parts "$part $count"
  incr total $count
}
say "known_risks: failures by part: [join $parts {, }]"
close $report
if {$total > 0} {
  exit 1
}

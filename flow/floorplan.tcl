source flow/settings.tcl
source flow/common.tcl
read_libraries
read_db $synth_odb
read_sdc constraints/pamir_func.sdc
set block [ord::get_db_block]

# synthesis buffers
# Every buffer at this point comes from ABC, since the netlist has no clock
# tree yet. Without an argument remove_buffers takes them all.
remove_buffers

# cell count and area
set logic_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    incr logic_cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized logic cells: %d, area %.0f um2, macros %.0f um2" $logic_cells $cell_area $macro_area]

# core and die
# The row height is 3.78 um, so the side is a whole number of rows.
set row_height 3.78
set needed [expr {($macro_area + $cell_area * $cell_growth) / ($core_utilization / 100.0)}]
set core_side [expr {ceil(sqrt($needed) / $row_height) * $row_height}]
set site_width 0.48
set core_offset [expr {$pad_row_offset + $pad_depth + $ring_space}]

# Each side must hold its pads between the corner cells, so the longest side
# can set the die instead of the core.
set pad_width 80.0

# Signal pads abut. Supply pads are set apart by an I/O filler, because some
# of them break the kit's rules where they abut another pad.
proc pad_offsets {pads} {
  global pad_width supply_pad_gap
  set offsets {}
  set position 0.0
  set previous_supply 0
  foreach name $pads {
    set supply [regexp {_(io)?v(dd|ss)_} $name]
    if {($supply || $previous_supply) && $position > 0.0} {
      set position [expr {$position + $supply_pad_gap}]
    }
    lappend offsets $position
    set position [expr {$position + $pad_width}]
    set previous_supply $supply
  }
  return [list $offsets $position]
}

proc place_side {row pads start direction} {
  global pad_width
  lassign [pad_offsets $pads] offsets length
  foreach name $pads offset $offsets {
    if {$direction > 0} {
      set location [expr {$start + $offset}]
    } else {
      set location [expr {$start - $offset - $pad_width}]
    }
    place_pad -row $row -location $location $name
  }
}

set longest 0.0
foreach side [list $pads_north $pads_west $pads_east $pads_south] {
  set longest [expr {max($longest, [lindex [pad_offsets $side] 1])}]
}
set die_side [expr {max($core_side + 2 * $core_offset, $longest + 2 * ($pad_row_offset + $pad_depth))}]
set die_side [expr {ceil($die_side)}]
set x_low [expr {round(($die_side - $core_side) / 2.0 / $site_width) * $site_width}]
set y_low [expr {round(($die_side - $core_side) / 2.0 / $row_height) * $row_height}]
set x_high [expr {$x_low + ceil($core_side / $site_width - 1e-6) * $site_width}]
set y_high [expr {$y_low + $core_side}]
puts [format "core %.2f um square, die %.0f um square" $core_side $die_side]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $x_low $y_low $x_high $y_high] -site CoreSite

# tracks
# Metal1 to Metal5 use the cells' own pitches, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_row_offset

set corner [expr {$pad_row_offset + $pad_depth}]
set far_corner [expr {$die_side - $corner}]

# North starts at the NW corner with core_clk, and west at the same corner
# with rx_clk beside it. East and south are centred on their side.
place_side IO_NORTH $pads_north $corner 1
place_side IO_WEST $pads_west $far_corner -1
set east_length [lindex [pad_offsets $pads_east] 1]
place_side IO_EAST $pads_east [expr {($die_side + $east_length) / 2.0}] -1
set south_length [lindex [pad_offsets $pads_south] 1]
place_side IO_SOUTH $pads_south [expr {($die_side - $south_length) / 2.0}] 1

# corner cells of the netlist
set corner_places [list \
  u_corner_nw MX $pad_row_offset $far_corner \
  u_corner_ne R180 $far_corner $far_corner \
  u_corner_sw R0 $pad_row_offset $pad_row_offset \
  u_corner_se MY $far_corner $pad_row_offset]
foreach {name orient x y} $corner_places {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# pad supplies
# The supplies are joined before the ring is closed by abutment, so that the
# ring segments take the chip's supply nets. Standard cells are joined only
# with the power grid, because scan_replace crashes on cells whose supply
# pins are connected.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 -70.0]
remove_io_rows

# signal ports on TopMetal1
# place_bondpad draws each port on TopMetal2, the pad's top layer, which is
# kept for the supplies. The bond pad holds the whole metal stack, so signal
# ports are drawn on its TopMetal1 instead.
set port_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin $port_layer {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }
}

save_stage 2_1_floorplan

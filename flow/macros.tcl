source flow/settings.tcl
source flow/common.tcl
read_libraries
read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Origins are kept on the site and row grid of the core, so that rows end
# cleanly at the halos.
proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set centre_x [expr {($core_left + $core_right) / 2.0}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]

# Each SRAM has its pins on the bottom edge in R0. MX turns them to the top.
# halo order is left, bottom, right, top
set placed {}
proc place_sram {name x y orient} {
  global core_left core_bottom placed halo_pin halo_other
  set x [snap $x $core_left 0.48]
  set y [snap $y $core_bottom 3.78]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  if {$orient eq "R0"} {
    set halo [list $halo_other $halo_pin $halo_other $halo_other]
  } else {
    set halo [list $halo_other $halo_other $halo_other $halo_pin]
  }
  lappend placed $name $halo
}

# memory island
# Two columns of four banks with the logic spine between them. A column holds
# two bank groups, and the two banks of a group face each other across a
# channel that holds their input and output registers.
lassign [master_size $bank_master] bank_width bank_height
set banks [instances_of $bank_master 8]
set column_height [expr {4 * $bank_height + 2 * $bank_channel + $pair_gap}]
set island_bottom [expr {$centre_y - $column_height / 2.0}]
set column_left [list \
  [expr {$centre_x - $spine_width / 2.0 - $bank_width}] \
  [expr {$centre_x + $spine_width / 2.0}]]
set pair_pitch [expr {2 * $bank_height + $bank_channel + $pair_gap}]

# Bank groups are banks 2g and 2g+1. Groups 0 and 1 form the west column,
# groups 2 and 3 the east one.
foreach group {0 1 2 3} {
  set x [lindex $column_left [expr {$group / 2}]]
  set y [expr {$island_bottom + ($group % 2) * $pair_pitch}]
  place_sram [lindex $banks [expr {2 * $group}]] $x $y MX
  place_sram [lindex $banks [expr {2 * $group + 1}]] $x [expr {$y + $bank_height + $bank_channel}] R0
}

# replica table
# It lies along the north edge just east of the SPI and interrupt pads.
# Under the pads it cut the flops in front of them off from the SPI logic
# below it, and their nets went round its west end (up to 900 um of wire
# and a 3.3 ns transition).
lassign [master_size $table_master] table_width table_height
set table [lindex [instances_of $table_master 1] 0]
set host_east 0.0
foreach pad [get_cells {u_pad_spi_* u_pad_irq}] {
  set box [[[ord::get_db_block] findInst [get_full_name $pad]] getBBox]
  set host_east [expr {max($host_east, [um [$box xMax]])}]
}
set table_x [expr {min(max($host_east + $halo_other, $core_left + $edge_band), $core_right - $edge_band - $table_width)}]
place_sram $table $table_x [expr {$core_top - $edge_macro_inset - $table_height}] R0

# return buffer
# It stands on the south edge just east of the DEC pads, pins up towards the
# core, so the DEC capture flops keep the rows in front of their own pads.
lassign [master_size $return_master] return_width return_height
set return_buffer [lindex [instances_of $return_master 1] 0]
set dec_east 0.0
foreach pad [get_cells {u_pad_dec_* u_pad_dclk}] {
  set box [[[ord::get_db_block] findInst [get_full_name $pad]] getBBox]
  set dec_east [expr {max($dec_east, [um [$box xMax]])}]
}
set return_x [expr {min($dec_east + $halo_other, $core_right - $edge_band - $return_width)}]
place_sram $return_buffer $return_x $core_bottom MX

# halos
# Each halo is a hard placement blockage, so no cell is placed in it.
foreach {name halo} $placed {
  set box [[$block findInst $name] getBBox]
  lassign $halo left bottom right top
  set x0 [expr {max([um [$box xMin]] - $left, $core_left)}]
  set y0 [expr {max([um [$box yMin]] - $bottom, $core_bottom)}]
  set x1 [expr {min([um [$box xMax]] + $right, $core_right)}]
  set y1 [expr {min([um [$box yMax]] + $top, $core_top)}]
  odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

# bank shadow
# Routes from the bands to the channels pass along the backs of the banks, so
# a soft blockage keeps the placer from packing logic there.
set island_left [expr {[lindex $column_left 0] - $halo_other}]
set island_right [expr {[lindex $column_left 1] + $bank_width + $halo_other}]
set island_low [expr {$island_bottom - $halo_other}]
set island_high [expr {$island_bottom + $column_height + $halo_other}]
set shadows [list \
  [list [expr {$island_left - $shadow_depth}] $island_low $island_left $island_high] \
  [list $island_right $island_low [expr {$island_right + $shadow_depth}] $island_high] \
  [list $island_left [expr {$island_low - $shadow_depth}] $island_right $island_low] \
  [list $island_left $island_high $island_right [expr {$island_high + $shadow_depth}]]]
foreach shadow $shadows {
  lassign $shadow x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

cut_rows
save_stage 2_2_macros

# deliberate faults for check_floorplan, on a copy of the placed design
read_db build/flow/5_2_place.odb
set block [ord::get_db_block]

# bank turned away from its channel
set bank [$block findInst {u_core\/u_store\/u_bank1\/u_sram}]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM

# RX capture flop far from its pad
set pad [$block findInst u_pad_rx_i_data_0]
set net [[$pad findITerm p2c] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    set core [$block getCoreArea]
    [$iterm getInst] setPlacementStatus PLACED
    [$iterm getInst] setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMin]
  }
}

# two north pads swapped
set first [$block findInst u_pad_spi_mosi]
set second [$block findInst u_pad_spi_miso]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
lassign [$first getLocation] x1 y1
lassign [$second getLocation] x2 y2
$first setLocation $x2 $y2
$second setLocation $x1 $y1

write_db build/flow/floorplan_fault.odb

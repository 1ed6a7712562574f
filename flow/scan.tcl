source flow/settings.tcl
source flow/common.tcl
read_libraries
read_db $build_dir/2_2_macros.odb
read_sdc constraints/pamir_func.sdc

# Flops are swapped for their scan twins before the power grid stage joins
# the cell supplies, because scan_replace crashes on a cell whose supply pins
# are connected. The chains are stitched after placement.
set_dft_config -max_chains 12 -clock_mixing clock_mix
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan
  } elseif {[regexp {^sg13g2_df} $master]} {
    incr plain
  }
}
puts "scan flops: $scan, plain flops left: $plain"

save_stage 3_scan

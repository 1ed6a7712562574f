source flow/settings.tcl
source flow/common.tcl
read_libraries slow
read_db $build_dir/5_2_place.odb
read_sdc constraints/pamir_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# TXCLK_DIV and TXCLK are propagated so that tx_clk carries its own mux and
# pad delay against the TX data pads. The other clocks stay ideal until the
# tree is built.
set_propagated_clock [get_clocks {TXCLK_DIV TXCLK}]

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3

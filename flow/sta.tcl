source flow/settings.tcl
source flow/common.tcl

# Timing of the routed database, one corner and mode a session. Extraction
# runs once, in the session that finds no SPEF, with the nominal rules of
# the platform, so these figures guide the flow and signoff's own
# extraction decides.
set input $build_dir/7_3_route.odb
if {[info exists ::env(ROUTE_ODB)]} {
  set input $::env(ROUTE_ODB)
}
set corner $::env(STA_CORNER)
set mode $::env(STA_MODE)
set spef [file rootname $input].spef

read_libraries $corner
read_db $input
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
}
set ::clock_tree_built 1
read_sdc constraints/pamir_$mode.sdc
read_spef $spef

set report $build_dir/[file rootname [file tail $input]]_${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "$mode $corner: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
  tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"

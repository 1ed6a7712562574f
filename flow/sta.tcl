source flow/settings.tcl
source flow/common.tcl

# Timing of the routed database, one corner and mode a session. Extraction
# runs once, in the session that finds no SPEF, with the kit's rules and the
# cut resistances of the technology LEF, as sign-off extracts. Sign-off then
# scales the capacitance by 1.12 for maximum RC at the slow corner and by
# 0.88 for minimum RC at the fast corner (the C_UNIT of its SPEF files), so
# each corner's copy here differs from the nominal file in that line alone.
set input $build_dir/7_3_route.odb
if {[info exists ::env(ROUTE_ODB)]} {
  set input $::env(ROUTE_ODB)
}
set corner $::env(STA_CORNER)
set mode $::env(STA_MODE)
set root [file rootname $input]

proc scale_spef {source target factor} {
  set in [open $source]
  set out [open $target.tmp w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "unexpected capacitance unit in $source: $line"
      }
      puts $out "*C_UNIT $factor PF"
      break
    }
    puts $out $line
  }
  if {[eof $in]} {
    error "no C_UNIT line in $source"
  }
  fcopy $in $out
  close $in
  close $out
  file rename -force $target.tmp $target
}

read_libraries $corner
read_db $input
if {![file exists $root.spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $root.spef.tmp
  file rename -force $root.spef.tmp $root.spef
  scale_spef $root.spef ${root}_slow.spef 1.12
  scale_spef $root.spef ${root}_fast.spef 0.88
}
set ::clock_tree_built 1
read_sdc constraints/pamir_$mode.sdc
read_spef ${root}_$corner.spef

set report $build_dir/[file rootname [file tail $input]]_${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "$mode $corner: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
  tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"

# clock routing rule
# Trunk and branch nets get double spacing on Metal3 to Metal5 at the
# default width. Leaf nets keep the default rule, and so do nets on a pad,
# whose core-side pin is a Metal2 strip 0.29 um wide with a small Metal3
# stub. Release 1.0 put double width and spacing on every clock net, and a
# routing ECO on that database stopped with DRT-0206 on them.
create_ndr -name CLOCK_SPACED \
  -spacing {Metal3:Metal5 *2} \
  -width {Metal1:TopMetal2 *1}
set clock_ndr [[ord::get_db_block] findNonDefaultRule CLOCK_SPACED]

set clock_ndr_nets 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sta::find_all_clk_nets]] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set branch 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      set branch 0
    }
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)} $master]} {
      set branch 0
    }
  }
  if {!$branch} {
    continue
  }
  $net setNonDefaultRule $clock_ndr
  incr clock_ndr_nets
}
puts "clock rule CLOCK_SPACED on $clock_ndr_nets nets"
if {$clock_ndr_nets == 0} {
  error "no clock net found for the clock routing rule"
}

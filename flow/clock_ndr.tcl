# clock routing rule
# Clock nets are routed on Metal3 to TopMetal1, and the rule doubles width
# and spacing on the thin layers among them. TopMetal1 wires are 1.64 um
# wide already and the layer also carries the core ring, so it keeps its
# default rule.
create_ndr -name CLOCK_WIDE \
  -spacing {Metal3:Metal5 *2} \
  -width {Metal1:Metal2 *1 Metal3:Metal5 *2 TopMetal1:TopMetal2 *1}
set clock_ndr [[ord::get_db_block] findNonDefaultRule CLOCK_WIDE]

# The tree is built without a rule because repair_timing stopped with
# ODB-0445 on a net that carried one, so the rule goes on here, after every
# repair of the tree stage. Nets on a pad or a port keep the default rule,
# because the core-side pad pin is a Metal2 strip 0.29 um wide with a small
# Metal3 stub.
set clock_ndr_nets 0
foreach net [sta::find_all_clk_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set pad 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad 1
    }
  }
  if {$pad} {
    continue
  }
  $net setNonDefaultRule $clock_ndr
  incr clock_ndr_nets
}
puts "clock rule CLOCK_WIDE on $clock_ndr_nets nets"
if {$clock_ndr_nets == 0} {
  error "no clock net found for the clock routing rule"
}

source flow/settings.tcl
source flow/common.tcl

# Highlights are dropped without an error outside the viewer.
if {![gui::enabled]} {
  error "routed_picture: run openroad with -gui"
}

set odb_path $::env(ODB)
if {![file isfile $odb_path]} {
  error "routed_picture: no database at $odb_path"
}
set png_path [file normalize $::env(PNG)]
set sdc_path constraints/pamir_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_path $::env(SDC)
}

read_libraries slow
read_db $odb_path
read_sdc $sdc_path

# highlight group and legend colour of each clock
# The viewer's highlight groups have fixed colours, so the legend colours are
# typed to match them. A net with several clocks takes the first listed.
set domains {
  CORE_CLK {4 red}
  RXCLK {2 cyan}
  DCLK {1 yellow}
  SCK {0 green}
  TXCLK_DIV {3 magenta}
}

# clock nets by domain
# The clock network is taken from the timer under the functional constraints,
# where the test clock muxes pass only their functional clocks.
set counts [dict create]
set routed 0
foreach db_net [sta::find_all_clk_nets] {
  set name [$db_net getName]
  set clocks {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  set domain ""
  foreach candidate [dict keys $domains] {
    if {$candidate in $clocks} {
      set domain $candidate
      break
    }
  }
  if {$domain eq ""} {
    error "routed_picture: no colour for clocks {$clocks} on net $name"
  }
  gui::highlight_net $name [lindex [dict get $domains $domain] 0]
  dict incr counts $domain
  if {[$db_net getWire] ne "NULL"} {
    incr routed
  }
}
if {[dict size $counts] == 0} {
  error "routed_picture: no clock net found with $sdc_path"
}
if {$routed == 0} {
  error "routed_picture: no clock net of $odb_path is routed"
}
set total 0
foreach domain [dict keys $counts] {
  puts [format "%-10s %5d nets" $domain [dict get $counts $domain]]
  incr total [dict get $counts $domain]
}
puts "clock nets: $total, $routed of them with routed wires"

# spare clusters, register clock gates and the REV tie pairs
# Group 7 draws blue, group 6 dark magenta and group 5 dark green, and the
# REV tie pairs are also labelled, since they are few and close together.
set marked {
  spare {7 blue "spare clusters"}
  gate {6 "#8b008b" "clock gates"}
  patch {5 "#00a000" "REV tie pairs"}
}
set block [ord::get_db_block]
set members [dict create spare {} gate {} patch {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    dict lappend members spare $name
  } elseif {[regexp {^rev_spare_|u_rev_\d+} $name]} {
    dict lappend members patch $name
  } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    dict lappend members gate $name
  }
}
if {[llength [dict get $members gate]] == 0} {
  error "routed_picture: no clock gate found"
}
foreach {kind style} $marked {
  foreach name [dict get $members $kind] {
    gui::highlight_inst $name [lindex $style 0]
  }
  puts "[lindex $style 2]: [llength [dict get $members $kind]] cells"
}

# view without signal and power routing
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# frame with a legend band under the die
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set die_width [expr {$die_x1 - $die_x0}]
set top_margin [expr {0.03 * $die_width}]
set legend_band [expr {0.14 * $die_width}]
set side [expr {$die_y1 - $die_y0 + $top_margin + $legend_band}]
set side_margin [expr {($side - $die_width) / 2.0}]
set area [list [expr {$die_x0 - $side_margin}] [expr {$die_y0 - $legend_band}] \
  [expr {$die_x1 + $side_margin}] [expr {$die_y1 + $top_margin}]]

set legend_y [expr {$die_y0 - 0.3 * $legend_band}]
set step [expr {$die_width / [dict size $domains]}]
set legend_x [expr {$die_x0 + 0.5 * $step}]
foreach domain [dict keys $domains] {
  add_label -position [list $legend_x $legend_y] -color [lindex [dict get $domains $domain] 1] -size 20 $domain
  set legend_x [expr {$legend_x + $step}]
}
set legend_y [expr {$die_y0 - 0.7 * $legend_band}]
set legend_x [expr {$die_x0 + 0.5 * $step}]
foreach {kind style} $marked {
  add_label -position [list $legend_x $legend_y] -color [lindex $style 1] -size 20 [lindex $style 2]
  set legend_x [expr {$legend_x + 1.6 * $step}]
}

# label beside the REV tie pairs
set patch_x 0
set patch_y 0
foreach name [dict get $members patch] {
  lassign [[$block findInst $name] getLocation] x y
  set patch_x [expr {$patch_x + $x}]
  set patch_y [expr {$patch_y + $y}]
}
set count [llength [dict get $members patch]]
if {$count > 0} {
  set patch_x [ord::dbu_to_microns [expr {$patch_x / $count}]]
  set patch_y [ord::dbu_to_microns [expr {$patch_y / $count}]]
  add_label -position [list [expr {$patch_x + 60}] $patch_y] -color white -size 16 "REV"
}

# image
# save_image only warns when it cannot write, so the file is checked.
file delete -force $png_path
save_image -area $area -width 900 $png_path
if {![file isfile $png_path]} {
  error "routed_picture: $png_path was not written"
}
puts "routed_picture: wrote $png_path"

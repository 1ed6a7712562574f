set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# typical views, as sign-off's power; the I/O corner and filler cells are
# physical only and have no Liberty (signoff/pamir.toml)
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $pdk_libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $pdk_libs/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_db $::env(POWER_ODB)

# The mode's constraints as sign-off wrote them carry the case analysis on
# test_mode, so every test clock mux passes only its functional clock.
read_sdc $::env(POWER_SDC)
# A generated clock has no period until the timer derives it from its master.
sta::update_generated_clks

set block [ord::get_db_block]
set out [open $::env(POWER_TREE) w]

proc clocks_out {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
  }
  return $names
}

proc plain {object} {
  string map {\\ {}} [$object getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# roots
# A clock on a port starts at the core side of its pad, and a generated
# clock at the cell whose output defines it.
set roots {}
set seen [dict create]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  puts $out "CLOCK $clock [get_property [get_clocks $clock] period]"
  if {[get_property $source is_port]} {
    if {[get_property $source direction] ne "input"} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $source]]
    set pad NULL
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match PAD* [[[$iterm getInst] getMaster] getType]] && [$iterm getIoType] ne "INPUT"} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq "NULL"} {
      error "no pad on clock port [get_full_name $source]"
    }
    set net [output_net $pad]
    puts $out "ROOT $clock [plain $pad] [plain $net]"
    lappend roots [list $clock $net 1 [plain $pad]]
  } else {
    set inst [sta::sta_to_db_inst [$source instance]]
    puts $out "ROOT $clock [plain $inst] [plain [output_net $inst]]"
    puts $out "CELL $clock 1 [plain $inst] [[$inst getMaster] getName] [plain [output_net $inst]] -"
    dict set seen [plain $inst] 1
    lappend roots [list $clock [output_net $inst] 2 [plain $inst]]
  }
}
if {[llength $roots] == 0} {
  error "no clock found"
}

# walk
# Every sink pin of a clock net is written out. A cell continues the walk
# when its output carries the clock walked, which leaves out flops and the
# test inputs of the clock muxes.
foreach root $roots {
  lassign $root clock net level driver
  set queue [list [list $net $level $driver]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level driver
    puts $out "NET $clock [expr {$level - 1}] $driver [plain $net]"
    foreach bterm [$net getBTerms] {
      puts $out "SINK $clock [plain $net] - [plain $bterm] port"
    }
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName]/[[$a getMTerm] getName] [[$b getInst] getName]/[[$b getMTerm] getName]}}} [$net getITerms]] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain $inst]
      set master [[$inst getMaster] getName]
      puts $out "SINK $clock [plain $net] $name [[$iterm getMTerm] getName] $master"
      if {[[$inst getMaster] getType] ne "CORE" || [lsearch -exact [clocks_out $inst] $clock] < 0} {
        continue
      }
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set next [output_net $inst]
      if {$next eq "NULL"} {
        puts $out "CELL $clock $level $name $master - $driver"
        continue
      }
      puts $out "CELL $clock $level $name $master [plain $next] $driver"
      lappend queue [list $next [expr {$level + 1}] $name]
    }
  }
}
close $out
puts "TREE WRITTEN [dict size $seen] cells"

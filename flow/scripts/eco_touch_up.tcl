# Threshold touch-up on the rerouted ECO database

# Repair the last few ps by threshold swaps alone
# The ECO routes every signal net again. On release-3 that took up to 8.3 ps
# of hold and 7.0 ps of setup from what its repair left, and the release then
# missed hold by 3.3 ps at 42 endpoints and setup by 2.4 ps at one. A second
# repair that inserts buffers needs the router again: run on release-3, the
# detailed router went over the whole block, kept 495 violations after two
# passes of 10 to 14 minutes and stopped with DRT-1231 on a pin of a net that
# the repair had not touched. The kit's LVT, SLVT and RVT cells share one
# layout apart from the implant, so a swap between them changes no pin, wire
# or parasitic. This stage slows cells on short paths (SLVT to LVT to RVT) and
# speeds cells on long paths (RVT to LVT to SLVT), each swap kept only if the
# other check through the cell keeps its margin, and reads the same
# extraction throughout. Before that it brings the registers on port paths
# within sign-off's skew bound by swaps on their clock cells (port_skew.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Add the RVT cells' layout views
# The database holds the masters of the flow's LVT and SLVT libraries only.
if { [$db findMaster BUFx2_ASAP7_75t_R] == "NULL" } {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
if { [llength [get_lib_cells */BUFx2_ASAP7_75t_R]] == 0 } {
  error "touch-up: no RVT Liberty loaded (ESTORIL_EXTRA_VT=RVT)"
}

# Read the extraction of the rerouted database at both corners
read_spef -corner slow $::env(RESULTS_DIR)/5_9_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_9_eco.spef

# Read the constraints again with the routed tree
# The written copy keeps the port budgets of the tree stage. Sign-off counts
# them from the routed mean clock arrival, which showed 25 input hold misses
# on release-3 that the written copy did not.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(ESTORIL_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/timing_summary.tcl
set ::summary [tree_summary "rerouted, before the touch-up"]

set hold_margin $::env(ECO_TOUCH_HOLD_MARGIN)
set setup_margin $::env(ECO_TOUCH_SETUP_MARGIN)

# Find the flavour of a master, or nothing for cells without one
proc flavour_master { master_name direction } {
  if { ![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master_name -> stem flavour] } {
    return ""
  }
  set order [dict get $::flavour_steps $direction]
  if { ![dict exists $order $flavour] } {
    return ""
  }
  set target $stem[dict get $order $flavour]
  # The kit's RVT fast and slow views disagree on these cells' arcs (STA-1111)
  if { [string match *_R $target] && [regexp {^(HA|FA|XOR2|XNOR2)} $target] } {
    return ""
  }
  if { [$::db findMaster $target] == "NULL" || [llength [get_lib_cells */$target]] == 0 } {
    return ""
  }
  return $target
}
set ::flavour_steps [dict create slower [dict create SL L L R] faster [dict create R L L SL]]

# List the cells of a path from its end back to its launching register
proc path_cells { path_end } {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst == "NULL" || [[$inst getMaster] isBlock] } {
      break
    }
    lappend cells $inst
    if { [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]] } {
      break
    }
  }
  return $cells
}

# Worst slack through every pin of a cell
proc cell_slack { inst side } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == "NULL" || [[$iterm getNet] isSpecial] } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_$side]
    if { $slack ne "" && $slack ne "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Swap cells on the paths that miss one check, guarded by the other
# side is min (hold, cells slowed) or max (setup, cells sped up).
proc touch_up { side corner margin other_margin } {
  set direction [expr { $side eq "min" ? "slower" : "faster" }]
  set other [expr { $side eq "min" ? "max" : "min" }]
  set swaps 0
  set tried [dict create]
  for { set round 1 } { $round <= 20 } { incr round } {
    # Time the whole design again, since after many flop swaps the incremental
    # update reported a setup WNS of -941 ps that a fresh session did not show
    sta::delays_invalid
    set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin]
    puts "touch-up $side round $round: [llength $ends] endpoints under $margin ps"
    if { [llength $ends] == 0 } {
      break
    }
    # Note the paths by name, since a swap invalidates the path objects
    set work {}
    foreach path_end $ends {
      lappend work [list [get_full_name [[$path_end path] pin]] [lmap inst [path_cells $path_end] {$inst getName}]]
    }
    set progress 0
    foreach item $work {
      lassign $item end_pin names
      foreach name $names {
        if { [dict exists $tried $name] } {
          continue
        }
        set inst [$::block findInst $name]
        set old [[$inst getMaster] getName]
        set new [flavour_master $old $direction]
        if { $new eq "" } {
          continue
        }
        set before [get_property [get_pins $end_pin] slack_$side]
        if { $before >= $margin } {
          break
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
        set after [get_property [get_pins $end_pin] slack_$side]
        if { $after <= $before || [cell_slack $inst $other] < $other_margin } {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
          dict set tried $name 1
          continue
        }
        puts [format "  %s %s -> %s, %s %.2f -> %.2f ps" $name $old $new $end_pin $before $after]
        incr swaps
        set progress 1
      }
    }
    if { !$progress } {
      break
    }
  }
  return $swaps
}

# Bring port registers within sign-off's skew bound first, since the port
# budgets follow the mean clock arrival that these swaps move
source $::env(FLOW_SCRIPTS)/port_skew.tcl
set ::port_skew_slow slow
set ::port_skew_fast fast
# The functional constraints (func.sdc) hold the scan enable and scan mode at 0
set port_registers [port_registers {scan_en scan_mode}]
set ::summary [concat $::summary [port_skew_lines $port_registers {slow fast} "rerouted, before the touch-up"]]
set port_swaps [trim_port_skew $port_registers {slow fast} $::env(ECO_PORT_SKEW_MARGIN_PS) $setup_margin $hold_margin]
if { $port_swaps > 0 } {
  source $::env(ESTORIL_SDC)
  set_propagated_clock [all_clocks]
}

# Hold endpoints that the data path swaps leave under the margin
# Such an endpoint gains from an earlier capture clock or a later launch
# clock. Each round tries a faster flavour on every clock cell that only the
# capturing register sees and a slower one on every clock cell that only the
# launching register sees, and keeps the swap that helps the endpoint most
# while hold at FF and SS, setup at SS and port skew keep their margins (or
# get no worse). A slower cell must keep the slew at its loads within
# slew_limit ps at SS, which bounds the typical slew that sign-off holds to
# 60 ps. An endpoint that no swap helps is passed over and tried once more at
# the end. On release-12 the step stopped at +1.4 ps at FF, because a capture
# cell tried once as second best was never tried again and no launch cell was
# a candidate.
proc max_pin_slew { inst } {
  set worst 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}
proc slow_hold { } {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::port_skew_slow] min]]
}

# Best clock cell swap for one hold endpoint, or nothing
proc clock_hold_swap { path_end margin setup_margin registers skew_margin slew_limit } {
  set end_pin [get_full_name [$path_end pin]]
  set capture [[sta::sta_to_db_inst [[$path_end pin] instance]] getName]
  set start [get_property $path_end startpoint]
  set launch_cells {}
  if { ![$start is_top_level_port] } {
    set launch_cells [clock_path_cells [[sta::sta_to_db_inst [$start instance]] getName]]
  }
  set capture_cells [clock_path_cells $capture]
  set candidates {}
  foreach cell $capture_cells {
    if { $cell ni $launch_cells } {
      lappend candidates [list $cell faster]
    }
  }
  foreach cell $launch_cells {
    if { $cell ni $capture_cells } {
      lappend candidates [list $cell slower]
    }
  }
  set before [get_property [get_pins $end_pin] slack_min]
  lassign [design_slack] setup_before hold_before
  set slow_hold_before [slow_hold]
  set skew_before [expr { max(0.0, [lindex [port_skew_items $registers {slow fast} $skew_margin] 0 0]) }]
  set best ""
  foreach candidate $candidates {
    lassign $candidate cell_name direction
    if { [dict exists $::clock_swapped $cell_name] && [dict get $::clock_swapped $cell_name] ne $direction } {
      continue
    }
    set inst [$::block findInst $cell_name]
    set old [[$inst getMaster] getName]
    set new [flavour_master $old $direction]
    if { $new eq "" } {
      continue
    }
    replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$new] 0]
    set after [get_property [get_pins $end_pin] slack_min]
    lassign [design_slack] setup hold
    set hold_slow [slow_hold]
    set skew [lindex [port_skew_items $registers {slow fast} $skew_margin] 0 0]
    set slew [expr { $direction eq "slower" ? [max_pin_slew $inst] : 0.0 }]
    replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$old] 0]
    if { $after <= $before || $setup < min($setup_margin, $setup_before)
         || $hold < min($margin, $hold_before) || $hold_slow < min($margin, $slow_hold_before)
         || $skew > $skew_before || $slew > $slew_limit } {
      continue
    }
    if { $best eq "" || $after > [lindex $best 0] } {
      set best [list $after $cell_name $old $new $setup $hold $end_pin $before]
    }
  }
  return $best
}

# A cell is never swapped back the other way, so that two endpoints cannot
# take turns with it
set ::clock_swapped [dict create]
proc clock_hold_touch_up { margin setup_margin registers skew_margin slew_limit } {
  set swaps 0
  set stuck [dict create]
  set retried 0
  for { set round 1 } { $round <= 40 } { incr round } {
    sta::delays_invalid
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $margin]
    puts "clock touch-up round $round: [llength $ends] hold endpoints under $margin ps"
    if { [llength $ends] == 0 } {
      break
    }
    set best ""
    foreach path_end $ends {
      set end_pin [get_full_name [$path_end pin]]
      if { [dict exists $stuck $end_pin] } {
        continue
      }
      set best [clock_hold_swap $path_end $margin $setup_margin $registers $skew_margin $slew_limit]
      if { $best ne "" } {
        break
      }
      puts [format "clock touch-up: no clock cell swap helps %s (%.2f ps)" $end_pin [get_property [get_pins $end_pin] slack_min]]
      dict set stuck $end_pin 1
    }
    if { $best eq "" } {
      if { $retried || [dict size $stuck] == 0 } {
        break
      }
      set stuck [dict create]
      set retried 1
      continue
    }
    lassign $best after cell_name old new setup hold end_pin before
    replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$new] 0]
    dict set ::clock_swapped $cell_name [expr { [flavour_master $old faster] eq $new ? "faster" : "slower" }]
    puts [format "  %s %s -> %s, %s %.2f -> %.2f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
      $cell_name $old $new $end_pin $before $after $setup $hold]
    incr swaps
    set retried 0
  }
  return $swaps
}

set hold_swaps [touch_up min fast $hold_margin $setup_margin]
set setup_swaps [touch_up max slow $setup_margin $hold_margin]
set clock_swaps [clock_hold_touch_up $hold_margin $setup_margin $port_registers $::env(ECO_PORT_SKEW_MARGIN_PS) 60]

# Nets over their slew limit after the reroute
# On release-7 the ECO's repair split a 104-pin net, whose slew then read 326
# ps at FF after the reroute against the kit's 320 ps (a margin of 10% in the
# ECO's repair did not prevent it). A faster driver and
# loads of lower input capacitance (RVT, 4.5% less than LVT on AND3x1's A) pull
# the slew down without a new wire. Loads are slowed only while their setup
# slack keeps its margin.
proc slew_nets { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return [dict keys $nets]
}
proc net_slew { net } {
  set worst 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}
proc slew_touch_up { limit setup_margin hold_margin } {
  set swaps 0
  foreach net_name [slew_nets] {
    set net [$::block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        lappend loads [$iterm getInst]
      }
    }
    set candidates {}
    if { $driver ne "" } {
      lappend candidates [list $driver faster]
    }
    foreach inst $loads {
      lappend candidates [list $inst slower]
    }
    set slew [net_slew $net]
    puts [format "slew touch-up: %s at %.1f ps" $net_name $slew]
    foreach candidate $candidates {
      if { $slew <= $limit } {
        break
      }
      lassign $candidate inst direction
      set name [$inst getName]
      set old [[$inst getMaster] getName]
      set new [flavour_master $old $direction]
      if { $new eq "" } {
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      set after [net_slew $net]
      if { $after >= $slew || [cell_slack $inst max] < $setup_margin || [cell_slack $inst min] < $hold_margin } {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
        continue
      }
      puts [format "  %s %s -> %s, %.1f -> %.1f ps" $name $old $new $slew $after]
      set slew $after
      incr swaps
    }
  }
  return $swaps
}
# The kit's Liberty limit is 320 ps on every input pin; the step stops 2 ps
# under it
set slew_swaps [slew_touch_up 318 $setup_margin $hold_margin]
lappend ::summary "touch-up: $port_swaps threshold swaps of clock cells for port skew, $hold_swaps for hold, $setup_swaps for setup, $clock_swaps of clock cells for hold, $slew_swaps for slew, no cell moved and no wire changed"
sta::delays_invalid
set ::summary [concat $::summary [tree_summary "after the touch-up"]]
set ::summary [concat $::summary [port_skew_lines $port_registers {slow fast} "after the touch-up"]]
# Pin slew against the Liberty and constraint limits, at both corners, which
# the flow's reports did not show before release-6's sign-off failed on it
lappend ::summary [format "after the touch-up: %d pins over their slew limit, worst slew slack %.1f ps" \
  [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
puts [join $::summary \n]
set out [open $::env(REPORTS_DIR)/5_9_eco_touch.rpt w]
puts $out [join $::summary \n]
close $out
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_touch_hold_after.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/5_9_touch_setup_after.rpt

# Write the database when a cell changed
if { $port_swaps + $hold_swaps + $setup_swaps + $clock_swaps + $slew_swaps > 0 } {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

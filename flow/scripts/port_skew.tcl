# Port register skew: measure it as sign-off counts it, and trim it by
# threshold swaps on the clock cells in front of the worst register

# Sign-off holds every register on a port path to within 5% of the period of
# its clock's mean arrival at the registers, at every corner. The mean is the
# one that /opt/signoff/sdc.tcl gives the port budgets: all registers of the
# clock, macros left out, each at the midpoint of its early and late latency.
# On release-5 one counter register ended 55.9 ps after the mean at SS
# (limit 55.55 ps): its half of the tree carried an ECO clock slew buffer and
# two of the tree builder's delay buffers. The kit's LVT, SLVT and RVT cells
# share one layout apart from the implant, so a swap between them changes no
# pin, wire or parasitic.

# Registers that launch to an output port or capture from an input port,
# by their database names, with the listed ports held at 0 as the functional
# mode holds them (the scan paths from scan_in and to scan_out count only in
# shift mode, where the period is 10,000 ps and the bound 500 ps)
proc port_registers { held_low } {
  set found [dict create]
  foreach port $held_low {
    set_case_analysis 0 [get_ports $port]
  }
  set inputs [all_inputs -no_clocks]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    if { ![$pin is_top_level_port] } {
      dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end startpoint]
    if { ![$pin is_top_level_port] } {
      dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  foreach port $held_low {
    unset_case_analysis [get_ports $port]
  }
  if { [dict size $found] == 0 } {
    error "port skew: no register on a port path"
  }
  return $found
}

# Sign-off's bound for a clock on ASAP7: 5% of its period, or 30 ps if more
proc port_skew_limit { clock } {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  return [expr { max(0.05 * $period, 30.0) }]
}

# Worst port register skew at each listed corner
# Returns a list of {excess_ps clock corner instance signed_ps limit_ps}
# items, worst first: the worst register of each clock and corner, with how
# far it lies beyond (or, negative, inside) its clock's limit less margin.
proc port_skew_items { registers corners margin } {
  set items {}
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $arrivals {
    set limit [port_skew_limit $clock]
    foreach corner $corners {
      set total 0.0
      set count 0
      dict for {pin by_corner} $pins {
        set total [expr { $total + [dict get $by_corner $corner] }]
        incr count
      }
      set mean [expr { $total / $count }]
      set worst ""
      dict for {pin by_corner} $pins {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if { ![dict exists $registers $name] } {
          continue
        }
        set offset [expr { ([dict get $by_corner $corner] - $mean) * 1e12 }]
        set excess [expr { abs($offset) - ($limit - $margin) }]
        if { $worst eq "" || $excess > [lindex $worst 0] } {
          set worst [list $excess $clock $corner $name $offset $limit]
        }
      }
      if { $worst ne "" } {
        lappend items $worst
      }
    }
  }
  return [lsort -real -decreasing -index 0 $items]
}

# The clock cells from a register's clock pin back to the clock port,
# nearest first
proc clock_path_cells { inst_name } {
  set cells {}
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    error "port skew: no instance $inst_name"
  }
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      break
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
        break
      }
    }
    if { $driver eq "" } {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [regexp {^(BUF|INV|ICG|CKINV)} $master] } {
      lappend cells [$cell getName]
    } else {
      break
    }
    set iterm [$cell findITerm [expr { [regexp {^ICG} $master] ? "CLK" : "A" }]]
  }
  return $cells
}

# Worst setup and hold slack of the whole design, in ps
proc design_slack { } {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::port_skew_slow] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::port_skew_fast] min]]
  return [list $setup $hold]
}

# Swap clock cells until every port register lies within its clock's limit
# less margin ps of the mean, at each corner. A late register gets faster
# cells on its clock path. Of the cells on that path, the swap that lowers the
# worst excess most is kept, provided setup and hold keep their margins (or
# get no worse). An early register is left as it is: a slower flavour would
# raise the clock slew, which sign-off holds to 60 ps at typical, a corner
# that the touch-up's session does not load.
proc trim_port_skew { registers corners margin setup_margin hold_margin } {
  set swaps 0
  set tried [dict create]
  for { set round 1 } { $round <= 30 } { incr round } {
    sta::delays_invalid
    set items [port_skew_items $registers $corners $margin]
    lassign [lindex $items 0] excess clock corner name offset limit
    puts [format "port skew round %d: %+.1f ps from the mean at %s (%s, %s; limit %.2f ps, margin %.1f ps)" \
      $round $offset $name $clock $corner $limit $margin]
    if { $excess <= 0 } {
      break
    }
    if { $offset < 0 } {
      puts "port skew: $name is early, and no clock cell is slowed"
      break
    }
    lassign [design_slack] setup_before hold_before
    set direction faster
    set best ""
    foreach cell_name [clock_path_cells $name] {
      if { [dict exists $tried $cell_name,$direction] } {
        continue
      }
      set inst [$::block findInst $cell_name]
      set old [[$inst getMaster] getName]
      set new [flavour_master $old $direction]
      if { $new eq "" } {
        dict set tried $cell_name,$direction 1
        continue
      }
      replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$new] 0]
      set after [lindex [port_skew_items $registers $corners $margin] 0 0]
      lassign [design_slack] setup hold
      replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$old] 0]
      if { $setup < min($setup_margin, $setup_before) || $hold < min($hold_margin, $hold_before) } {
        dict set tried $cell_name,$direction 1
        continue
      }
      if { $after < $excess && ($best eq "" || $after < [lindex $best 0]) } {
        set best [list $after $cell_name $old $new $setup $hold]
      }
    }
    if { $best eq "" } {
      puts "port skew: no swap on the clock path of $name lowers the worst excess"
      break
    }
    lassign $best after cell_name old new setup hold
    replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$new] 0]
    dict set tried $cell_name,$direction 1
    puts [format "  %s %s -> %s: worst excess %+.1f -> %+.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
      $cell_name $old $new $excess $after $setup $hold]
    incr swaps
  }
  return $swaps
}

# One summary line a clock and corner
proc port_skew_lines { registers corners label } {
  set lines {}
  foreach item [port_skew_items $registers $corners 0] {
    lassign $item excess clock corner name offset limit
    lappend lines [format "%s %s %s: port skew %.1f ps (limit %.2f ps) at %s" \
      $label $clock $corner [expr { abs($offset) }] $limit $name]
  }
  return $lines
}

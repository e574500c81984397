# Clock tree check, one mode and corner

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_clocks: $name is not set"
  }
  return $::env($name)
}

proc say {text} {
  puts "check_clocks: $text"
}

set odb_file [need CLOCKS_ODB]
set sdc_file [need CLOCKS_SDC]
set mode [need CLOCKS_MODE]
set corner [need CLOCKS_CORNER]
set out_dir [need CLOCKS_OUT]
set slew_limit_typical [need CLOCKS_SLEW_LIMIT_PS]
set lead_limit [need CLOCKS_LEAD_PS]
set spef_file [expr {[info exists ::env(CLOCKS_SPEF)] ? $::env(CLOCKS_SPEF) : ""}]
set parasitics [expr {[info exists ::env(CLOCKS_PARASITICS)] ? $::env(CLOCKS_PARASITICS) : "placement"}]
set clock_names {clk_core clk_ring}
file mkdir $out_dir

# Read the libraries of this corner
set corner_tags {slow SS fast FF typical TT}
if {![dict exists $corner_tags $corner]} {
  error "check_clocks: unknown corner $corner"
}
set tag [dict get $corner_tags $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Read the layout
# The database carries the technology and cell LEFs it was built from, so no
# LEF is read again here.
read_db $odb_file
set block [ord::get_db_block]
say "[llength [$block getInsts]] instances in $odb_file"

# Annotate parasitics
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF [file tail $spef_file]"
} elseif {$parasitics eq "global_routing"} {
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M2-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "estimated after global routing"
} elseif {$parasitics eq "placement"} {
  # Estimate clock wires on M5, as the tree was built for, since the
  # platform's clock value is that of the thin layers.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  error "check_clocks: unknown parasitics $parasitics"
}
say "parasitics $parasitics"

# Read the constraints with the tree built
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
write_sdc $out_dir/constraints.sdc

# Take the SDC's mean arrival, which the port budgets use, as read
foreach clock_name $clock_names {
  set budget_mean($clock_name) [mean_clock_arrival $clock_name]
}

# Free the ports that hold the clock gates open
# In shift mode the SDC holds scan_en at 1, and with it the SE pin of every
# ICG. The gates then pass the clock, but OpenSTA passes no edge through an
# ICG whose SE is held at 1, so in release-9's shift mode 4,631 of the 6,732
# registers had no arrival and the figures (the mean, the skew and the macro
# lead) were taken over the 2,101 ungated registers alone. scan_en reaches
# the clock network only at the gates' SE pins, which do not change the
# gates' clock arcs, so the clock figures are taken with its case analysis
# removed. Every register must then have an arrival.
set freed [expr {[info exists ::env(CLOCKS_FREE_PORTS)] ? $::env(CLOCKS_FREE_PORTS) : ""}]
foreach port_name $freed {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    error "check_clocks: no port $port_name to free"
  }
  unset_case_analysis $port
  say "case analysis removed from $port_name for the clock figures"
}

# Find the slew limit of this corner
# Only the SDC's own set_max_transition binds at slow and fast, at the
# design level or on clock paths.
set slew_limit ""
if {$corner eq "typical"} {
  set slew_limit $slew_limit_typical
} else {
  set stream [open $out_dir/constraints.sdc]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_max_transition\s+(.*)$} $line -> words]} {
      if {[regexp {\-data_path} $words]} {
        continue
      }
      if {[regexp {([0-9.]+)\s+\[(current_design|get_clocks)} $words -> value]} {
        if {$slew_limit eq "" || $value < $slew_limit} {
          set slew_limit $value
        }
      }
    }
  }
  close $stream
}

# Collect the macros and their clock pins
set block_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set block_masters [[$inst getMaster] getName] 1
  }
}
set macro_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell is_memory] || [dict exists $block_masters [get_property $cell ref_name]]} {
    lappend macro_cells $cell
  }
}
set macro_pins {}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}
say "[llength $macro_cells] macros, [llength $macro_pins] macro clock pins"

# Find the active edge of each register's clock pin from its Liberty arcs
proc active_edge {pin} {
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set key "[get_name $lib_cell]/[get_property $pin lib_pin_name]"
  if {[info exists ::edge_cache($key)]} {
    return $::edge_cache($key)
  }
  set edge ""
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[[$arc_set from] name] ne [get_property $pin lib_pin_name]} {
      continue
    }
    if {[$arc_set role] in {"Reg Clk to Q" setup}} {
      set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      break
    }
  }
  set ::edge_cache($key) $edge
  return $edge
}

# Measure a clock pin's latency at its active edge
# The latency is taken midway between the early and late arrival, so the
# on-chip derates of the SDC cancel and the figures compare across corners.
# Returns {clock latency} for each clock that reaches the pin.
proc pin_latency {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
      dict lappend found $clock [sta::time_sta_ui $time]
    }
    $paths finish
  }
  set result {}
  dict for {clock times} $found {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set result $clock [expr {($low + $high) / 2.0}]
  }
  return $result
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 - - -}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

proc ps {value} {
  if {$value eq "-" || $value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# Register groups of the clock arrival plan (Estoril-RRT specification, Clock
# tree), with their planned offset from the mean at FF
set group_plan {
  stage1 "as early as the window at SS allows, aim -32"
  header_in "-25"
  stage2 "tree"
  stage3 "-20"
  other "tree"
}
proc register_group {name} {
  if {[regexp {^u_pass_through\.\w+_stage([123])\[} $name -> stage]} {
    return stage$stage
  }
  if {[regexp {^u_ingest\.u_(request|response)_buffer\.(head|second)_data\[} $name]} {
    return header_in
  }
  return other
}
foreach {group plan} $group_plan {
  set group_latencies($group) {}
}

# Update timing once
sta::worst_slack_cmd max
set failures {}

# Classify and measure every pin of the clock network
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact $macro_pins $pin] < 0} {
    lappend register_pins $pin
  }
}
set register_set {}
foreach pin $register_pins {
  dict set register_set [get_full_name $pin] 1
}
set macro_set {}
foreach pin $macro_pins {
  dict set macro_set [get_full_name $pin] 1
}
set slew_stream [open $out_dir/slews.txt w]
puts $slew_stream [format "%-10s %-9s %9s  %s" clock kind slew_ps pin]
foreach clock_name $clock_names {
  set pin_count($clock_name) 0
  set worst_slew($clock_name) 0.0
  set worst_pin($clock_name) "-"
  set over($clock_name) {}
}
set network 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr network
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {[dict exists $register_set $name]} {
    set kind register
  } elseif {[dict exists $macro_set $name]} {
    set kind macro
  } elseif {$lib_cell ne "" && [string match ICG* [get_name $lib_cell]]} {
    set kind gate_[get_property $pin direction]
  } elseif {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
    set kind buffer_[get_property $pin direction]
  } else {
    set kind other_[get_property $pin direction]
  }
  set slew [get_property $pin slew_max]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {$clock_name ni $clock_names} {
      continue
    }
    incr pin_count($clock_name)
    dict incr kinds($clock_name) $kind
    puts $slew_stream [format "%-10s %-9s %9.1f  %s" $clock_name $kind $slew $name]
    if {$slew > $worst_slew($clock_name)} {
      set worst_slew($clock_name) $slew
      set worst_pin($clock_name) $name
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      lappend over($clock_name) [list $slew $name]
    }
  }
}
close $slew_stream
say "$network clock network pins"

# Measure register and macro latencies
set latency_stream [open $out_dir/latency.txt w]
puts $latency_stream [format "%-10s %-8s %9s  %s" clock kind latency pin]
foreach clock_name $clock_names {
  set register_latencies($clock_name) {}
  set macro_latencies($clock_name) {}
}
set unclocked 0
foreach pin $register_pins {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    lappend failures "no clock arc found at register pin [get_full_name $pin]"
    continue
  }
  set latencies [pin_latency $pin $edge]
  if {![dict size $latencies]} {
    incr unclocked
    continue
  }
  dict for {clock_name latency} $latencies {
    if {$clock_name ni $clock_names} {
      continue
    }
    lappend register_latencies($clock_name) $latency
    if {$clock_name eq "clk_core"} {
      lappend group_latencies([register_group [get_full_name $pin]]) $latency
    }
    puts $latency_stream [format "%-10s %-8s %9.1f  %s" $clock_name register $latency [get_full_name $pin]]
  }
}
if {$unclocked} {
  lappend failures "$unclocked of [llength $register_pins] register clock pins are reached by no propagated clock in $mode mode"
}
set macro_rows {}
set unreached {}
foreach pin $macro_pins {
  set name [get_full_name $pin]
  set edge [active_edge $pin]
  set latencies [expr {$edge eq "" ? {} : [pin_latency $pin $edge]}]
  if {![dict exists $latencies clk_core]} {
    lappend unreached $name
    lappend macro_rows [list $name - - -]
    continue
  }
  set latency [dict get $latencies clk_core]
  lappend macro_latencies(clk_core) $latency
  lappend macro_rows [list $name $latency [get_property $pin slew_max]]
  puts $latency_stream [format "%-10s %-8s %9.1f  %s" clk_core macro $latency $name]
}
close $latency_stream
if {[llength $unreached]} {
  lappend failures "no clk_core arrival at [llength $unreached] of [llength $macro_pins] macro clock pins, first [lindex $unreached 0]"
}


# Judge slew
foreach clock_name $clock_names {
  if {$pin_count($clock_name) == 0} {
    lappend failures "$clock_name reaches no pin"
  }
  set count [llength $over($clock_name)]
  if {$count} {
    lassign [lindex [lsort -real -decreasing -index 0 $over($clock_name)] 0] slew name
    lappend failures "$count $clock_name pins over [ps $slew_limit] ps of slew at $corner, worst [ps $slew] ps at $name"
  }
}

# Judge latency and the macro lead
foreach clock_name $clock_names {
  lassign [stats $register_latencies($clock_name)] count low mean high
  set register_stats($clock_name) [list $count $low $mean $high]
  if {$count == 0} {
    lappend failures "no $clock_name latency at any register"
  }
}
set register_mean [lindex $register_stats(clk_core) 2]
set lead_stream [open $out_dir/macro_lead.txt w]
puts $lead_stream [format "%-48s %9s %9s %9s" pin latency lead slew]
set leads {}
foreach row $macro_rows {
  lassign $row name latency slew
  if {$latency eq "-" || $register_mean eq "-"} {
    puts $lead_stream [format "%-48s %9s %9s %9s" $name - - -]
    continue
  }
  set lead [expr {$register_mean - $latency}]
  lappend leads [list $lead $name]
  puts $lead_stream [format "%-48s %9.1f %9.1f %9.1f" $name $latency $lead $slew]
  if {$corner eq "fast" && $lead < $lead_limit} {
    lappend failures "macro clock pin $name leads the registers by [ps $lead] ps at fast, under $lead_limit ps"
  }
}
close $lead_stream
set macro_count [need CLOCKS_MACROS]
if {[llength $macro_cells] != $macro_count} {
  lappend failures "[llength $macro_cells] macros found, $macro_count expected"
}
set clocked_macros {}
foreach pin $macro_pins {
  dict set clocked_macros [get_full_name [get_cells -of_objects $pin]] 1
}
foreach cell $macro_cells {
  if {![dict exists $clocked_macros [get_full_name $cell]]} {
    lappend failures "macro [get_full_name $cell] has no clock pin"
  }
}

# Write the result rows
set stream [open $out_dir/result.txt w]
foreach clock_name $clock_names {
  lassign $register_stats($clock_name) count low mean high
  set skew [expr {$count ? $high - $low : "-"}]
  set lead_text "-"
  set macro_text "- - -"
  if {$clock_name eq "clk_core"} {
    lassign [stats $macro_latencies(clk_core)] macro_count macro_low macro_mean macro_high
    set macro_text "[ps $macro_low] [ps $macro_mean] [ps $macro_high]"
    if {[llength $leads]} {
      set lead_text [ps [lindex [lsort -real -index 0 $leads] 0 0]]
    }
  }
  puts $stream [format "ROW %-6s %-8s %-9s %6d %7s %7s %5d %7s %7s %7s %6s %7s %7s %7s %7s %7s" \
    $mode $corner $clock_name $pin_count($clock_name) [ps $worst_slew($clock_name)] \
    [expr {$slew_limit eq "" ? "none" : [ps $slew_limit]}] [llength $over($clock_name)] \
    [ps $low] [ps $mean] [ps $high] [ps $skew] {*}$macro_text $lead_text \
    [ps [expr {$clock_name in [array names budget_mean] ? $budget_mean($clock_name) : "-"}]]]
  puts $stream "WORST $mode $corner $clock_name [ps $worst_slew($clock_name)] $worst_pin($clock_name)"
  puts $stream "KINDS $mode $corner $clock_name [expr {[info exists kinds($clock_name)] ? $kinds($clock_name) : {}}]"
}
# Each group's arrival against the mean of all registers
# Skew outside the plan is the spread of the registers that the plan does
# not place (the tree's own).
set core_mean [lindex $register_stats(clk_core) 2]
foreach {group plan} $group_plan {
  lassign [stats $group_latencies($group)] count low mean high
  if {$count == 0} {
    # In shift mode the gated groups see no propagated clk_core arrival
    if {$mode eq "func"} {
      lappend failures "no clk_core register in group $group"
    }
    puts $stream [format "GROUP %s %s %s 0 mean - earliest - latest - spread - plan_at_FF %s" \
      $mode $corner $group [string map {" " _} $plan]]
    continue
  }
  puts $stream [format "GROUP %s %s %s %d mean %+.1f earliest %+.1f latest %+.1f spread %.1f plan_at_FF %s" \
    $mode $corner $group $count [expr {$mean - $core_mean}] [expr {$low - $core_mean}] \
    [expr {$high - $core_mean}] [expr {$high - $low}] [string map {" " _} $plan]]
}
puts $stream "PARASITICS $mode $corner $parasitics"
puts $stream "FREED $mode $corner [expr {$freed eq "" ? "none" : $freed}]"
foreach failure $failures {
  puts $stream "FAIL $mode $corner $failure"
}
puts $stream "END"
close $stream
say "$mode $corner done, [llength $failures] failures"

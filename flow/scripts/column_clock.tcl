# Pass-through column clock branches

# Clock the edge columns ahead of the mean register arrival
# Stage 1 takes pt_in and stage 3 drives pt_out, so their registers are held
# to the port budgets, which count from the mean arrival, and every input
# has a minimum delay of zero. Release-7 clocked stage 1 19 ps after the
# mean at FF; each pt_in bit then needed about 60 ps of hold delay (six
# BUFx2), 3,425 hold buffers in all. The clock arrival plan
# (Estoril-RRT specification, Clock tree) puts stage 1 ahead of the mean and
# stage 3 no later than stage 2. Each column gets a short branch from the
# tree's root: a feed across the RAM band at its mid-height, with a BUFx8
# repeater in every pair channel that it crosses (hops of at most 45 um), a
# BUFx12 at the column's centre, two half trunks and one leaf buffer for
# every 48 registers. The port window binds at SS, and a column's offset at
# SS follows its offset at FF by the ratio of its SS to FF latency, so the
# feed is built of the tree's own kind of cell: from release-7's placement,
# BUFx24 hops of up to 70 um put stage 1 at -20.9 ps at FF and -54.5 ps at SS
# (outside the window), BUFx8 hops of up to 45 um at -11.3 and -25.0 ps.
# tune_columns then delays a column toward its plan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set repeater [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set feed_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set leaf_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaf_size 48
set hop_um 45.0

set tap [$block findNet $::env(MACRO_CLOCK_TAP)]
set tap_driver ""
foreach iterm [$tap getITerms] {
  if { [$iterm isOutputSignal] } {
    set tap_driver [$iterm getInst]
  }
}
if { $tap_driver ne "" } {
  lassign [$tap_driver getLocation] tap_x tap_y
} else {
  # A tap on the clock port's own net starts at the port's pin
  set pin_box [[lindex [[lindex [$tap getBTerms] 0] getBPins] 0] getBBox]
  set tap_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set tap_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
}
set tap_x [expr { double($tap_x) / $dbu }]
set tap_y [expr { double($tap_y) / $dbu }]

# The RAM band's mid-height and the pair channels between its RAMs
set ram_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    set box [$inst getBBox]
    lappend ram_boxes [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] \
      [expr { double([$box yMin]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  }
}
if { [llength $ram_boxes] == 0 } {
  error "column clocks: no RAM found for the band"
}
set ram_boxes [lsort -real -index 0 $ram_boxes]
set band_y [expr { ([tcl::mathfunc::min {*}[lmap box $ram_boxes { lindex $box 2 }]] \
  + [tcl::mathfunc::max {*}[lmap box $ram_boxes { lindex $box 3 }]]) / 2.0 }]
set channels {}
for {set index 1} {$index < [llength $ram_boxes]} {incr index} {
  set left [lindex $ram_boxes [expr { $index - 1 }] 1]
  set right [lindex $ram_boxes $index 0]
  if { $right - $left >= 5.0 } {
    lappend channels [expr { ($left + $right) / 2.0 }]
  }
}

set ::column_buffers {}
proc column_buffer { name master x y input } {
  set net [clock_buffer $name $master $x $y $input]
  lappend ::column_buffers $name
  return $net
}

# Build one branch for each column
set low_y [expr { double([$core yMin]) / $dbu }]
set high_y [expr { double([$core yMax]) / $dbu }]
set ::column_feeds [dict create]
set ::column_side [dict create]
dict for {side pins} $::column_clock_pins {
  if { $side eq "west" } {
    set column_x [expr { double([$core xMin]) / $dbu + 3.5 }]
  } else {
    set column_x [expr { double([$core xMax]) / $dbu - 4.5 }]
  }

  # Feed from the root across the band, hopping channel to channel
  # The root stands in the middle channel. Each hop goes to the farthest
  # channel, or the column, within 70 um; over the RAMs the wire runs on the
  # layers above them.
  set stops [lsort -real [lmap x $channels {
    expr { ($x - $tap_x) * ($column_x - $tap_x) > 0 && abs($x - $tap_x) > 5.0
           && abs($x - $tap_x) < abs($column_x - $tap_x) ? $x : [continue] }
  }]]
  if { $column_x < $tap_x } {
    set stops [lreverse $stops]
  }
  lappend stops $column_x
  set input $tap
  set here $tap_x
  set hops 0
  for {set index 0} {$index < [llength $stops]} {incr index} {
    set next [lindex $stops $index]
    set after [expr { $index + 1 < [llength $stops] ? [lindex $stops [expr { $index + 1 }]] : "" }]
    if { $after ne "" && abs($after - $here) <= $hop_um } {
      continue
    }
    incr hops
    if { $next == $column_x } {
      break
    }
    set input [column_buffer "column_clock_${side}_feed_$hops" $repeater $next $band_y $input]
    set here $next
  }
  set feed [column_buffer "column_clock_${side}_feed_$hops" $feed_buffer $column_x $band_y $input]
  dict set ::column_feeds $side [list "column_clock_${side}_feed_$hops" $column_x $band_y]

  # Half trunks, each midway between the centre and its end of the core, and leaves
  set flops [lsort -real -index 1 [lmap entry $pins {
    set inst [$block findInst [lindex $entry 0]]
    list $inst [expr { double([lindex [$inst getLocation] 1]) / $dbu }]
  }]]
  set count [llength $flops]
  set leaves [expr { ($count + $leaf_size - 1) / $leaf_size }]
  set trunks [list \
    [column_buffer "column_clock_${side}_south" $trunk_buffer $column_x [expr { ($low_y + $band_y) / 2 }] $feed] \
    [column_buffer "column_clock_${side}_north" $trunk_buffer $column_x [expr { ($band_y + $high_y) / 2 }] $feed]]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set members [lrange $flops [expr { $leaf * $count / $leaves }] [expr { ($leaf + 1) * $count / $leaves - 1 }]]
    set y [expr { ([lindex $members 0 1] + [lindex $members end 1]) / 2 }]
    set net [column_buffer "column_clock_${side}_leaf_$leaf" $leaf_buffer $column_x $y \
      [lindex $trunks [expr { $y < $band_y ? 0 : 1 }]]]
    foreach member $members {
      [[lindex $member 0] findITerm CLK] connect $net
      dict set ::column_side [get_full_name [get_pins [[lindex $member 0] getName]/CLK]] $side
    }
  }
  puts "Column clocks: $side column, $count registers on $leaves leaves, $hops feed buffers"
}

# Clock arrival plan of the columns, in ps from the mean register arrival
# Stage 1 goes ahead of the mean, so that pt_in needs less hold delay: with a
# zero minimum input delay its hold need at FF was the register's offset from
# the mean plus about 39 ps (derates, uncertainty, hold time), less about
# 17 ps of port and input buffer delay. The port window bounds it at SS: a
# column's offset there is about 1.6 times its offset at FF, so the west
# column is placed as early as the window allows at SS, and the plan at FF
# is an aim. Stage 3 goes no later than stage 2 (about 17 ps ahead of the
# mean on the tree at FF), so that the stage 2 to stage 3 paths need no
# hold delay; pt_out's own hold then keeps about 40 ps.
set ::column_plan [dict create west -32.0 east -20.0]
# No register of a column may lie further than this from the mean at either
# corner: sign-off's window is 5% of the period, 55.6 ps, and the rest is
# left for routing and extraction.
set ::column_window 48.0
# A BUFx4 ahead of the column's feed buffer delays the column by about 12 ps
# at FF and 25 at SS. (Placed after the feed buffer, where it drove both
# half trunks, one BUFx4 moved a column by 21 ps at FF and 48 at SS.)
set ::column_delay_step [dict create fast 12.0 slow 25.0]

# Mean arrival of all registers, and each column's mean, earliest and latest,
# at each corner, in ps
proc column_stats { } {
  estimate_parasitics -placement
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set stats [dict create]
  foreach corner {slow fast} {
    set all {}
    set column_times [dict create]
    dict for {pin corners} [dict get $arrivals clk_core] {
      set time [expr { [dict get $corners $corner] * 1e12 }]
      lappend all $time
      set name [sta::get_full_name $pin]
      if { [dict exists $::column_side $name] } {
        dict lappend column_times [dict get $::column_side $name] $time
      }
    }
    set mean [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
    dict set stats mean $corner $mean
    dict for {side times} $column_times {
      dict set stats $side $corner [list \
        [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $mean }] \
        [expr { [tcl::mathfunc::min {*}$times] - $mean }] \
        [expr { [tcl::mathfunc::max {*}$times] - $mean }]]
    }
  }
  return $stats
}

# Delay each column to its plan
# Delay buffers go ahead of the column's feed buffer, on its input. A column
# is delayed while its mean at FF lies more than half a step ahead of the
# plan, or its earliest register lies outside the window at either corner,
# and never so far that its latest register leaves the window.
proc tune_columns { } {
  set block [ord::get_db_block]
  set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  for {set round 0} {$round < 4} {incr round} {
    set stats [column_stats]
    set added 0
    dict for {side feed} $::column_feeds {
      lassign $feed feed_name x y
      set feed_input [[$block findInst $feed_name] findITerm A]
      # Steps toward the plan at FF, never past it
      lassign [dict get $stats $side fast] centre
      set steps [expr { int(floor(([dict get $::column_plan $side] - $centre) / [dict get $::column_delay_step fast])) }]
      set room ""
      foreach corner {slow fast} {
        lassign [dict get $stats $side $corner] centre earliest latest
        set step [dict get $::column_delay_step $corner]
        # Steps to bring the earliest register inside the window
        set steps [expr { max($steps, int(ceil((-$::column_window - $earliest) / $step))) }]
        # Steps that keep the latest register inside it
        set fit [expr { int(floor(($::column_window - $latest) / $step)) }]
        set room [expr { $room eq "" ? $fit : min($room, $fit) }]
      }
      set steps [expr { max(0, min($steps, $room)) }]
      for {set step 0} {$step < $steps} {incr step} {
        set net [$feed_input getNet]
        set name "column_clock_${side}_tune_${round}_$step"
        $feed_input disconnect
        $feed_input connect [column_buffer $name $delay_buffer [expr { $x + ($x < 100.0 ? 1.0 : -1.0) }] \
          [expr { $y - 1.0 - $step }] $net]
      }
      if { $steps > 0 } {
        puts [format "Column clocks: %s column %.1f ps from the mean at FF, plan %.1f, %d delay buffers added" \
          $side [lindex [dict get $stats $side fast] 0] [dict get $::column_plan $side] $steps]
        incr added
      }
    }
    if { $added == 0 } {
      return
    }
    detailed_placement
  }
}

# Report each column's arrival against the mean and the plan
proc report_columns { } {
  set stats [column_stats]
  foreach corner {slow fast} {
    dict for {side plan} $::column_plan {
      lassign [dict get $stats $side $corner] centre earliest latest
      puts [format "Column clocks: %s column %s: mean %+.1f ps (earliest %+.1f, latest %+.1f) from the mean arrival %.1f ps%s" \
        $side $corner $centre $earliest $latest [dict get $stats mean $corner] \
        [expr { $corner eq "fast" ? [format ", plan %+.1f" $plan] : "" }]]
    }
  }
}

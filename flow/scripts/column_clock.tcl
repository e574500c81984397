# Pass-through column clock branches

# Clock the edge columns at the mean register arrival
# Stage 1 takes pt_in and stage 3 drives pt_out, so their registers are
# held to the port budgets, which count from the mean arrival. On the tree
# they came 60 to 100 ps late, at the far ends of the H-tree. Each column
# gets a branch from the tree's root: a feed along the south edge of the RAM
# band, two half trunks and one leaf buffer for every 48 registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set repeater [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set leaf_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaf_size 48

set tap [$block findNet $::env(MACRO_CLOCK_TAP)]
set tap_driver ""
foreach iterm [$tap getITerms] {
  if { [$iterm isOutputSignal] } {
    set tap_driver [$iterm getInst]
  }
}
lassign [$tap_driver getLocation] tap_x tap_y
set tap_x [expr { double($tap_x) / $dbu }]
set tap_y [expr { double($tap_y) / $dbu }]

# Run the feeds just south of the RAM band, where rows are free across the core
set feed_y ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    set y [expr { double([[$inst getBBox] yMin]) / $dbu - 2.5 }]
    if { $feed_y eq "" || $y < $feed_y } {
      set feed_y $y
    }
  }
}

set ::column_buffers {}
proc column_buffer { name master x y input } {
  set net [clock_buffer $name $master $x $y $input]
  lappend ::column_buffers $name
  return $net
}

# Build one branch for each column
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2.0 / $dbu }]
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

  # Feed from the root, with a repeater about every 50 um
  # The feed runs down from the root to the feed row and then along it, and
  # the repeaters are spaced along that whole path. Spaced along the row
  # alone, the first one was 80 um from the root (55 ps of slew before
  # routing).
  set input $tap
  set drop [expr { abs($tap_y - $feed_y) }]
  set length [expr { $drop + abs($column_x - $tap_x) }]
  set direction [expr { $column_x < $tap_x ? -1.0 : 1.0 }]
  set steps [expr { int(ceil($length / 50.0)) }]
  for {set index 1} {$index < $steps} {incr index} {
    set distance [expr { $length * $index / $steps }]
    if { $distance < $drop } {
      set x $tap_x
      set y [expr { $tap_y + ($feed_y - $tap_y) * $distance / $drop }]
    } else {
      set x [expr { $tap_x + $direction * ($distance - $drop) }]
      set y $feed_y
    }
    set input [column_buffer "column_clock_${side}_feed_$index" $repeater $x $y $input]
  }
  set feed [column_buffer "column_clock_${side}_feed_$index" $repeater $column_x $feed_y $input]
  dict set ::column_feeds $side [list $feed $column_x]

  # Half trunks and leaves
  set flops [lsort -real -index 1 [lmap entry $pins {
    set inst [$block findInst [lindex $entry 0]]
    list $inst [expr { double([lindex [$inst getLocation] 1]) / $dbu }]
  }]]
  set count [llength $flops]
  set leaves [expr { ($count + $leaf_size - 1) / $leaf_size }]
  set half [expr { ($leaves + 1) / 2 }]
  # Delay the south trunk, whose wire from the feed is short
  # Without it the south half came 20 ps before the north half and 60 ps
  # before the mean at SS, outside the port register window.
  set south_feed [column_buffer "column_clock_${side}_delay" $delay_buffer $column_x [expr { $feed_y - 1.0 }] $feed]
  # Repeat the north trunk's input halfway
  # Its wire from the feed crosses the RAM band's height, and unrepeated it
  # reached 80 ps of slew at typical after routing.
  set north_y [expr { ($middle_y + $high_y) / 2 }]
  set north_feed [column_buffer "column_clock_${side}_north_feed" $repeater $column_x \
    [expr { ($feed_y + $north_y) / 2 }] $feed]
  set trunks [list \
    [column_buffer "column_clock_${side}_south" $trunk_buffer $column_x [expr { ($low_y + $middle_y) / 2 }] $south_feed] \
    [column_buffer "column_clock_${side}_north" $trunk_buffer $column_x $north_y $north_feed]]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set members [lrange $flops [expr { $leaf * $count / $leaves }] [expr { ($leaf + 1) * $count / $leaves - 1 }]]
    set y [expr { ([lindex $members 0 1] + [lindex $members end 1]) / 2 }]
    set net [column_buffer "column_clock_${side}_leaf_$leaf" $leaf_buffer $column_x $y \
      [lindex $trunks [expr { $leaf < $half ? 0 : 1 }]]]
    foreach member $members {
      [[lindex $member 0] findITerm CLK] connect $net
      dict set ::column_side [get_full_name [get_pins [[lindex $member 0] getName]/CLK]] $side
    }
  }
  puts "Column clocks: $side column, $count registers on $leaves leaves, $steps feed buffers"
}

# Column and other registers' mean arrival at each corner
proc column_means { } {
  estimate_parasitics -placement
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set means [dict create]
  foreach corner {slow fast} {
    set column_times [dict create]
    set other {}
    dict for {pin corners} [dict get $arrivals clk_core] {
      set name [sta::get_full_name $pin]
      set time [expr { [dict get $corners $corner] * 1e12 }]
      if { [dict exists $::column_side $name] } {
        dict lappend column_times [dict get $::column_side $name] $time
      } else {
        lappend other $time
      }
    }
    dict set means other $corner [expr { [tcl::mathop::+ {*}$other] / [llength $other] }]
    dict for {side times} $column_times {
      dict set means $side $corner [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    }
  }
  return $means
}

# Delay a column that comes more than 30 ps before the mean at SS
# The port register window is 5% of the period either side of the mean. An
# early column eases pt_in hold, so the delay stops at 30 ps early, which
# leaves room for the 15 ps that routing moved a column against this
# estimate. Each BUFx4 at the feed adds about 25 ps at SS and 12 at FF.
proc tune_columns { } {
  set block [ord::get_db_block]
  set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  for {set round 0} {$round < 3} {incr round} {
    set means [column_means]
    set added 0
    dict for {side feed} $::column_feeds {
      set early [expr { [dict get $means other slow] - [dict get $means $side slow] }]
      if { $early <= 30.0 } {
        continue
      }
      lassign $feed net x
      set driver [lindex [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [$iterm getInst] : [continue] } }] 0]
      set y [expr { double([lindex [$driver getLocation] 1]) / [$block getDbUnitsPerMicron] + 1.0 }]
      set delayed [column_buffer "column_clock_${side}_tune_$round" $delay_buffer $x $y $net]
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "column_clock_${side}_tune_$round" } {
          $iterm disconnect
          $iterm connect $delayed
        }
      }
      dict set ::column_feeds $side [list $delayed $x]
      puts [format "Column clocks: %s column %.1f ps early at SS, delay added" $side $early]
      incr added
    }
    if { $added == 0 } {
      return
    }
    detailed_placement
  }
}

# Report each column's mean arrival against the other registers
proc report_columns { } {
  set means [column_means]
  foreach corner {slow fast} {
    dict for {side values} $means {
      if { $side eq "other" } {
        continue
      }
      puts [format "Column clocks: %s column at %.1f ps, other registers at %.1f ps (%s)" \
        $side [dict get $values $corner] [dict get $means other $corner] $corner]
    }
  }
}

# Clock repeaters

# Repeat long clock wires
# The tree builder places its level buffers at the centres of its regions,
# and over the macro band those centres fall on RAMs, so legalization puts
# the buffers in the channels and their nets cross the band (up to 190 um,
# 150 ps of slew at typical after routing). The buffer and gate loads of
# each tree net are grouped by place, and each group 60 um or more from the
# driver gets a repeater halfway between the two. The leaf nets to registers
# are the tree builder's clusters and are left alone, as are the macro and
# column branches, whose latency their own scripts set. A repeater on a long
# wire costs about the wire delay that it saves, so near loads stay on the
# driver and the tree stays balanced.
proc clock_pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [clock_pin_location $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {}
}

# Split sinks into groups no wider than the span, by halving the longer side
proc clock_sink_groups { sinks span } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] == 1 || ($width <= $span && $height <= $span) } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index [list 1 $axis] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clock_sink_groups [lrange $sorted 0 [expr { $half - 1 }]] $span] \
    [clock_sink_groups [lrange $sorted $half end] $span]]
}

proc repeat_clock_nets { reach_um buffer_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_name]
  set span [expr { 30 * $dbu }]
  set reach [expr { $reach_um * $dbu }]
  set added 0
  for {set pass 1} {$pass <= 2} {incr pass} {

    # Collect the buffer and gate inputs of every tree net
    set loads [dict create]
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      set own 0
      foreach iterm [$net getITerms] {
        if { [regexp {^(macro|column)_clock} [[$iterm getInst] getName]] } {
          set own 1
        }
      }
      if { $own } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]] } {
          dict lappend loads [$net getName] $iterm
        }
      }
    }

    # Give each far group a repeater halfway from the driver
    set count 0
    dict for {name iterms} $loads {
      set net [$block findNet $name]
      set driver [clock_net_driver $net]
      if { $driver eq "" } {
        continue
      }
      set sinks {}
      foreach iterm $iterms {
        lappend sinks [list $iterm [clock_pin_location $iterm]]
      }
      foreach group [clock_sink_groups $sinks $span] {
        set x 0
        set y 0
        foreach sink $group {
          incr x [lindex $sink 1 0]
          incr y [lindex $sink 1 1]
        }
        set x [expr { $x / [llength $group] }]
        set y [expr { $y / [llength $group] }]
        if { abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) < $reach } {
          continue
        }
        set x [expr { ($x + [lindex $driver 0]) / 2 }]
        set y [expr { ($y + [lindex $driver 1]) / 2 }]
        set repeater_name "clock_repeater_${pass}_$count"
        set inst [odb::dbInst_create $block $master $repeater_name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${repeater_name}_net"]
        $output setSigType CLOCK
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $output
        }
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        incr count
      }
    }
    puts "Clock repeaters: pass $pass, [dict size $loads] nets, $count repeaters added"
    incr added $count
    if { $count == 0 } {
      break
    }
    detailed_placement
  }
  global_connect
  estimate_parasitics -placement
  puts "Clock repeaters: $added added"
}

# Split wide register leaves
# Below a clock gate the tree builder makes few levels, and some of its leaf
# nets carry 8 to 16 registers over 80 to 98 um on one BUFx8 (70 ps of slew
# at typical after routing). Each leaf net whose registers spread wider than
# the diameter is split into groups no wider than the span, and every group
# that lies apart from the driver gets a buffer at its centre. The group
# beside the driver stays on it, so that only the far registers gain a stage,
# in place of the long wire they had.
proc split_register_leaves { diameter_um span_um buffer_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_name]
  set span [expr { $span_um * $dbu }]
  set diameter [expr { $diameter_um * $dbu }]
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set sinks {}
    set own 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [regexp {^(macro|column)_clock} [$inst getName]] } {
        set own 1
      }
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
           && [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]] } {
        lappend sinks [list $iterm [clock_pin_location $iterm]]
      }
    }
    if { $own || [llength $sinks] < 2 } {
      continue
    }
    set driver [clock_net_driver $net]
    if { $driver eq "" } {
      continue
    }
    set xs [concat [lmap sink $sinks { lindex $sink 1 0 }] [lindex $driver 0]]
    set ys [concat [lmap sink $sinks { lindex $sink 1 1 }] [lindex $driver 1]]
    set extent [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $extent > $diameter } {
      lappend nets [list $net $sinks]
    }
  }

  set added 0
  foreach entry $nets {
    lassign $entry net sinks
    set driver [clock_net_driver $net]
    if { $driver eq "" } {
      continue
    }

    # Find each group's centre and the group nearest the driver
    set groups {}
    foreach group [clock_sink_groups $sinks $span] {
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 1 0]
        incr y [lindex $sink 1 1]
      }
      set x [expr { $x / [llength $group] }]
      set y [expr { $y / [llength $group] }]
      set distance [expr { abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) }]
      lappend groups [list $distance $x $y $group]
    }
    set groups [lsort -real -index 0 $groups]

    # Buffer the far groups
    if { [lindex $groups 0 0] < $span / 2 } {
      set groups [lrange $groups 1 end]
    }
    foreach entry $groups {
      lassign $entry distance x y group
      set name "clock_leaf_split_$added"
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      incr added
    }
    puts [format "Clock leaves: %s, %d registers, %d groups" [$net getName] [llength $sinks] [llength $groups]]
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
  puts "Clock leaves: [llength $nets] wide leaf nets, $added buffers added"
}

# Upsize weak tree drivers
# Gate balance moves clock gates onto delay buffers, and one BUFx8 then drove
# eight gates and buffers over 65 x 32 um (62 ps of slew at typical before
# routing). Every tree buffer with a load pin over the limit at the slow
# corner is raised one size, for up to three rounds. Routing added about a
# quarter to the estimated slew on the last tree, so the limit sits that far
# below the 60 ps at typical.
proc size_clock_drivers { limit_ps } {
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set drivers [dict create]
    foreach pin [get_pins -hierarchical *] {
      if { ![sta::is_clock $pin] || [get_property $pin direction] ne "input" } {
        continue
      }
      if { [get_property $pin slew_max] <= $limit_ps } {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
      }
    }
    set count 0
    dict for {name cell} $drivers {
      set inst [sta::sta_to_db_inst $cell]
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if { $index < 0 || $index == [llength $sizes] - 1 } {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr { $index + 1 }]]]
      incr count
    }
    puts "Clock drivers: round $round, [dict size $drivers] drivers of pins over $limit_ps ps, $count upsized"
    if { $count == 0 } {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

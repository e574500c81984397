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

# Scan chain order by clock branch

# Reorder each core chain so that neighbours share a clock branch
# Flops are grouped by the net on their clock pin, and the groups are walked
# in the order of the clock tree: sibling leaves one after another, and at
# every branching the later subtree at FF first, so each shift step runs
# from a later clock to an earlier or equal one through the shortest
# unshared stretch of tree. The 5% derate applies only to the unshared
# stretch, so two leaves of one buffer can follow each other without hold
# delay. Release-7 ordered the groups by their arrival at SS alone: groups a
# few ps apart followed each other from opposite ends of the tree, and 453
# shift steps took 756 hold buffers. Each group is walked nearest first. The
# last flop stays last, because the stitch chose it off the crossing
# receivers. The ring chain keeps its order, since its tree has almost no
# skew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ring_chain [expr { $::env(SCAN_CHAINS) - 1 }]

# Read the order stitched at placement
# It is kept beside the new order, and read again when this stage is redone.
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set placed_file $::env(RESULTS_DIR)/scan_chains_placed.txt
if { ![file exists $placed_file] || [file mtime $placed_file] < [file mtime $::env(RESULTS_DIR)/3_place.odb] } {
  file copy -force $chain_file $placed_file
}
set chains [dict create]
set input [open $placed_file r]
while { [gets $input line] >= 0 } {
  set chain [lindex $line 0]
  set name [string range $line [expr { [string length $chain] + 1 }] end]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "scan flop $name of chain $chain is not in the design"
  }
  dict lappend chains $chain $inst
}
close $input

proc clock_arrival { inst } {
  set pin [get_pins [$inst getName]/CLK]
  set latest 0.0
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if { [lindex $key 1] eq "fast" } {
      set latest [expr { max($latest, $time) }]
    }
  }
  return $latest
}

# The clock nets from the root down to a net, through buffers, inverters
# and clock gates
proc clock_path { net } {
  set path [list [$net getName]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^ICG} $master] } {
      set input [$driver findITerm CLK]
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set input [$driver findITerm A]
    } else {
      break
    }
    set net [$input getNet]
    if { $net == "NULL" } {
      break
    }
    set path [linsert $path 0 [$net getName]]
  }
  return $path
}

# Order of two groups: at the first net where their paths part, the later
# subtree first
proc compare_groups { a b } {
  set path_a [dict get $::group_paths $a]
  set path_b [dict get $::group_paths $b]
  set length [expr { max([llength $path_a], [llength $path_b]) }]
  for {set level 0} {$level < $length} {incr level} {
    set node_a [lindex $path_a [expr { min($level, [llength $path_a] - 1) }]]
    set node_b [lindex $path_b [expr { min($level, [llength $path_b] - 1) }]]
    if { $node_a ne $node_b } {
      set time_a [dict get $::node_means $node_a]
      set time_b [dict get $::node_means $node_b]
      if { $time_a > $time_b } {
        return -1
      } elseif { $time_a < $time_b } {
        return 1
      }
      return [string compare $node_a $node_b]
    }
  }
  return 0
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set output [open $chain_file w]
dict for {chain members} $chains {
  if { $chain == $ring_chain } {
    foreach inst $members {
      puts $output "$chain [$inst getName]"
    }
    continue
  }

  # Group by clock net, in the order of the tree
  set last [lindex $members end]
  set groups [dict create]
  set arrivals [dict create]
  foreach inst [lrange $members 0 end-1] {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] $inst
    dict lappend arrivals [$net getName] [clock_arrival $inst]
  }
  set ::group_paths [dict create]
  set node_times [dict create]
  dict for {name times} $arrivals {
    set path [clock_path [$block findNet $name]]
    dict set ::group_paths $name $path
    foreach node $path {
      foreach time $times {
        dict lappend node_times $node $time
      }
    }
  }
  set ::node_means [dict map {node times} $node_times {
    expr { [tcl::mathop::+ {*}$times] / [llength $times] }
  }]
  set ranked [lsort -command compare_groups [dict keys $groups]]
  set order {}
  set here [centre [lindex $members 0]]
  foreach group $ranked {
    set left [dict get $groups $group]
    while { [llength $left] > 0 } {
      set best 0
      set best_distance ""
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [centre [lindex $left $i]] x y
        set distance [expr { abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
      }
      set inst [lindex $left $best]
      lappend order $inst
      set here [centre $inst]
      set left [lreplace $left $best $best]
    }
  }
  lappend order $last

  # Stitch again from scan_in to scan_out
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $output "$chain [$inst getName]"
  }
  puts [format "Scan chain %2d: %d flops in %d clock groups" $chain [llength $order] [llength $ranked]]
}
close $output

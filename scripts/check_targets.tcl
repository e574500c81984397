# Floorplan and scan targets

set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass { message } {
  puts "ok:   $message"
}

# Read the database, the flow settings and the stage to judge
# TARGET_STAGE is floorplan (utilization and outline) or placed (all else).
foreach variable {TARGET_ODB TARGET_CONFIG} {
  if { ![info exists ::env($variable)] || ![file exists $::env($variable)] } {
    puts "CHECK TARGETS FAIL: $variable is not set to an existing file"
    exit 1
  }
}
set stage [expr { [info exists ::env(TARGET_STAGE)] ? $::env(TARGET_STAGE) : "" }]
if { $stage != "floorplan" && $stage != "placed" } {
  puts "CHECK TARGETS FAIL: TARGET_STAGE must be floorplan or placed"
  exit 1
}
puts "Checking $stage targets on $::env(TARGET_ODB)"
read_db $::env(TARGET_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Read the flow settings
set settings [dict create]
set config [open $::env(TARGET_CONFIG)]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $config

# Check routing layers in the settings
foreach {key expected} {MAX_ROUTING_LAYER M7 MIN_ROUTING_LAYER M2} {
  if { ![dict exists $settings $key] } {
    fail "$key is not set in $::env(TARGET_CONFIG)"
  } elseif { [dict get $settings $key] != $expected } {
    fail "$key is [dict get $settings $key], not $expected"
  } else {
    pass "$key = $expected"
  }
}

# Utilization at the floorplan
# Cells, taps and macros over the core, after the scan swap. The target is
# 52% and the tolerance is 2 points either way.
if { $stage == "floorplan" } {
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^(FILLER|DECAP)} [$master getName]] } { continue }
    set used [expr { $used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  set utilization [expr { 100.0 * $used / $core_area }]
  if { abs($utilization - 52.0) > 2.0 } {
    fail [format "floorplan utilization %.1f%% is outside 52 +/- 2%%" $utilization]
  } else {
    pass [format "floorplan utilization %.1f%%" $utilization]
  }

  # Aspect ratio, west to east over south to north
  set aspect [expr { double([$core dx]) / [$core dy] }]
  if { $aspect < 1.4 || $aspect > 1.6 } {
    fail [format "core aspect %.3f is outside 1.4 to 1.6" $aspect]
  } else {
    pass [format "core aspect %.3f (%.1f x %.1f um)" $aspect [expr { [$core dx] / double($dbu) }] \
      [expr { [$core dy] / double($dbu) }]]
  }
}

if { $stage == "placed" } {
  # Macro orientation and placement
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  if { [llength $macros] < 12 } {
    fail "only [llength $macros] macros found"
  }
  set bad_orient 0
  foreach inst $macros {
    set orient [$inst getOrient]
    if { $orient != "R0" && $orient != "MY" } {
      fail "[$inst getName] stands in $orient, not R0 or MY"
      incr bad_orient
    }
    if { [$inst getPlacementStatus] != "FIRM" } {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
      incr bad_orient
    }
  }
  if { $bad_orient == 0 } {
    pass "[llength $macros] macros fixed in R0 or MY"
  }

  # Keep-outs of 2 um around each macro
  # No row may come within 2 um of a macro. Once the cells are legalized
  # (TARGET_LEGAL=1), no cell may either.
  set keep_out [expr { 2 * $dbu }]
  proc intrudes { box macro keep_out } {
    set halo [$macro getBBox]
    return [expr { [$box xMax] > [$halo xMin] - $keep_out && [$box xMin] < [$halo xMax] + $keep_out
                   && [$box yMax] > [$halo yMin] - $keep_out && [$box yMin] < [$halo yMax] + $keep_out }]
  }
  set intrusions 0
  foreach row [$block getRows] {
    foreach macro $macros {
      if { [intrudes [$row getBBox] $macro $keep_out] } {
        incr intrusions
        if { $intrusions <= 10 } {
          fail "row [$row getName] comes within 2 um of [$macro getName]"
        }
      }
    }
  }
  set legal [expr { [info exists ::env(TARGET_LEGAL)] && $::env(TARGET_LEGAL) }]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } { continue }
    if { ![$inst isPlaced] } {
      incr intrusions
      fail "[$inst getName] is not placed"
      continue
    }
    if { !$legal } { continue }
    foreach macro $macros {
      if { [intrudes [$inst getBBox] $macro $keep_out] } {
        incr intrusions
        if { $intrusions <= 10 } {
          fail "[$inst getName] lies within 2 um of [$macro getName]"
        }
      }
    }
  }
  if { $intrusions == 0 } {
    pass [expr { $legal ? "no row or cell within 2 um of a macro" : "no row within 2 um of a macro" }]
  } else {
    fail "$intrusions intrusions into macro keep-outs"
  }

  # Free M6 tracks over the RAMs
  # The pass-through bus crosses the macro band on M6, so at least 300 M6
  # tracks must stay clear of supply straps over every RAM.
  set m6 [[$block getTech] findLayer M6]
  set grid [$block findTrackGrid $m6]
  lassign [$grid getGridPatternY 0] track_origin track_count track_step
  set clearance [expr { [$m6 getWidth] / 2 + [$m6 getSpacing] }]
  set straps {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } { continue }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] && [[$shape getTechLayer] getName] == "M6" } {
          lappend straps $shape
        }
      }
    }
  }
  set fewest ""
  foreach macro $macros {
    if { [[$macro getMaster] getName] != "fakeram_256x128" } { continue }
    set box [$macro getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set blocking {}
    foreach shape $straps {
      if { [$shape xMin] <= $x && [$shape xMax] >= $x && [$shape yMax] >= [$box yMin] && [$shape yMin] <= [$box yMax] } {
        lappend blocking [list [$shape yMin] [$shape yMax]]
      }
    }
    set free 0
    for {set i 0} {$i < $track_count} {incr i} {
      set y [expr { $track_origin + $i * $track_step }]
      if { $y < [$box yMin] || $y > [$box yMax] } { continue }
      set clear 1
      foreach span $blocking {
        if { $y + $clearance > [lindex $span 0] && $y - $clearance < [lindex $span 1] } {
          set clear 0
          break
        }
      }
      incr free $clear
    }
    if { $fewest == "" || $free < $fewest } {
      set fewest $free
    }
  }
  if { $fewest == "" || $fewest < 300 } {
    fail "only $fewest M6 tracks are free over a RAM, 300 needed"
  } else {
    pass "at least $fewest free M6 tracks over every RAM"
  }

  # Pin sides and layers
  # Header ports go north, pass-through in west and out east, all else south.
  set wrong_side 0
  set wrong_layer 0
  set heights [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } { continue }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if { [llength $pins] == 0 } {
      fail "$name has no pin"
      incr wrong_side
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if { ![regexp {^M([1-7])$} $layer] } {
      fail "$name is on $layer, above M7"
      incr wrong_layer
    }
    if { [$box xMin] <= [$die xMin] } {
      set side west
    } elseif { [$box xMax] >= [$die xMax] } {
      set side east
    } elseif { [$box yMin] <= [$die yMin] } {
      set side south
    } elseif { [$box yMax] >= [$die yMax] } {
      set side north
    } else {
      set side inside
    }
    if { [regexp {^s_(req|rsp)_} $name] } {
      set expected north
    } elseif { [regexp {^pt_in} $name] } {
      set expected west
    } elseif { [regexp {^pt_out} $name] } {
      set expected east
    } else {
      set expected south
    }
    if { $side != $expected } {
      fail "$name is on the $side side, not $expected"
      incr wrong_side
    }
    if { [regexp {^pt_(in|out)\[([0-9]+)\]$} $name -> direction bit] } {
      dict set heights $direction $bit [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  if { $wrong_side == 0 } {
    pass "every port on its side"
  }
  if { $wrong_layer == 0 } {
    pass "every signal pin on M1 to M7"
  }

  # Pass-through order, bit i at one height on both edges, south to north
  set order_faults 0
  if { ![dict exists $heights in] || ![dict exists $heights out]
       || [dict size [dict get $heights in]] != 576 || [dict size [dict get $heights out]] != 576 } {
    fail "pass-through ports are not all present"
    incr order_faults
  } else {
    for {set bit 0} {$bit < 576} {incr bit} {
      set y_in [dict get $heights in $bit]
      if { $y_in != [dict get $heights out $bit] } {
        fail "pt_in\[$bit\] and pt_out\[$bit\] stand at different heights"
        incr order_faults
      }
      if { $bit > 0 && $y_in <= [dict get $heights in [expr { $bit - 1 }]] } {
        fail "pt_in\[$bit\] is not north of bit [expr { $bit - 1 }]"
        incr order_faults
      }
    }
  }
  if { $order_faults == 0 } {
    pass "pass-through bits in order, south to north, level across"
  }

  # Signal wires above M7, where routed
  set high_wires 0
  foreach net [$block getNets] {
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } { continue }
    set wire [$net getWire]
    if { $wire == "NULL" } { continue }
    foreach shape [$wire getShapes] {
      if { [regexp {^M[89]$|^Pad$} [[$shape getTechLayer] getName]] } {
        incr high_wires
        break
      }
    }
  }
  if { $high_wires > 0 } {
    fail "$high_wires signal nets routed above M7"
  } else {
    pass "no signal wire above M7"
  }

  # Scan chains
  # Walk each chain from scan_in to scan_out through SI pins, passing buffers
  # and inverters that repair may have added.
  proc next_stage { net } {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets] && $i < 200} {incr i} {
      foreach iterm [[lindex $nets $i] getITerms] {
        if { [$iterm isOutputSignal] } { continue }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "SI" && [regexp {^SDFH} [[$inst getMaster] getName]] } {
          return $inst
        }
      }
      foreach iterm [[lindex $nets $i] getITerms] {
        if { [$iterm isOutputSignal] } { continue }
        set inst [$iterm getInst]
        if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    return {}
  }

  # The port hangs on the last QN net, or behind output buffers
  # Placement repair buffers long wires, so a chain's end can reach its port
  # through more than one buffer (chain 0 through two on the fourth pass).
  proc reaches_port { net port {depth 0} } {
    if { [$port getNet] == $net } {
      return 1
    }
    if { $depth >= 8 } {
      return 0
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL"
               && [reaches_port [$output getNet] $port [expr { $depth + 1 }]] } {
            return 1
          }
        }
      }
    }
    return 0
  }

  set chained [dict create]
  set lengths {}
  set chain_faults 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if { $port == "NULL" || $out == "NULL" } {
      fail "chain $chain has no scan ports"
      incr chain_faults
      continue
    }
    set net [$port getNet]
    set length 0
    set steps 0
    while { $net != "NULL" && ![reaches_port $net $out] && $steps < 100000 } {
      set item [next_stage $net]
      if { $item == {} } { break }
      if { [dict exists $chained [$item getName]] } {
        fail "chain $chain passes [$item getName] twice"
        incr chain_faults
        break
      }
      dict set chained [$item getName] $chain
      incr length
      set net [[$item findITerm QN] getNet]
      incr steps
    }
    if { $net == "NULL" || ![reaches_port $net $out] } {
      fail "chain $chain does not reach scan_out\[$chain\] (stopped after $length flops)"
      incr chain_faults
    }
    lappend lengths $length
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [regexp {^SDFH} [[$inst getMaster] getName]] } {
      incr scan_flops
      if { ![dict exists $chained [$inst getName]] } {
        incr chain_faults
        if { $chain_faults <= 10 } {
          fail "[$inst getName] is on no chain"
        }
      }
    }
  }
  if { [llength $lengths] == 16 } {
    set core_lengths [lrange $lengths 0 14]
    set spread [expr { [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] }]
    if { $spread > 1 } {
      fail "core chains 0 to 14 differ by $spread flops: $core_lengths"
      incr chain_faults
    }
  }
  if { $chain_faults == 0 } {
    pass "16 chains hold all $scan_flops scan flops, core chains [lindex $lengths 0] long, ring chain [lindex $lengths 15]"
  }

}

if { $failures > 0 } {
  puts "CHECK TARGETS FAIL: $failures failures"
  exit 1
}
puts "CHECK TARGETS PASS"

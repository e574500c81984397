# Clock gate balance

# Move late clock gates up the tree
# The tree builder balances the clock gates' inputs against the free
# registers and adds delay buffers to do it, but leaves out the subtree below
# each gate, so gated registers came 60 to 80 ps after the mean at SS. Each
# gate whose registers are late by more than 15 ps is connected to the
# earliest net on its own clock path that does not make them early, and
# buffers left without loads are removed. A net takes at most six moved
# gates: with no cap, 20 gates went onto one delay buffer's net, whose long
# wire then clocked them late again (99 ps of skew on the worst routed setup
# path).
#
# Gates named in the clock arrival plan (Estoril-RRT specification, Clock
# tree) are moved to their planned offset from the mean at FF instead: the
# header input buffers capture s_req_tdata and s_rsp_tdata, whose minimum
# input delay is zero, and release-7 clocked them 4 ps after the mean at FF,
# which cost about 1,090 hold buffers.
set ::gate_plan [dict create \
  {u_ingest.u_request_buffer.u_head_gate.u_icg} -25.0 \
  {u_ingest.u_request_buffer.u_second_gate.u_icg} -25.0 \
  {u_ingest.u_response_buffer.u_head_gate.u_icg} -25.0 \
  {u_ingest.u_response_buffer.u_second_gate.u_icg} -25.0]

proc pin_arrival { pin corner } {
  set latest ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if { [lindex $key 1] eq $corner && ($latest eq "" || $time > $latest) } {
      set latest $time
    }
  }
  return [expr { $latest eq "" ? "" : $latest * 1e12 }]
}

# Sinks below a gate, through the tree's buffers
proc gate_sinks { net } {
  set sinks {}
  if { $net == "NULL" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      set sinks [concat $sinks [gate_sinks [[$inst findITerm Y] getNet]]]
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc balance_gates { clock } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} [dict get $arrivals $clock] {
      lappend times [expr { [dict get $corners $corner] * 1e12 }]
    }
    set mean($corner) [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  }

  # Plan every move before making any, so that each is judged on the tree as built
  set moves {}
  set taken [dict create]
  set cap 6
  foreach inst [$block getInsts] {
    if { ![regexp {^ICG} [[$inst getMaster] getName]] } {
      continue
    }
    set sinks [gate_sinks [[$inst findITerm GCLK] getNet]]
    if { [llength $sinks] == 0 } {
      continue
    }
    # A planned gate is judged at FF against its plan, the others at SS
    # against 15 ps after the mean
    set planned [dict exists $::gate_plan [$inst getName]]
    set corner [expr { $planned ? "fast" : "slow" }]
    set times {}
    foreach sink $sinks {
      set time [pin_arrival [get_pins [$sink getName]/CLK] $corner]
      if { $time ne "" } {
        lappend times $time
      }
    }
    if { [llength $times] == 0 } {
      continue
    }
    set late [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $mean($corner) }]
    if { $planned } {
      set late [expr { $late - [dict get $::gate_plan [$inst getName]] }]
      set overshoot 5.0
      if { $late <= 3.0 } {
        continue
      }
    } else {
      set overshoot 10.0
      if { $late <= 15.0 } {
        continue
      }
    }
    set gate_clock [$inst findITerm CLK]
    set here [pin_arrival [get_pins [$inst getName]/CLK] $corner]
    set net [$gate_clock getNet]
    set candidates {}
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
      set upstream [pin_arrival [get_pins [$driver getName]/A] $corner]
      if { $net == "NULL" || $upstream eq "" } {
        break
      }
      set gain [expr { $here - $upstream }]
      if { $gain > $late + $overshoot } {
        break
      }
      lappend candidates [list $net $gain]
    }
    # The earliest candidate net that still has room
    foreach candidate [lreverse $candidates] {
      lassign $candidate net gain
      set name [$net getName]
      set count [expr { [dict exists $taken $name] ? [dict get $taken $name] : 0 }]
      if { $count < $cap } {
        dict set taken $name [expr { $count + 1 }]
        lappend moves [list $inst $net $gain $late]
        break
      }
    }
  }

  foreach move $moves {
    lassign $move inst net gain late
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $net
    puts [format "Clock gates: %s %.1f ps late, moved up by %.1f ps to %s" [$inst getName] $late $gain [$net getName]]
  }

  # Remove tree buffers left without loads
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" || [$output getSigType] ne "CLOCK" } {
        continue
      }
      if { [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  puts "Clock gates: [llength $moves] of the $clock gates moved up, $removed tree buffers removed"
}

# Power grid and bump sources

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
# Bumps sit on a 50 um grid centred on the core, VDD and VSS alternating in a
# checkerboard. Every pad lies wholly inside the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]
set bump_pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set columns [expr { int(floor(($core_width - $pad) / $bump_pitch)) + 1 }]
set rows [expr { int(floor(($core_height - $pad) / $bump_pitch)) + 1 }]
set bump_x0 [expr { $core_left + $core_width / 2 - ($columns - 1) * $bump_pitch / 2.0 }]
set bump_y0 [expr { $core_bottom + $core_height / 2 - ($rows - 1) * $bump_pitch / 2.0 }]

# Top strap pitch
# M8 and M9 straps come in VDD and VSS pairs every 6 um, in phase with the
# bumps, so that three or four straps of each net run under every 20 um pad.
# They are 2 um wide, the layers' maximum, because at 1.6 um the VSS drop
# under the register files, 50 um from the nearest VSS bump, was 3.1% at the
# virus power. The 1 um between them is the layers' wide-metal spacing. At a
# 10 um pitch the worst drop was 1.59% on VDD and 1.62% on VSS (release-2).
set top_pitch 6.0
set top_width 2.0
set top_spacing [expr { $top_pitch / 2 - $top_width }]
set m9_offset [expr { fmod($bump_x0 - 2.5 - $top_width / 2 - $core_left, $top_pitch) }]
set m8_offset [expr { fmod($bump_y0 - 2.5 - $top_width / 2 - $core_bottom, $top_pitch) }]
if { $m9_offset < 0 } { set m9_offset [expr { $m9_offset + $top_pitch }] }
if { $m8_offset < 0 } { set m8_offset [expr { $m8_offset + $top_pitch }] }

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300

# Add M5 pairs over the hot spots
# Under the power virus every pass-through flop toggles each cycle, and each
# 3 um column of 576 of them with its buffers draws 3 to 5 mW. Each register
# file puts 2 mW into its M4 pins. The drop there came mostly from the rails
# and the via stacks up to the nearest M5 pair, so one pair halfway between
# the core's pairs goes over each edge column and two go over the middle
# column and between the register files.
proc hot_spot_offset { x count } {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index [expr { ($x - double([$core xMin]) / $dbu - 3.0) / 5.4 }]
  set index [expr { $count == 1 ? round($index) : int(floor($index)) }]
  return [expr { 3.0 + 5.4 * $index }]
}
set hot_spots [list [list [expr { $core_left + 1.5 }] 1] [list [expr { $core_left + $core_width - 1.5 }] 1]]
foreach {master pattern} {fakeram_256x128 u_dup_cache fakeregfile_128x64 u_context} {
  set edges {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match "$pattern*" [$inst getName]] } {
      lappend edges [list [expr { double([[$inst getBBox] xMin]) / $dbu }] [expr { double([[$inst getBBox] xMax]) / $dbu }]]
    }
  }
  if { [llength $edges] != 2 } {
    error "pdn: expected two $master macros in $pattern, found [llength $edges]"
  }
  set edges [lsort -real -index 0 $edges]
  lappend hot_spots [list [expr { ([lindex $edges 0 1] + [lindex $edges 1 0]) / 2 }] 2]
}
foreach spot $hot_spots {
  lassign $spot x count
  set offset [hot_spot_offset $x $count]
  puts [format "Grid: %d M5 pair(s) at offset %.1f um for the hot spot at x = %.2f um" $count $offset $x]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset \
    -number_of_straps $count
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 at half the M5 and M6 pitch
# Signals hardly use M7, and the straps spread the current to the M8 straps.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $m9_offset

# Connect layers
# The default via arrays break the cut spacing above M6, so those take an
# explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The core M5 straps cross every RAM and register file, and these grids
# add the vias down to their M4 supply pins.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rams -layers {M4 M5}
define_pdn_grid -name files -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid files -layers {M4 M5}

# Write the bump sources
# Each source is a crossing of M8 and M9 straps of the pad's net under the pad.
proc write_sources { } {
  global bump_x0 bump_y0 columns rows bump_pitch pad
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set verticals {}
    set horizontals {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } { continue }
        set layer [[$box getTechLayer] getName]
        if { $layer == "M9" } {
          lappend verticals [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
            [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
        } elseif { $layer == "M8" } {
          lappend horizontals [list [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] \
            [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
        }
      }
    }
    set points($net_name) {}
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set bump_net [expr { ($i + $j) % 2 == 0 ? "VDD" : "VSS" }]
        if { $bump_net != $net_name } { continue }
        set px [expr { $bump_x0 + $i * $bump_pitch }]
        set py [expr { $bump_y0 + $j * $bump_pitch }]
        set found 0
        foreach vertical $verticals {
          lassign $vertical x y_low y_high
          if { abs($x - $px) > $pad / 2.0 } { continue }
          foreach horizontal $horizontals {
            lassign $horizontal y x_low x_high
            if { abs($y - $py) > $pad / 2.0 } { continue }
            if { $y < $y_low || $y > $y_high || $x < $x_low || $x > $x_high } { continue }
            lappend points($net_name) [format {["M9", %.3f, %.3f]} $x $y]
            incr found
          }
        }
        if { $found == 0 } {
          error [format "bump %s at %.1f %.1f has no strap crossing under it" $net_name $px $py]
        }
      }
    }
  }
  set path $::env(RESULTS_DIR)/power_sources.toml
  set out [open $path w]
  puts $out "# Bump feed points written by flow/scripts/pdn.tcl"
  puts $out "\[power.sources\]"
  foreach net_name {VDD VSS} {
    puts $out "$net_name = \[[join $points($net_name) {, }]\]"
  }
  close $out
  puts "Bumps: $columns x $rows at $bump_pitch um, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS sources in $path"
}

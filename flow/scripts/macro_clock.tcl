# Macro clock branch

# Hang the macro clock pins on a branch of their own
# The branch taps the root of the tree, so that the RAMs and register files
# are clocked ahead of the registers that drive them. It splits at the RAM
# clock pin row in the cache channel and runs west and east along it. Every
# macro gets a buffer beside its clock pin, because each pin loads 25 fF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set pin_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set file_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc clock_buffer { name master x y input } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Find the clock pins, each with its macro and a buffer site on the channel side
set rams {}
set files {}
set clock_net_name ""
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  if { $clock_net_name eq "" } {
    set clock_net_name $net_name
  } elseif { $clock_net_name ne $net_name } {
    error "macro clock pins come from $clock_net_name and $net_name"
  }
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set macro_box [$inst getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
  if { abs($x * $dbu - [$macro_box xMax]) < abs($x * $dbu - [$macro_box xMin]) } {
    set x [expr { $x + 2.5 }]
  } else {
    set x [expr { $x - 3.0 }]
  }
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend rams [list $x $y $inst_name $pin_name]
  } else {
    lappend files [list $x $y $inst_name $pin_name]
  }
}

# Group the RAM pins by pair channel
set groups {}
set group {}
foreach ram [lsort -real -index 0 $rams] {
  if { [llength $group] > 0 && [lindex $ram 0] - [lindex $group end 0] > 12.0 } {
    lappend groups $group
    set group {}
  }
  lappend group $ram
}
lappend groups $group
set middle -1
for {set i 0} {$i < [llength $groups]} {incr i} {
  foreach ram [lindex $groups $i] {
    if { [string match "u_dup_cache*" [lindex $ram 2]] } {
      set middle $i
    }
  }
}
if { $middle < 0 } {
  error "the cache RAMs were not found among the macro clock pins"
}
proc group_x { group } {
  set sum 0.0
  foreach ram $group {
    set sum [expr { $sum + [lindex $ram 0] }]
  }
  return [expr { $sum / [llength $group] }]
}
set pin_row [lindex $rams 0 1]
set channel_x [group_x [lindex $groups $middle]]

# Tap the tree at its root and split at the pin row in the cache channel
# Tapped ahead of the root, or split lower down, the long wires made the
# lead at FF smaller still.
set tap [$block findNet $::env(MACRO_CLOCK_TAP)]
if { $tap == "NULL" } {
  error "macro clock tap $::env(MACRO_CLOCK_TAP) is not in the tree"
}
set split [clock_buffer macro_clock_split $repeater $channel_x $pin_row $tap]

# Buffer each RAM pin beside it
set count 0
proc pin_buffers { group input } {
  upvar count count pin_buffer pin_buffer
  set block [ord::get_db_block]
  foreach ram $group {
    lassign $ram x y inst_name pin_name
    set net [clock_buffer "macro_clock_pin_$count" $pin_buffer $x $y $input]
    [[$block findInst $inst_name] findITerm $pin_name] connect $net
    incr count
  }
}
pin_buffers [lindex $groups $middle] $split

# Drive each side's pin buffers from one repeater at its middle
# A chain of repeaters along the row would cost one stage per pair.
foreach side {west east} {
  if { $side eq "west" } {
    set side_groups [lrange $groups 0 [expr { $middle - 1 }]]
  } else {
    set side_groups [lrange $groups [expr { $middle + 1 }] end]
  }
  if { [llength $side_groups] == 0 } {
    continue
  }
  set low [group_x [lindex $side_groups 0]]
  set high [group_x [lindex $side_groups end]]
  set feed [clock_buffer "macro_clock_$side" $repeater [expr { ($low + $high) / 2 }] $pin_row $split]
  foreach group $side_groups {
    pin_buffers $group $feed
  }
}

# Feed the register files from the split
if { [llength $files] > 0 } {
  set file_x 0.0
  foreach file $files {
    set file_x [expr { $file_x + [lindex $file 0] }]
  }
  set file_x [expr { $file_x / [llength $files] }]
  set file_y [lindex $files 0 1]
  set feed [clock_buffer macro_clock_files $repeater $file_x [expr { ($pin_row + $file_y) / 2 }] $split]
  set by_macro [dict create]
  foreach file $files {
    dict lappend by_macro [lindex $file 2] $file
  }
  dict for {inst_name pins} $by_macro {
    lassign [lindex $pins 0] x y
    set net [clock_buffer "macro_clock_pin_$count" $file_buffer $x $y $feed]
    foreach pin $pins {
      [[$block findInst $inst_name] findITerm [lindex $pin 3]] connect $net
    }
    incr count
  }
}
puts "Macro clocks: [llength $::macro_clock_pins] pins of [llength $rams] RAMs and [llength $files] register file pins on a branch from $::env(MACRO_CLOCK_TAP), $count pin buffers"

# Double-width, double-spacing wires on the branch's long nets
# On the second routed pass the split-to-west net (84 um) took 19 ps at FF
# and the west net 10 ps more, so the far west RAMs led the registers by
# only 46.7 ps, against 50. Half the wire resistance takes about half of that.
create_ndr -name macro_clock_wide -width {*2} -spacing {*2}
foreach name {macro_clock_split_net macro_clock_west_net macro_clock_east_net macro_clock_files_net} {
  if { [$block findNet $name] != "NULL" } {
    assign_ndr -ndr macro_clock_wide -net $name
  }
}

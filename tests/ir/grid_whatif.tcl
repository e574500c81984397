# Static drop of a changed power grid

# Read a copy of the final database
read_db $::env(WHATIF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(WHATIF_OUT)

# Set M8 and M9 to 0.401 ohm per square
# The database holds 0.336 and 0.356. Sign-off's ir run uses 0.401 for both, and with
# it the unchanged grid gives sign-off's drop to 0.01 mV.
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance 0.401 }

# Rebuild the grid from the grid script under test
# The old pins go too, since with them in place pdngen left out most straps of a
# changed top pitch. Signal routes are ignored, so the result says nothing about
# routing.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
}
source $::env(WHATIF_PDN)
pdngen

# Write the feed points of the new grid
set ::env(RESULTS_DIR) $out
write_sources
set file [open $out/power_sources.toml]
set sources [read $file]
close $file
foreach line [split $sources "\n"] {
  if {[regexp {^(VDD|VSS) = } $line -> name]} {
    set vsrc [open $out/$name.vsrc w]
    foreach {all x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $line] {
      puts $vsrc "$x, $y, 2, [expr {$name eq "VDD" ? 0.7 : 0.0}]"
    }
    close $vsrc
  }
}

# Give every instance its power from the sign-off run, and each macro its 2.0 mW
set file [open $::env(WHATIF_POWER)]
gets $file
set watts_of [dict create]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage watts
  if {[string match fake* $cell]} { set watts [expr {$watts + 0.002}] }
  dict set watts_of $name $watts
}
close $file
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts_of $name]} { continue }
  set watts [dict get $watts_of $name]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
  incr count
}
puts "grid_whatif: [format %.3f [expr {$total * 1e3}]] mW on $count instances"
if {$count != [llength [dict keys $watts_of]]} {
  puts "grid_whatif: FAIL: [expr {[llength [dict keys $watts_of]] - $count}] instances of the power list are not in the database"
  exit 1
}

# Solve both rails
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach name {VDD VSS} {
  analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $out/$name.voltage.csv
}
puts "grid_whatif: done"

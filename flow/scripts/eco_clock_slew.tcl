# Clock pins near the slew limit at typical

# List the clock pins that the ECO must give a nearer driver
# The own clock check holds every clock tree pin to 60 ps at typical, while
# the flow's sessions load the slow and fast corners only. On release-4 two
# ICG clock inputs ended at 60.2 ps, 30 um or more from the repeater that
# drove them, and a faster flavour of that BUFx24 took off only 0.2 ps. This
# session reads the routed database as the ECO does, with the typical
# libraries and the functional constraints as the check reads them, and
# lists every clock pin over the bound with its net. The ECO puts a buffer
# at the centre of each net's listed pins before it routes again.
set bound $::env(ECO_CLOCK_SLEW_PS)

# Read the typical libraries of the three flavours and the macros
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                  SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}

# Read the layout, its extraction and the functional constraints
read_db $::env(RESULTS_DIR)/5_9_routed.odb
read_spef $::env(RESULTS_DIR)/5_9_routed.spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source [file dirname $::env(ESTORIL_SDC)]/func.sdc
set_propagated_clock [all_clocks]

# Find the clock load pins over the bound
proc clock_pins_over { bound } {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if { [sta::is_clock $pin] && [get_property $pin direction] eq "input"
         && [get_property $pin slew_max] > $bound } {
      lappend found $pin
    }
  }
  return $found
}

set over [clock_pins_over $bound]
set out [open $::env(RESULTS_DIR)/5_9_clock_pins.txt w]
foreach pin $over {
  set iterm [sta::sta_to_db_pin $pin]
  set net [[$iterm getNet] getName]
  puts [format "clock slew: %s %.1f ps on %s" [get_full_name $pin] [get_property $pin slew_max] $net]
  puts $out [list $net [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
close $out
puts "clock slew: [llength $over] clock pins over $bound ps at typical"

# Static IR drop of one workload

set odb $::env(IR_ODB)
set vcd $::env(IR_VCD)
set out $::env(IR_OUT)
set sdc $::env(IR_SDC)
set macro_mw $::env(IR_MACRO_MW)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the typical-corner libraries of the three Vt flavours, and the macros' copies without power
foreach vt {L SL R} {
  foreach group {AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz
                 OA_${vt}VT_TT_nldm_211120.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib
                 SIMPLE_${vt}VT_TT_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro [dict keys $macro_mw] {
  read_liberty $::env(IR_MACRO_LIBS)/$macro.lib
}

# Read the database and the functional constraints
read_db $odb
read_sdc $sdc

# Estimate wire loads from placement, or extract them from the routed wires
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(IR_ROUTED)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops analyze_power_grid with PSM-0021.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Annotate the steady-window activity
read_vcd -scope ir_top/tb/dut $vcd
report_activity_annotation

# Report cell power
report_power -digits 6

# Add each macro's power, spread over its supply pins
set macro_total 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set mw [dict get $macro_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set macro_total [expr {$macro_total + $mw}]
  }
}
puts "IR macro_power_mw [format %.4f $macro_total]"

# Write the die and macro outlines for the drop maps
set dbu [$block getDbUnitsPerMicron]
set outline [open $out/layout.txt w]
set die [$block getDieArea]
puts $outline "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outline "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}
close $outline

# Solve each rail from its bumps
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  check_power_grid -net $net
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.error.txt
}
puts "IR done"

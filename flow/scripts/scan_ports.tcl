# Scan port buffers

# Put a buffer between every scan port and the flops it meets
# The stitch joins scan_in to the first SI and scan_out to the last QN
# directly, after the flow buffered the ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_(in|out)\[} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      set direct 1
    }
  }
  if { !$direct } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270) }]
  set name "scan_port_[string map {[ _ ] {}} [$bterm getName]]"
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${name}_net"]
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [$net getITerms] {
      set pin [$iterm getMTerm]
      set load [$iterm getInst]
      $iterm disconnect
      [$load findITerm [$pin getName]] connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  }
  incr added
}
puts "Scan ports: $added buffered"

# Delay cells as port buffers of the zero-minimum-delay data inputs

# Every input has a minimum delay of zero from the mean register arrival, so
# a register that captures a port needs data delay at FF of about its own
# clock offset from the mean plus 22 ps (the derates against the reference
# register, the hold uncertainty and the hold time, less the port and its
# buffer), and the window at SS keeps the capturing columns from being
# early enough to clear it (Estoril-RRT specification, Clock arrival plan).
# The input buffer that the placer puts on each pt_in, s_req_tdata and
# s_rsp_tdata bit is therefore an HB4xp67 (35 to 40 ps at FF) in place of a
# BUFx2 (about 12 ps), which takes the place of the hold buffer that the
# tree stage's repair would add behind it.
proc port_delay_cells { pattern master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "port_delay_cells: no master $master_name"
  }
  set swapped 0
  set ports 0
  set unread 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || ![regexp $pattern [$bterm getName]] } {
      continue
    }
    # Header bits that the design does not read have no load and no buffer
    set iterms [[$bterm getNet] getITerms]
    if { [llength $iterms] == 0 } {
      incr unread
      continue
    }
    incr ports
    set found 0
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if { [string match "input*" [$inst getName]] && [regexp {^BUFx2_} [[$inst getMaster] getName]] } {
        $inst swapMaster $master
        incr swapped
        incr found
      }
    }
    if { $found != 1 } {
      error "port_delay_cells: [$bterm getName] has $found BUFx2 input buffers, one expected"
    }
  }
  puts "Port delay cells: $swapped input buffers of $ports ports are $master_name ($unread ports unread)"
  return $swapped
}

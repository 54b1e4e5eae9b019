# Ring output cells

# The R4 flip-flop, its output inverter and the port buffer of every ring
# output launch the ring hold promise, which holds by a picosecond or two at TT.
# A faster cell anywhere on that path breaks it, and the flow does not time
# that check, so the three cells are set to the listed masters.
if {![info exists ::env(RING_OUTPUT_CELLS)] || $::env(RING_OUTPUT_CELLS) eq ""} {
  return
}
set db [ord::get_db]
set block [ord::get_db_block]

# Read the masters: the default for every bit, then the bits that differ
set masters [dict create]
set default [split $::env(RING_OUTPUT_CELLS) ,]
set exceptions [split [expr {[info exists ::env(RING_OUTPUT_CELL_EXCEPTIONS)] ? \
  $::env(RING_OUTPUT_CELL_EXCEPTIONS) : ""}] :]
foreach {bit cells} $exceptions {
  regsub {\.([0-9]+)$} $bit {[\1]} port
  dict set masters $port [split $cells ,]
}
foreach names [concat [list $default] [dict values $masters]] {
  foreach name $names {
    if {[$db findMaster $name] eq "NULL"} {
      utl::error FLW 960 "Ring output cells: no master $name"
    }
  }
}

# Return the instance that drives a net, or an empty string
proc ring_output_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the net on the one signal input of an instance
proc ring_output_input_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Find each ring output's inverter and flip-flop, as synthesis wrote them, and
# put the port buffer in now. Its nets are held, so that the placement's port
# buffering and timing repairs leave the three cells alone.
set held 0
set changed 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set port [$bterm getName]
  if {![string match ring_out_* $port]} {
    continue
  }
  set port_net [$bterm getNet]
  set inverter [ring_output_driver $port_net]
  set flop ""
  if {$inverter ne "" && [string match INV* [[$inverter getMaster] getName]] && \
      [llength [ring_output_input_net $inverter]] == 1} {
    set flop [ring_output_driver [ring_output_input_net $inverter]]
  }
  if {$flop eq "" || ![[$flop getMaster] isSequential] || [llength [$port_net getITerms]] != 1} {
    utl::error FLW 961 "Ring output cells: $port is not driven by a flip-flop through one inverter alone"
  }
  set cells [expr {[dict exists $masters $port] ? [dict get $masters $port] : $default}]
  set buffer [insert_buffer -net [get_nets [$port_net getName]] -buffer_cell [lindex $cells 2] \
    -buffer_name ring_output_buffer -net_name ring_output]
  set buffer [$block findInst [get_full_name $buffer]]

  # Set each cell to its master, and hold the inverter and the buffer with
  # their nets. The flip-flop stays free, because the scan enable's buffer tree
  # cannot be built to a held load.
  foreach inst [list $flop $inverter $buffer] name $cells {
    if {[[$inst getMaster] getName] ne $name} {
      $inst swapMaster [$db findMaster $name]
      incr changed
    }
  }
  foreach inst [list $inverter $buffer] {
    $inst setDoNotTouch 1
    incr held
  }
  foreach net [list $port_net [ring_output_input_net $buffer]] {
    $net setDoNotTouch 1
  }
}
if {$held != 800} {
  utl::error FLW 962 "Ring output cells: held $held cells, not two for each of the 400 ring outputs"
}
puts "Ring output cells: $held held, $changed set to their masters"

# Register reset fix on the routed 1.0625 GHz part

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)
load_design 6_0_eco_start.odb 6_0_eco_start.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set prefix $::env(ECO_NET_PREFIX)
set changed_nets [dict create]
set cut_nets [dict create]
set new_cells {}
set joins [dict create]
set removed_fill 0

# Open an incremental route before the edits, so that the router takes up
# only the nets that they change
global_route -start_incremental

# Helpers for the queries below
proc eco_inst {pattern} {
  set found [[ord::get_db_block] findInst $pattern]
  if {$found ne "NULL"} {
    return $found
  }
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 990 "ECO: $pattern matches [llength $matches] cells"
  }
  return [lindex $matches 0]
}

proc eco_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 991 "ECO: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc eco_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 992 "ECO: [$inst getName]/$pin is open"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc eco_kind {inst} {
  regsub {x[0-9p]+f?_ASAP7.*$} [[$inst getMaster] getName] {} kind
  return $kind
}

proc eco_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_is_buffer {inst} {
  return [expr {$inst ne "NULL" && [eco_kind $inst] in {BUF HB1 HB2 HB3 HB4}}]
}

# Does the logic that drives a net, within a few gates, read a port or a
# register whose name matches
proc eco_reads {net pattern depth} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        return 1
      }
    }
    return 0
  }
  if {[string match $pattern [$driver getName]]} {
    return 1
  }
  if {$depth == 0 || [[$driver getMaster] isSequential]} {
    return 0
  }
  foreach {pin input} [eco_inputs $driver] {
    if {[eco_reads $input $pattern [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Highest routing level that a net's wires reach, vias counted at their top
proc eco_wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

proc eco_layer_names {net} {
  set names [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      dict set names [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}] 1
    } else {
      dict set names [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $names]]
}

# A net that carries the same value and keeps below the ECO's top layer: the
# net itself, or the output of a buffer on it. A net that gains a pin is
# routed again from the parts of its wires that the router keeps, and a new
# branch may land on an upper layer through a new via, so the fix joins only
# nets that keep below M5.
proc eco_low_copy {net} {
  if {[eco_wire_level $net] <= $::eco_top_level} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [eco_is_buffer $inst] && [eco_wire_level [eco_net $inst Y]] <= $::eco_top_level} {
      return [eco_net $inst Y]
    }
  }
  utl::error FLW 1007 "ECO: [$net getName] and its buffered copies are routed above the ECO's layers"
}

# Mark a net whose pins the ECO changes
proc eco_changed {net} {
  global changed_nets
  dict set changed_nets [$net getName] 1
}

# Move a pin to another net. The net that loses the pin is routed again, so
# it must keep below the ECO's top layer, or the masks above would change.
proc eco_connect {iterm net} {
  global cut_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set level [eco_wire_level $old]
    if {$level > $::eco_top_level} {
      utl::error FLW 993 "ECO: [$old getName] loses a pin and is routed up to level $level"
    }
    eco_changed $old
    dict set cut_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  eco_changed $net
}

proc eco_new_net {name} {
  global block prefix
  if {[$block findInst $prefix$name] ne "NULL"} {
    utl::error FLW 1012 "ECO: the name $prefix$name is taken"
  }
  set net [odb::dbNet_create $block $prefix$name]
  if {$net eq "NULL"} {
    utl::error FLW 994 "ECO: cannot create net $prefix$name"
  }
  $net setSigType SIGNAL
  return $net
}

proc eco_new_cell {name master_name} {
  global block new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 995 "ECO: no cell $master_name"
  }
  # A netlist cannot hold a cell and a net of one name
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    utl::error FLW 1011 "ECO: the name $name is taken"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  return $inst
}

set eco_top_level [[[[ord::get_db] getTech] findLayer [lindex $::env(ECO_ROUTING_LAYERS) end]] getRoutingLevel]

# Find the register reset logic of release 1.2 by query
# The synchronizer's second stage holds the pin, so its inverted output is
# high while the pin is sampled low.
set sync_stage [eco_inst {u_clock_reset.u_sync_cfg.stage2*}]
set reset_request [eco_net $sync_stage QN]
set sync_leaf [eco_net $sync_stage CLK]
set cfg_reset [eco_inst {u_clock_reset.cfg_reset$*}]
set cfg_reset_n [eco_net $cfg_reset QN]
set quiet_n [eco_net [eco_inst {u_clock_reset.quiet$*}] QN]
set cfg_ack_n [eco_net [eco_inst {u_reg_port.cfg_ack$*}] QN]
puts "ECO: reset request [$reset_request getName], cfg_reset low [$cfg_reset_n getName],\
  quiet low [$quiet_n getName], cfg_ack low [$cfg_ack_n getName], crossing leaf [$sync_leaf getName]"
set cfg_reset_low [eco_low_copy $cfg_reset_n]
puts "ECO: cfg_reset low joined on [$cfg_reset_low getName]"

# The D input of cfg_reset: a chain of hold buffers behind the gate that
# reads the synchronized request (cfg_reset_next). The request joins at the
# first buffer whose input net keeps below the ECO's top layer, so that it
# passes the buffers after it.
set chain {}
set net [eco_net $cfg_reset D]
while {[eco_is_buffer [eco_driver $net]]} {
  set chain [linsert $chain 0 [eco_pin [eco_driver $net] A]]
  set net [[lindex $chain 0] getNet]
}
set reset_next $net
if {[lsearch -exact [dict values [eco_inputs [eco_driver $reset_next]]] $reset_request] < 0} {
  utl::error FLW 996 "ECO: [[eco_driver $reset_next] getName] does not read the synchronized reset request"
}
set reset_input ""
foreach input $chain {
  if {[eco_wire_level [$input getNet]] <= $eco_top_level} {
    set reset_input $input
    break
  }
}
if {$reset_input eq ""} {
  utl::error FLW 997 "ECO: every net of cfg_reset's input chain is routed above the ECO's layers"
}
puts "ECO: cfg_reset_next [$reset_next getName], [llength $chain] buffers to cfg_reset, joined at\
  [[$reset_input getInst] getName]/A on [[$reset_input getNet] getName]"

# The register port's accept terms: every gate that reads the quiet register
# and the register request. Each reads cfg_ack too, either its low output or,
# through a NOR2 with cfg_reset_next, its high one, and the held request
# joins there: that input comes from a cfg_clk register and has slack, and
# its net keeps below M5, where the quiet net does not.
set request_net [[$block findBTerm cfg_req] getNet]
while {[llength [$request_net getITerms]] == 1 && [eco_is_buffer [[lindex [$request_net getITerms] 0] getInst]]} {
  set request_net [eco_net [[lindex [$request_net getITerms] 0] getInst] Y]
}
set cfg_ack_high ""
foreach iterm [$cfg_ack_n getITerms] {
  if {[$iterm isInputSignal] && [eco_kind [$iterm getInst]] eq "INV"} {
    set cfg_ack_high [eco_net [$iterm getInst] Y]
  }
}
if {$cfg_ack_high eq ""} {
  utl::error FLW 998 "ECO: no inverter reads cfg_ack's low output"
}
set ack_low_inputs {}
set ack_high_inputs {}
foreach iterm [$quiet_n getITerms] {
  set gate [$iterm getInst]
  set inputs [eco_inputs $gate]
  if {![$iterm isInputSignal] || [lsearch -exact [dict values $inputs] $request_net] < 0} {
    continue
  }
  set found 0
  dict for {pin net} $inputs {
    set driver [eco_driver $net]
    if {$net eq $cfg_ack_n} {
      lappend ack_low_inputs [eco_pin $gate $pin]
      set found 1
    } elseif {$driver ne "NULL" && [eco_kind $driver] eq "NOR2"} {
      dict for {nor_pin nor_net} [eco_inputs $driver] {
        if {$nor_net eq $cfg_ack_high} {
          lappend ack_high_inputs [eco_pin $driver $nor_pin]
          set found 1
        }
      }
    }
  }
  if {!$found} {
    utl::error FLW 999 "ECO: accept term [$gate getName] reads no cfg_ack"
  }
  puts "ECO: accept term [$gate getName] ([[$gate getMaster] getName])"
}
if {[llength $ack_low_inputs] + [llength $ack_high_inputs] != 2} {
  utl::error FLW 1000 "ECO: expected two accept terms"
}

# Bit 0 and bit 1 of the read data mux. Bit 1's leg for the ID register is
# the read strobe and the word-address-0 decode, from whose gates the new bit
# 0 term is built. The term joins bit 0's leg of the stall and snoop counters,
# which has the most setup slack among the legs whose nets keep below M5.
proc eco_read_or {register} {
  set net [eco_net [eco_inst $register] D]
  while {[eco_is_buffer [eco_driver $net]]} {
    set net [eco_net [eco_driver $net] A]
  }
  set gate [eco_driver $net]
  if {![string match OR* [eco_kind $gate]]} {
    utl::error FLW 1001 "ECO: $register is not driven by an OR of mux legs"
  }
  return $gate
}

set bit0_or [eco_read_or {u_reg_port.cfg_rdata\\\[0\\\]$*}]
set counter_leg ""
foreach {pin net} [eco_inputs $bit0_or] {
  if {[eco_reads $net {u_reg_port.hub_stalls\\\[0\\\]*} 3]} {
    set counter_leg [eco_pin $bit0_or $pin]
  }
}
if {$counter_leg eq ""} {
  utl::error FLW 1002 "ECO: no leg of bit 0's read mux reads hub_stalls\[0\]"
}

set bit1_or [eco_read_or {u_reg_port.cfg_rdata\\\[1\\\]$*}]
foreach {pin net} [eco_inputs $bit1_or] {
  set leg [eco_driver $net]
  if {[eco_kind $leg] ne "AO32"} {
    continue
  }
  set terms [eco_inputs $leg]
  set decode [dict get $terms A2]
  if {[dict get $terms A3] ne $decode || [eco_kind [eco_driver $decode]] ne "NOR2"} {
    continue
  }
  if {[eco_reads $decode {cfg_addr\[4\]} 3] && ![eco_reads $decode {stop_id\[1\]} 4]} {
    set id_leg $leg
  }
}
if {![info exists id_leg]} {
  utl::error FLW 1003 "ECO: no leg of bit 1's read mux decodes word address 0"
}
set read_strobe [dict get [eco_inputs $id_leg] A1]
set word0 [dict get [eco_inputs $id_leg] A2]
set strobe_inverter [eco_driver $read_strobe]
set word0_nor [eco_driver $word0]
if {[eco_kind $strobe_inverter] ne "INV"} {
  utl::error FLW 1008 "ECO: the read strobe [$read_strobe getName] does not come from an inverter"
}
set id_inputs [list [eco_net $strobe_inverter A] [eco_net $word0_nor A] [eco_net $word0_nor B]]
foreach net $id_inputs {
  if {[eco_wire_level $net] > $eco_top_level} {
    utl::error FLW 1009 "ECO: [$net getName] is routed above the ECO's layers"
  }
}
puts "ECO: bit 0 mux [$bit0_or getName], counter leg [[$counter_leg getMTerm] getName] on\
  [[$counter_leg getNet] getName]; bit 1 ID leg [$id_leg getName], read strobe [$read_strobe getName] from\
  [[lindex $id_inputs 0] getName], word address 0 [$word0 getName] from [[lindex $id_inputs 1] getName] and\
  [[lindex $id_inputs 2] getName]"

# Placement in free sites
# A new cell takes the place of fill in the row site nearest to the cells
# that it joins, among the sites whose pins no wire of another net crosses
# on M1 or M2, within the reach. Where no such site lies within reach, the
# nearest site with the fewest such nets is taken, and those nets are counted
# as neighbours that the router may move.
set reach [expr {round($::env(ECO_SITE_REACH_UM) * $dbu)}]
set neighbours [dict create]

proc eco_is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Wires of other nets on M1 and M2 near a point, with the vias that land on M2
proc eco_low_shapes {x y size} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $x - $size || [$box xMin] > $x + $size || [$box yMax] < $y - $size || [$box yMin] > $y + $size} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
        if {![string match VIA12* $name] && ![string match VIA23* $name]} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      lappend found [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

# Signal pin boxes of a master, for each row orientation, from the cell's
# lower left corner
proc eco_pin_boxes {master orient} {
  set height [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        if {$orient eq "R0"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lappend boxes [list [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
        }
      }
    }
  }
  return $boxes
}

proc eco_blocking {shapes pins x y width height} {
  set nets [dict create]
  foreach shape $shapes {
    lassign $shape name sx0 sy0 sx1 sy1
    if {$sx1 <= $x || $sx0 >= $x + $width || $sy1 <= $y || $sy0 >= $y + $height} {
      continue
    }
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$sx1 > $x + $px0 && $sx0 < $x + $px1 && $sy1 > $y + $py0 && $sy0 < $y + $py1} {
        dict set nets $name 1
      }
    }
  }
  return [dict keys $nets]
}

proc eco_place {inst x y} {
  global block reach dbu neighbours removed_fill
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set size [expr {$reach + 2 * $width}]

  # Occupied stretches of each row near the point
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE" || [eco_is_fill $other]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] < $x - $size || [$box xMin] > $x + $size || [$box yMax] < $y - $size || [$box yMin] > $y + $size} {
      continue
    }
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set shapes [eco_low_shapes $x $y $size]

  # Free sites within reach, nearest first
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {[$box yMax] - $row_y != $height || abs($row_y + $height / 2 - $y) > $reach} {
      continue
    }
    set step [[$row getSite] getWidth]
    set row_x [$box xMin]
    set first [expr {max(0, ($x - $reach - $width / 2 - $row_x) / $step)}]
    set last [expr {min([$row getSiteCount] - $width / $step, ($x + $reach - $width / 2 - $row_x) / $step)}]
    set blocked {}
    foreach other $taken {
      lassign $other ox0 oy0 ox1 oy1
      if {$oy1 > $row_y && $oy0 < $row_y + $height} {
        lappend blocked [list $ox0 $ox1]
      }
    }
    for {set site $first} {$site <= $last} {incr site} {
      set site_x [expr {$row_x + $site * $step}]
      set free 1
      foreach span $blocked {
        if {[lindex $span 1] > $site_x && [lindex $span 0] < $site_x + $width} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set distance [expr {abs($site_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
      if {$distance <= $reach} {
        lappend candidates [list $distance $site_x $row_y [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]]
      }
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 1004 "ECO: no free site within reach for [$inst getName]"
  }

  # The nearest site with the fewest crossed pins
  set best ""
  set pins [dict create R0 [eco_pin_boxes $master R0] MX [eco_pin_boxes $master MX]]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance site_x row_y orient
    set crossing [eco_blocking $shapes [dict get $pins $orient] $site_x $row_y $width $height]
    if {$best eq "" || [llength $crossing] < [llength [lindex $best 4]]} {
      set best [list $distance $site_x $row_y $orient $crossing]
    }
    if {[llength $crossing] == 0} {
      break
    }
  }
  lassign $best distance site_x row_y orient crossing

  # Take out the fill under the cell and place it
  foreach other [$block getInsts] {
    if {![eco_is_fill $other]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $site_x && [$box xMin] < $site_x + $width && [$box yMax] > $row_y && [$box yMin] < $row_y + $height} {
      odb::dbInst_destroy $other
      incr removed_fill
    }
  }
  $inst setOrient $orient
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus PLACED
  foreach name $crossing {
    dict set neighbours $name [$inst getName]
  }
  puts [format "ECO: %s (%s) at %.3f %.3f %s, %.2f um from its target, %d candidate sites, %d nets cross its pins%s" \
    [$inst getName] [$master getName] [expr {$site_x / double($dbu)}] [expr {$row_y / double($dbu)}] $orient \
    [expr {$distance / double($dbu)}] [llength $candidates] [llength $crossing] \
    [expr {[llength $crossing] ? " ([join $crossing {, }])" : ""}]]
  return $inst
}

# Mean place of a list of cells
proc eco_mean {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [eco_location $inst] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Hold the register reset request: a scan flip-flop, the chains' own cell,
# on the synchronizer's crossing leaf, set by the request and cleared once
# cfg_reset is high. It holds the request itself, as the RTL's register does,
# because the equivalence check pairs registers by name and takes a register
# of the same name to hold the same value; an inverter gives it to the gates.
set pending_flop [eco_new_cell {u_clock_reset.cfg_pending$_DFF_P_} [[$sync_stage getMaster] getName]]
set pending_n [eco_new_net pending_n]
set pending [eco_new_net pending]
set pending_next [eco_new_net pending_next]
eco_connect [eco_pin $pending_flop CLK] $sync_leaf
eco_connect [eco_pin $pending_flop QN] $pending_n
eco_connect [eco_pin $pending_flop D] $pending_next
set pending_inverter [eco_new_cell ${prefix}pending_inverter INVx2_ASAP7_75t_R]
eco_connect [eco_pin $pending_inverter A] $pending_n
eco_connect [eco_pin $pending_inverter Y] $pending
set pending_gate [eco_new_cell ${prefix}pending_gate AO21x1_ASAP7_75t_R]
eco_connect [eco_pin $pending_gate A1] $pending
eco_connect [eco_pin $pending_gate A2] $cfg_reset_low
eco_connect [eco_pin $pending_gate B] $reset_request
eco_connect [eco_pin $pending_gate Y] $pending_next

# Reset the register domain at the next cfg_clk edge: cfg_reset_next, or the
# request while cfg_reset is low
set reset_gate [eco_new_cell ${prefix}reset_gate AO21x1_ASAP7_75t_R]
dict set joins $reset_gate [list [eco_driver [$reset_input getNet]] [$reset_input getInst]]
set reset_d [eco_new_net reset_d]
eco_connect [eco_pin $reset_gate A1] $pending
eco_connect [eco_pin $reset_gate A2] $cfg_reset_low
eco_connect [eco_pin $reset_gate B] [$reset_input getNet]
eco_connect [eco_pin $reset_gate Y] $reset_d
eco_connect $reset_input $reset_d

# Hold the register port while the request waits. With cfg_reset low, cfg_ack
# or the request blocks accept as the hold term would; with cfg_reset high,
# accept is low anyway.
set index 0
foreach input $ack_low_inputs {
  set gate [eco_new_cell ${prefix}accept_gate_[incr index] NOR2xp33_ASAP7_75t_R]
  dict set joins $gate [list [eco_driver $cfg_ack_high] [$input getInst]]
  set net [eco_new_net accept_ack_n_$index]
  eco_connect [eco_pin $gate A] $cfg_ack_high
  eco_connect [eco_pin $gate B] $pending
  eco_connect [eco_pin $gate Y] $net
  eco_connect $input $net
}
foreach input $ack_high_inputs {
  set gate [eco_new_cell ${prefix}accept_gate_[incr index] OR2x2_ASAP7_75t_R]
  dict set joins $gate [list [eco_driver $cfg_ack_high] [$input getInst]]
  set net [eco_new_net accept_ack_$index]
  eco_connect [eco_pin $gate A] $cfg_ack_high
  eco_connect [eco_pin $gate B] $pending
  eco_connect [eco_pin $gate Y] $net
  eco_connect $input $net
}

# Set bit 0 of the ID register: the read strobe and word address 0, ORed into
# bit 0's counter leg. The strobe and the decode nets reach M5, so the term
# is taken from their inputs, the strobe's low side and the decode's two
# address terms, as one NOR3.
set id_gate [eco_new_cell ${prefix}id_read_gate NOR3xp33_ASAP7_75t_R]
dict set joins $id_gate [list $strobe_inverter $word0_nor]
set id_read [eco_new_net id_read]
foreach pin {A B C} net $id_inputs {
  eco_connect [eco_pin $id_gate $pin] $net
}
eco_connect [eco_pin $id_gate Y] $id_read
set leg_gate [eco_new_cell ${prefix}id_leg_gate OR2x2_ASAP7_75t_R]
dict set joins $leg_gate [list [eco_driver [$counter_leg getNet]] $bit0_or]
set id_leg_net [eco_new_net id_leg]
eco_connect [eco_pin $leg_gate A] [$counter_leg getNet]
eco_connect [eco_pin $leg_gate B] $id_read
eco_connect [eco_pin $leg_gate Y] $id_leg_net
eco_connect $counter_leg $id_leg_net

# Place the gates beside the cells that they join, then the flip-flop beside
# the synchronizer, whose clock leaf it takes, then its next-state gate
# between the two, and its inverter beside it
dict for {gate cells} $joins {
  eco_place $gate {*}[eco_mean $cells]
}
eco_place $pending_flop {*}[eco_location $sync_stage]
eco_place $pending_gate {*}[eco_mean [list $pending_flop $sync_stage]]
eco_place $pending_inverter {*}[eco_location $pending_flop]
check_placement -verbose

# Stitch the flip-flop into the chain of the nearest flip-flop on its leaf,
# ahead of that flip-flop and never between the two stages of a synchronizer.
# The scan link that it cuts and the scan enable net that it joins must keep
# below M5.
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set chains [dict create]
set domains [dict create]
set stream [open $chain_file]
gets $stream header
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] chain domain position name
  dict lappend chains $chain [eco_inst $name]
  dict set domains $chain $domain
}
close $stream

lassign [eco_location $pending_flop] x y
set best ""
dict for {chain members} $chains {
  set previous ""
  set index 0
  foreach member $members {
    if {[eco_net $member CLK] eq $sync_leaf && [eco_wire_level [eco_net $member SI]] <= $eco_top_level &&
        [eco_wire_level [eco_net $member SE]] <= $eco_top_level &&
        ($previous eq "" || ![string match $::env(SCAN_SYNC_FIRST_STAGE) [$previous getName]])} {
      lassign [eco_location $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < [lindex $best 3]} {
        set best [list $chain $index $member $distance]
      }
    }
    set previous $member
    incr index
  }
}
if {$best eq ""} {
  utl::error FLW 1006 "ECO: no chain holds a flip-flop of [$sync_leaf getName]"
}
lassign $best chain index member distance
set link [eco_net $member SI]
eco_connect [eco_pin $member SI] $pending_n
eco_connect [eco_pin $pending_flop SI] $link
eco_connect [eco_pin $pending_flop SE] [eco_net $member SE]
dict set chains $chain [linsert [dict get $chains $chain] $index $pending_flop]
puts [format "ECO: %s into chain %d ahead of %s, %.1f um away, %d flip-flops" [$pending_flop getName] $chain \
  [$member getName] [expr {$distance / double($dbu)}] [llength [dict get $chains $chain]]]

set stream [open $chain_file.new w]
puts $stream $header
dict for {chain members} $chains {
  set position 0
  foreach inst $members {
    puts $stream [join [list $chain [dict get $domains $chain] $position [$inst getName]] "\t"]
    incr position
  }
}
close $stream
file rename -force $chain_file.new $chain_file

# Route the changed nets. A net that lost a pin loses its wires and is routed
# anew, as is every new net. A net that only gained pins, the crossing leaf
# among them, keeps its wires, and the router joins the new pins to them.
# Every other net keeps its wires as they are. The changed signal nets keep
# to the ECO's layers, so that the upper masks stay as they are.
puts "ECO: [llength $new_cells] cells added, $removed_fill fill cells taken out, [dict size $changed_nets] nets changed,\
  [dict size $cut_nets] of them cut, [dict size $neighbours] neighbours whose wires cross new pins"
set stream [open $::env(RESULTS_DIR)/eco_neighbours.txt w]
puts $stream "# nets whose wires cross a new cell's pins: net, cell, layers"
foreach name [lsort [dict keys $neighbours]] {
  puts $stream "$name\t[dict get $neighbours $name]\t[join [eco_layer_names [$block findNet $name]] { }]"
}
close $stream

foreach name [dict keys $cut_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set signal_nets {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  if {[eco_wire_level $net] > $eco_top_level} {
    utl::error FLW 1010 "ECO: $name gains a pin and is routed above the ECO's layers"
  }
  lappend signal_nets $name
}
hold_net_layers $signal_nets {*}$::env(ECO_ROUTING_LAYERS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill the sites left beside the new cells, and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# List the added cells with their places, the changed nets, and the new clock
# sink for the frozen table
set stream [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $stream "# cells that the register reset fix adds: instance, master, x, y (um), orientation"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $stream [format "added\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $stream
set stream [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $stream $name
}
close $stream
set stream [open $::env(RESULTS_DIR)/eco_frozen.txt w]
puts $stream "sink\t[$pending_flop getName]"
close $stream

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

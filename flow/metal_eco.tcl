# Metal-only ECO on the routed grade

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LAYOUT_HOOKS)
load_design 6_0_eco_start.odb 6_0_eco_start.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set prefix $::env(ECO_NET_PREFIX)
set changed_nets [dict create]
set cut_nets [dict create]
set used [dict create]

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
    utl::error FLW 980 "ECO: $pattern matches [llength $matches] cells"
  }
  return [lindex $matches 0]
}

proc eco_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 981 "ECO: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc eco_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 982 "ECO: [$inst getName]/$pin is open"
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

# Walk back from a net through buffers and hold buffers to the logic that
# drives it, and return that net
proc eco_through_buffers {net} {
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [eco_kind $driver] ni {BUF HB1 HB2 HB3 HB4}} {
      return $net
    }
    set net [eco_net $driver A]
  }
}

proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mark a net whose pins the ECO changes
proc eco_changed {net} {
  global changed_nets
  dict set changed_nets [$net getName] 1
}

# A group's tie net is held, so its hold is lifted for the cut alone
proc eco_connect {iterm net} {
  global cut_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_changed $old
    dict set cut_nets [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  eco_changed $net
}

proc eco_new_net {name} {
  global block prefix
  set net [odb::dbNet_create $block $prefix$name]
  if {$net eq "NULL"} {
    utl::error FLW 983 "ECO: cannot create net $prefix$name"
  }
  $net setSigType SIGNAL
  return $net
}

# Find the register reset logic of release 1.4 by query
# The synchronizer's second stage holds the pin, so its inverted output is
# high while the pin is sampled low.
set sync_stage [eco_inst {u_clock_reset.u_sync_cfg.stage2*}]
set reset_request [eco_net $sync_stage QN]
set quiet_n [eco_net [eco_inst {u_clock_reset.quiet*}] QN]
set cfg_reset [eco_inst {u_clock_reset.cfg_reset$*}]
set cfg_reset_n [eco_net $cfg_reset QN]
set sync_leaf [eco_net $sync_stage CLK]
puts "ECO: reset request [$reset_request getName], quiet low [$quiet_n getName],\
  cfg_reset low [$cfg_reset_n getName], crossing leaf [$sync_leaf getName]"

# The D input of cfg_reset: cut it ahead of its hold buffer, which then stays
# on the path, so that the request's own short path gets the buffer's delay
set reset_input [eco_pin $cfg_reset D]
set reset_d_net [$reset_input getNet]
set reset_d_driver [eco_driver $reset_d_net]
if {[eco_kind $reset_d_driver] in {HB1 HB2 HB3 HB4 BUF}} {
  set reset_input [eco_pin $reset_d_driver A]
}
set reset_next [$reset_input getNet]
set reset_next_driver [eco_driver $reset_next]
if {[lsearch -exact [dict values [eco_inputs $reset_next_driver]] $reset_request] < 0} {
  utl::error FLW 984 "ECO: [$reset_next_driver getName] does not read the synchronized reset request"
}
puts "ECO: cfg_reset_next [$reset_next getName] from [$reset_next_driver getName], cut at\
  [[$reset_input getInst] getName]/[[$reset_input getMTerm] getName]"

# The register port's accept term: the gate that reads cfg_reset_next and
# the quiet register through an inverter. Its quiet input is the hold term.
set accept_gate ""
foreach iterm [$reset_next getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst eq [$reset_input getInst]} {
    continue
  }
  dict for {pin net} [eco_inputs $inst] {
    set driver [eco_driver $net]
    if {$driver ne "NULL" && [eco_kind $driver] eq "INV" && [eco_net $driver A] eq $quiet_n} {
      set accept_gate $inst
      set hold_input [eco_pin $inst $pin]
    }
    if {$driver ne "NULL" && [eco_kind $driver] eq "INV" && [eco_net $driver A] eq $cfg_reset_n} {
      set cfg_reset_high $net
    }
  }
}
if {$accept_gate eq "" || ![info exists cfg_reset_high]} {
  utl::error FLW 985 "ECO: no gate reads cfg_reset_next, cfg_reset and the quiet register"
}
puts "ECO: accept term [$accept_gate getName] ([[$accept_gate getMaster] getName]), hold input\
  [[$hold_input getMTerm] getName] on [[$hold_input getNet] getName], cfg_reset on [$cfg_reset_high getName]"

# Find bit 0 and bit 1 of the read data mux by query. The database keeps the
# brackets of a register's bus index escaped. Bit 1's leg for the ID
# register is the read strobe and the word-address-0 decode, the two inputs
# that the new bit 0 term takes. Bit 0's leg with the stop_id strap is the one
# that the term joins, behind the final OR, where the counters' paths do not
# pass.
proc eco_read_or {register} {
  set net [eco_through_buffers [eco_net [eco_inst $register] D]]
  set gate [eco_driver $net]
  if {![string match OR* [eco_kind $gate]]} {
    utl::error FLW 986 "ECO: $register is not driven by an OR of mux legs"
  }
  return $gate
}

proc eco_reads_port {net port depth} {
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm $port]
    return [expr {$bterm ne "NULL" && [$bterm getNet] eq $net}]
  }
  if {$depth == 0} {
    return 0
  }
  foreach {pin input} [eco_inputs $driver] {
    if {[eco_reads_port $input $port [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set bit0_or [eco_read_or {u_reg_port.cfg_rdata\\\[0\\\]$*}]
set strap_leg ""
foreach {pin net} [eco_inputs $bit0_or] {
  if {[eco_reads_port $net {stop_id[0]} 6]} {
    set strap_leg [eco_pin $bit0_or $pin]
  }
}
if {$strap_leg eq ""} {
  utl::error FLW 987 "ECO: no leg of bit 0's read mux reads stop_id\[0\]"
}

set bit1_or [eco_read_or {u_reg_port.cfg_rdata\\\[1\\\]$*}]
foreach {pin net} [eco_inputs $bit1_or] {
  set leg [eco_driver $net]
  if {[eco_kind $leg] ne "AO32"} {
    continue
  }
  set terms [eco_inputs $leg]
  set strobe [dict get $terms A1]
  set decode [dict get $terms A2]
  if {[dict get $terms A3] ne $decode || [eco_kind [eco_driver $decode]] ne "NOR2"} {
    continue
  }
  if {[eco_reads_port $decode {cfg_addr[4]} 3] && ![eco_reads_port $decode {stop_id[1]} 4]} {
    set id_leg $leg
  }
}
if {![info exists id_leg]} {
  utl::error FLW 988 "ECO: no leg of bit 1's read mux decodes word address 0"
}
set id_terms [eco_inputs $id_leg]
set read_strobe [dict get $id_terms A1]
set word0 [dict get $id_terms A2]
puts "ECO: bit 0 mux [$bit0_or getName], strap leg [[$strap_leg getMTerm] getName] on [[$strap_leg getNet] getName];\
  bit 1 ID leg [$id_leg getName], read strobe [$read_strobe getName], word address 0 [$word0 getName]"

# Pick the spare group nearest to a point that still has the cells asked for,
# and take its cells
proc eco_spare_group {x y needs} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_[0-9]+)_([A-Za-z0-9]+)_[0-9]+$} [$inst getName] -> group cell]} {
      dict lappend groups $group [list $cell $inst]
    }
  }
  set best ""
  dict for {group cells} $groups {
    set free [dict create]
    foreach entry $cells {
      lassign $entry cell inst
      if {![dict exists $::used [$inst getName]]} {
        dict lappend free $cell $inst
      }
    }
    set enough 1
    foreach {cell count} $needs {
      if {![dict exists $free $cell] || [llength [dict get $free $cell]] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    set total 0
    set number 0
    foreach entry $cells {
      lassign [eco_location [lindex $entry 1]] cx cy
      incr total [expr {abs($cx - $x) + abs($cy - $y)}]
      incr number
    }
    set distance [expr {$total / double($number)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
      set best_free $free
    }
  }
  if {$best eq ""} {
    utl::error FLW 989 "ECO: no spare group has $needs"
  }
  puts [format "ECO: spare group %s, %.1f um from the cells it joins" $best [expr {$best_distance / [[ord::get_db_block] getDefUnits]}]]
  return $best_free
}

proc eco_take {free cell} {
  upvar $free cells
  set inst [lindex [dict get $cells $cell] 0]
  dict set cells $cell [lrange [dict get $cells $cell] 1 end]
  dict set ::used [$inst getName] 1
  $inst setDoNotTouch 0
  return $inst
}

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

# Hold the register reset request: a spare flip-flop on the synchronizer's
# crossing leaf, set by the request and cleared once cfg_reset is high. It
# stores its next state inverted, so that its output is the request.
set cells [eco_spare_group {*}[eco_mean [list $sync_stage $cfg_reset $accept_gate]] \
  {DFFHQNx1 1 AOI22x1 1 INVx2 2 NAND2x1 1 OAI22x1 1}]
set pending_flop [eco_take cells DFFHQNx1]
set pending [eco_new_net pending]
set pending_next_n [eco_new_net pending_next_n]
eco_connect [eco_pin $pending_flop CLK] $sync_leaf
eco_connect [eco_pin $pending_flop QN] $pending
eco_connect [eco_pin $pending_flop D] $pending_next_n
set gate [eco_take cells AOI22x1]
eco_connect [eco_pin $gate A1] $pending
eco_connect [eco_pin $gate A2] $cfg_reset_n
eco_connect [eco_pin $gate B1] $reset_request
eco_connect [eco_pin $gate B2] $reset_request
eco_connect [eco_pin $gate Y] $pending_next_n

# Hold the register port while the request waits: quiet or the request
set pending_n [eco_new_net pending_n]
set gate [eco_take cells INVx2]
eco_connect [eco_pin $gate A] $pending
eco_connect [eco_pin $gate Y] $pending_n
set hold [eco_new_net hold]
set gate [eco_take cells NAND2x1]
eco_connect [eco_pin $gate A] $quiet_n
eco_connect [eco_pin $gate B] $pending_n
eco_connect [eco_pin $gate Y] $hold
eco_connect $hold_input $hold

# Reset the register domain at the next cfg_clk edge: cfg_reset_next, or the
# request while cfg_reset is low
set reset_next_n [eco_new_net reset_next_n]
set gate [eco_take cells INVx2]
eco_connect [eco_pin $gate A] $reset_next
eco_connect [eco_pin $gate Y] $reset_next_n
set reset_d [eco_new_net reset_d]
set gate [eco_take cells OAI22x1]
eco_connect [eco_pin $gate A1] $pending_n
eco_connect [eco_pin $gate A2] $cfg_reset_high
eco_connect [eco_pin $gate B1] $reset_next_n
eco_connect [eco_pin $gate B2] $reset_next_n
eco_connect [eco_pin $gate Y] $reset_d
eco_connect $reset_input $reset_d

# Set bit 0 of the ID register: the read strobe and word address 0 of bit
# 1's ID leg, ORed into bit 0's strap leg
set cells [eco_spare_group {*}[eco_mean [list $bit0_or [$strap_leg getInst] $id_leg]] {AOI22x1 1 INVx2 1}]
set strap_net [$strap_leg getNet]
set id_leg_n [eco_new_net id_leg_n]
set gate [eco_take cells AOI22x1]
eco_connect [eco_pin $gate A1] $read_strobe
eco_connect [eco_pin $gate A2] $word0
eco_connect [eco_pin $gate B1] $strap_net
eco_connect [eco_pin $gate B2] $strap_net
eco_connect [eco_pin $gate Y] $id_leg_n
set id_leg_net [eco_new_net id_leg]
set gate [eco_take cells INVx2]
eco_connect [eco_pin $gate A] $id_leg_n
eco_connect [eco_pin $gate Y] $id_leg_net
eco_connect $strap_leg $id_leg_net

puts "ECO: [dict size $used] spare cells used, [dict size $changed_nets] nets changed"

# Route the changed nets. A net that lost a pin, a cut tie net among them,
# loses its wires and is routed anew; a net that only gained pins keeps its
# wires, and the router joins the new pins to them. Every other net keeps its
# wires as they are. The changed signal nets keep to the lowest layers, so
# that the upper masks stay as they are.
foreach name [dict keys $cut_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set signal_nets {}
foreach name [dict keys $changed_nets] {
  if {[[$block findNet $name] getSigType] ne "CLOCK"} {
    lappend signal_nets $name
  }
}
hold_net_layers $signal_nets {*}$::env(ECO_ROUTING_LAYERS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# List the used spare cells with every signal pin's net, and the changed nets
set stream [open $::env(RESULTS_DIR)/eco_spares_used.txt w]
puts $stream "# spare cells that the register reset fix uses: instance, master, pin=net (- for an open output)"
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $stream "$name [[$inst getMaster] getName] [join [lsort $pins] { }]"
}
close $stream
set stream [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $stream $name
}
close $stream
# The frozen table excepts the used spare flip-flop alone, a new clock sink:
# the other used cells change only their wiring, which base_layers allows
set stream [open $::env(RESULTS_DIR)/eco_frozen.txt w]
foreach name [lsort [dict keys $used]] {
  if {[[[$block findInst $name] getMaster] isSequential]} {
    puts $stream "sink\t$name"
  }
}
close $stream

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

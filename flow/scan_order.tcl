# Scan chains in clock tree leaf order

source $::env(FLOW_DIR)/clock_util.tcl

namespace eval scan_order {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDefUnits]
}

proc scan_order::signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_order::signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Return the output pin that drives a net, or NULL
proc scan_order::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Return 1 if a net carries an input port of the given name
proc scan_order::has_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  return 0
}

# Walk back from a chain pin through cells that pass the signal on, to the QN
# of the previous flip-flop or to the scan input port. Return the flip-flop
# (or "" at the port), the net that the walk ends on and the cells passed.
proc scan_order::walk_back {net in_port} {
  set cells {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" "NULL" $cells]
    }
    if {[has_port $net $in_port]} {
      return [list "" $net $cells]
    }
    set out [driver $net]
    if {$out eq "NULL"} {
      return [list "" "NULL" $cells]
    }
    set inst [$out getInst]
    if {[$inst findITerm SI] ne "NULL" && [[$out getMTerm] getName] eq "QN"} {
      return [list $inst $net $cells]
    }
    if {![is_tree_cell $inst]} {
      return [list "" "NULL" $cells]
    }
    lappend cells $inst
    set net [[signal_input $inst] getNet]
  }
  return [list "" "NULL" $cells]
}

# Trace one chain from its scan output back to its scan input. Return the
# flip-flops in shift order, the pin that takes the last flip-flop's output
# (the scan output buffer's input), the net that feeds the first flip-flop
# (the scan input buffer's output) and the cells that sit inside links.
proc scan_order::trace {chain} {
  variable block
  set in_port "$::env(SCAN_IN_PORT)\[$chain\]"
  set out_port "$::env(SCAN_OUT_PORT)\[$chain\]"
  set bterm [$block findBTerm $out_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 925 "Scan output $out_port is missing or open"
  }
  # The scan output port buffer: the cell that drives the port, if it only
  # passes the signal on
  set sink $bterm
  set out [driver [$bterm getNet]]
  if {$out ne "NULL" && [is_tree_cell [$out getInst]]} {
    set sink [signal_input [$out getInst]]
  }
  set end_sink $sink
  set flops {}
  set links {}
  set seen [dict create]
  while 1 {
    lassign [walk_back [$sink getNet] $in_port] flop net cells
    if {$net eq "NULL"} {
      utl::error FLW 926 "Scan chain $chain breaks [llength $flops] flip-flops back from its output, before\
        [expr {[string match *ITerm* $sink] ? "[[$sink getInst] getName]/[[$sink getMTerm] getName]" : [$sink getName]}]"
    }
    lappend links $cells
    if {$flop eq ""} {
      break
    }
    if {[dict exists $seen $flop]} {
      utl::error FLW 927 "Scan chain $chain loops at [$flop getName]"
    }
    dict set seen $flop 1
    lappend flops $flop
    set sink [$flop findITerm SI]
  }
  # The scan input: the net after the scan input port buffer, if there is one
  # and it only drives this chain
  set start $net
  set cells [lindex $links end]
  if {[llength $cells] > 0} {
    set buffer [lindex $cells end]
    set start [[signal_output $buffer] getNet]
    set links [lreplace $links end end [lrange $cells 0 end-1]]
  }
  return [list [lreverse $flops] $end_sink $start [lreverse $links]]
}

# Return the clock leaf key of a flip-flop: the instance that drives its clock
# net, or the net itself
proc scan_order::leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set out [driver $net]
  if {$out ne "NULL"} {
    return [[$out getInst] getName]
  }
  return [$net getName]
}

proc scan_order::location {inst} {
  variable dbu
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc scan_order::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Count the leaf changes along an order and measure its route, from a start
# point through the flip-flops to an end point
proc scan_order::measure {order leaves start end} {
  set changes 0
  set length 0.0
  set previous ""
  set point $start
  foreach inst $order {
    set leaf [dict get $leaves $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
    set here [location $inst]
    set length [expr {$length + [distance $point $here]}]
    set point $here
  }
  set length [expr {$length + [distance $point $end]}]
  return [list $changes $length]
}

# Shorten a path of points whose first and last stay in place: move single
# points to a better place (or-opt) and turn runs around (2-opt) while either
# shortens it
proc scan_order::improve_path {points} {
  set n [llength $points]
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    # 2-opt: turn the run i..j around
    for {set i 1} {$i < $n - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $n - 1} {incr j} {
        set a [lindex $points [expr {$i - 1}]]
        set b [lindex $points $i]
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d] - 1e-6} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
            [lrange $points [expr {$j + 1}] end]]
          incr changed
        }
      }
    }
    # Or-opt: move point i between k and k+1
    for {set i 1} {$i < $n - 1} {incr i} {
      set p [lindex $points [expr {$i - 1}]]
      set g [lindex $points $i]
      set q [lindex $points [expr {$i + 1}]]
      set gain [expr {[distance $p $g] + [distance $g $q] - [distance $p $q]}]
      set best_k -1
      set best_gain 1e-6
      for {set k 0} {$k < $n - 1} {incr k} {
        if {$k == $i - 1 || $k == $i} {
          continue
        }
        set a [lindex $points $k]
        set b [lindex $points [expr {$k + 1}]]
        set net_gain [expr {$gain - ([distance $a $g] + [distance $g $b] - [distance $a $b])}]
        if {$net_gain > $best_gain} {
          set best_gain $net_gain
          set best_k $k
        }
      }
      if {$best_k >= 0} {
        set without [lreplace $points $i $i]
        set slot [expr {$best_k < $i ? $best_k + 1 : $best_k}]
        set points [linsert $without $slot $g]
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $points
}

# Order the units of one group from nearest to nearest, starting with the unit
# nearest a point. Each unit is a list of flip-flops that stay together.
proc scan_order::nearest_tour {units point} {
  set left $units
  set tour {}
  while {[llength $left] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach unit $left {
      set d [distance $point [location [lindex $unit 0]]]
      if {$best < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set unit [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend tour $unit
    set point [location [lindex $unit end]]
  }
  return $tour
}

# The route inside a tour of units
proc scan_order::tour_length {tour} {
  set length 0.0
  set point ""
  foreach unit $tour {
    foreach inst $unit {
      set here [location $inst]
      if {$point ne ""} {
        set length [expr {$length + [distance $point $here]}]
      }
      set point $here
    }
  }
  return $length
}

# New order of one chain: units (a synchronizer pair or one flip-flop) in
# groups by the leaf of the unit's first flip-flop; the groups first by the
# mean of their old positions, which follows the stitch's serpentine, then
# their centroids' path shortened from the scan input to the scan output;
# within a group nearest to nearest from the point where the chain comes in.
proc scan_order::reorder {order leaves start end} {
  set pattern $::env(SCAN_SYNC_FIRST_STAGE)
  set units {}
  for {set i 0} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    if {[string match $pattern [$inst getName]] && $i + 1 < [llength $order]} {
      incr i
      lappend units [list [list $inst [lindex $order $i]] [expr {$i - 0.5}]]
    } else {
      lappend units [list [list $inst] $i]
    }
  }
  set groups [dict create]
  set positions [dict create]
  foreach unit $units {
    lassign $unit members position
    set leaf [dict get $leaves [lindex $members 0]]
    dict lappend groups $leaf $members
    dict lappend positions $leaf $position
  }
  # Groups by the mean of their old positions
  set keyed {}
  dict for {leaf list} $positions {
    lappend keyed [list $leaf [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]]
  }
  set sequence [lmap item [lsort -real -index 1 $keyed] {lindex $item 0}]

  # Improve the sequence of the groups' centroids, from the scan input to the
  # scan output, by moving single groups and turning runs of groups around
  set points [list $start]
  foreach leaf $sequence {
    set xs {}
    set ys {}
    foreach members [dict get $groups $leaf] {
      foreach inst $members {
        lassign [location $inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    lappend points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $leaf]
  }
  lappend points $end
  set points [improve_path $points]
  set sequence {}
  foreach point [lrange $points 1 end-1] {
    lappend sequence [lindex $point 2]
  }

  # Tour each group from where the chain comes in
  set new {}
  set point $start
  foreach leaf $sequence {
    foreach unit [nearest_tour [dict get $groups $leaf] $point] {
      lappend new {*}$unit
    }
    set point [location [lindex $new end]]
  }
  return $new
}

# Remove the cells that the new links leave without loads, walking back from
# the sink side of each old link
proc scan_order::remove_idle {cells} {
  variable block
  set removed 0
  foreach inst $cells {
    set out [signal_output $inst]
    set net [$out getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

proc scan_order::run {} {
  variable block
  set started [clock milliseconds]
  set chains $::env(SCAN_CHAINS)
  puts "Scan order: tracing $chains chains"

  # Trace every chain as it stands
  set traced [dict create]
  set indirect 0
  set link_cells {}
  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace $chain] flops end_sink start links
    dict set traced $chain [list $flops $end_sink $start]
    foreach cells $links {
      if {[llength $cells] > 0} {
        incr indirect
        lappend link_cells {*}$cells
      }
    }
    incr total [llength $flops]
  }
  puts "Scan order: $total flip-flops in $chains chains, $indirect links through [llength $link_cells] cells"
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  if {$scan_flops != $total} {
    utl::warn FLW 933 "The chains hold $total of the block's $scan_flops scan flip-flops"
  }
  if {$indirect > 0} {
    utl::warn FLW 928 "$indirect scan links pass through [llength $link_cells] cells such as\
      [lmap inst [lrange $link_cells 0 2] {[$inst getMaster] getName}]; the new links tap the flip-flops' QN\
      nets directly, and cells that are left without loads go"
  }

  # Compare the traced chains with the stitch's chain list
  set list_file $::env(RESULTS_DIR)/scan_chains.txt
  set domains [dict create]
  if {[file exists $list_file]} {
    set listed [dict create]
    set file [open $list_file]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line \t] chain domain position name
      dict set domains $chain $domain
      dict lappend listed $chain $name
    }
    close $file
    for {set chain 0} {$chain < $chains} {incr chain} {
      set names [lmap inst [lindex [dict get $traced $chain] 0] {$inst getName}]
      if {![dict exists $listed $chain] || [lsort [dict get $listed $chain]] ne [lsort $names]} {
        utl::warn FLW 929 "Scan chain $chain of the netlist holds other flip-flops than $list_file lists"
      }
    }
  } else {
    utl::warn FLW 930 "No chain list $list_file; the new list names no domains"
  }

  # Order and stitch every chain anew
  set report [open $list_file.new w]
  set placed [open $::env(RESULTS_DIR)/scan_chains_place.txt w]
  foreach file [list $report $placed] {
    puts $file "chain\tdomain\tposition\tinstance"
  }
  set sum_before 0
  set sum_after 0
  set removed 0
  set length_before 0.0
  set length_after 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [dict get $traced $chain] flops end_sink start
    set leaves [dict create]
    foreach inst $flops {
      dict set leaves $inst [leaf $inst]
    }
    set driver [driver $start]
    set start_point [expr {$driver ne "NULL" ? [location [$driver getInst]] : [location [lindex $flops 0]]}]
    set end_point [expr {[string match *ITerm* $end_sink] ? [location [$end_sink getInst]] \
      : [location [lindex $flops end]]}]
    lassign [measure $flops $leaves $start_point $end_point] changes_before route_before
    set order [reorder $flops $leaves $start_point $end_point]
    if {[lsort $order] ne [lsort $flops]} {
      utl::error FLW 932 "Scan chain $chain lost flip-flops in its new order"
    }
    lassign [measure $order $leaves $start_point $end_point] changes_after route_after

    # Keep the old order where the new one is no better
    if {$changes_after > $changes_before
        || ($changes_after == $changes_before && $route_after >= $route_before)} {
      set order $flops
      lassign [list $changes_before $route_before] changes_after route_after
    }

    # Connect each scan input to the output of the flip-flop before it
    set net $start
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
      }
      set net [[$inst findITerm QN] getNet]
    }
    if {[$end_sink getNet] ne $net} {
      $end_sink disconnect
      $end_sink connect $net
    }

    set domain [expr {[dict exists $domains $chain] ? [dict get $domains $chain] : ""}]
    foreach file [list $report $placed] list [list $order $flops] {
      set position 0
      foreach inst $list {
        puts $file "$chain\t$domain\t$position\t[$inst getName]"
        incr position
      }
    }
    set distinct [llength [lsort -unique [dict values $leaves]]]
    puts [format "Scan order: chain %2d %-4s %4d flip-flops on %3d leaves, leaf changes %4d before, %4d after,\
      route %6.0f um before, %6.0f um after" $chain $domain [llength $order] $distinct $changes_before \
      $changes_after $route_before $route_after]
    incr sum_before $changes_before
    incr sum_after $changes_after
    set length_before [expr {$length_before + $route_before}]
    set length_after [expr {$length_after + $route_after}]
  }
  close $report
  close $placed
  file rename -force $list_file.new $list_file

  # Cells that sat inside the old links and now drive nothing
  set removed [remove_idle $link_cells]
  puts [format "Scan order: leaf changes %d before, %d after; route %.0f um before, %.0f um after;\
    %d idle link cells removed; %.1f s" $sum_before $sum_after $length_before $length_after $removed \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
}

scan_order::run

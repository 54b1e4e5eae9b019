# Scan chains

set block [ord::get_db_block]

# Find the clock domain of a flip-flop by tracing its clock pin back through
# buffers and inverters to one of the clock gates
proc clock_domain_of {inst gates} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set name [[$driver getInst] getName]
    if {[dict exists $gates $name]} {
      return [dict get $gates $name]
    }
    set inputs [input_iterms [$driver getInst]]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the output pin that drives a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Find the net that a port drives, or the net that drives a port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "Scan port $name is missing"
  }
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] "${name}_port"]
  }
  return [$bterm getNet]
}

# Put a buffer between a port and a net, beside a cell, and return the
# buffer's output pin
proc add_buffer {name near} {
  set block [ord::get_db_block]
  lassign $::env(SCAN_PORT_BUFFER) cell input output
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm $input] [$buffer findITerm $output]]
}

# Order flip-flops in a stripe: down its west half and up its east half, so
# that the chain starts and ends at the north edge beside the scan pins
proc serpentine {units} {
  set by_x [lsort -real -index 1 $units]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $by_x $half end]]
  return [concat $down $up]
}

# Domains and their clock gates
set gates [dict create]
set domains {}
foreach entry $::env(SCAN_DOMAINS) {
  lassign [split $entry :] domain gate
  dict set gates $gate $domain
  lappend domains $domain
}

# Sort the scan flip-flops by domain
set flops [dict create]
foreach domain $domains {
  dict set flops $domain {}
}
set stray {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$inst findITerm SE] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [clock_domain_of $inst $gates]
  if {$domain eq ""} {
    lappend stray [$inst getName]
    continue
  }
  dict lappend flops $domain $inst
}
if {[llength $stray] > 0} {
  utl::error FLW 922 "[llength $stray] scan flip-flops in no clock domain, such as [lrange $stray 0 4]"
}

# Keep each synchronizer's first stage just ahead of its second stage, so that
# no chain ends on a first stage and a first stage feeds nothing else
set follower [dict create]
foreach domain $domains {
  foreach inst [dict get $flops $domain] {
    if {![string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && ![dict exists $follower $inst]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {$load eq $inst || ![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "D" && [$load findITerm SI] ne "NULL"} {
            dict set follower $inst $load
          } elseif {[llength [input_iterms $load]] == 1} {
            foreach output [$load getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    if {![dict exists $follower $inst]} {
      utl::error FLW 923 "Synchronizer stage [$inst getName] drives no second stage"
    }
  }
}
set followers [dict values $follower]

# Share the chains among the domains by their flip-flop counts, at least one each
set total 0
foreach domain $domains {
  incr total [llength [dict get $flops $domain]]
}
set chains_left $::env(SCAN_CHAINS)
set shares [dict create]
foreach domain $domains {
  dict set shares $domain 1
  incr chains_left -1
}
while {$chains_left > 0} {
  set best ""
  foreach domain $domains {
    set length [expr {[llength [dict get $flops $domain]] / double([dict get $shares $domain])}]
    if {$best eq "" || $length > $best_length} {
      set best $domain
      set best_length $length
    }
  }
  dict incr shares $best
  incr chains_left -1
}

# Cut each domain into stripes by x, one a chain, and stitch each stripe
set dbu [$block getDefUnits]
set chain 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain\tdomain\tposition\tinstance"
foreach domain $domains {
  set units {}
  foreach inst [dict get $flops $domain] {
    if {$inst in $followers} {
      continue
    }
    set members [list $inst]
    if {[dict exists $follower $inst]} {
      lappend members [dict get $follower $inst]
    }
    set box [$inst getBBox]
    lappend units [list $members [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
  set units [lsort -real -index 1 $units]
  set count [dict get $shares $domain]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $units] / $count}]
    set last [expr {($part + 1) * [llength $units] / $count - 1}]
    set order {}
    foreach unit [serpentine [lrange $units $first $last]] {
      lappend order {*}[lindex $unit 0]
    }

    # Feed the chain from its scan input through a port buffer, and each
    # flip-flop from the one before
    set in_net [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
    lassign [add_buffer "scan_in_buffer_$chain" [lindex $order 0]] buffer_in buffer_out
    $buffer_in connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    $buffer_out connect $previous
    set position 0
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $report "$chain\t$domain\t$position\t[$inst getName]"
      incr position
    }

    # Drive the scan output from the last flip-flop in place of its tie cell
    port_net "$::env(SCAN_OUT_PORT)\[$chain\]"
    set sink [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    while 1 {
      set net [$sink getNet]
      set driver [net_driver $net]
      if {$driver eq "" || [llength [input_iterms [$driver getInst]]] == 0} {
        $sink disconnect
        if {[string match *BTerm* $sink]} {
          # Rename the tie net that kept the port's name, because it still feeds other
          # constant pins and would otherwise share its name with the port in the netlist
          if {[$net getName] eq [$sink getName]} {
            $net rename "$::env(SCAN_OUT_PORT)_constant_$chain"
          }
          lassign [add_buffer "scan_out_buffer_$chain" [lindex $order end]] buffer_in buffer_out
          $buffer_in connect $previous
          set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
          $buffer_out connect $buffered
          $sink connect $buffered
        } else {
          $sink connect $previous
        }
      }
      if {$driver eq ""} {
        break
      }
      set inputs [input_iterms [$driver getInst]]
      if {[llength $inputs] == 0} {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $net
        }
        break
      }
      if {[llength $inputs] != 1} {
        utl::error FLW 924 "Scan output $chain is driven by [[$driver getInst] getName], not by a tie cell"
      }
      set sink [lindex $inputs 0]
    }
    puts [format "Scan: chain %2d in %-4s %5d flip-flops" $chain $domain [llength $order]]
    incr chain
  }
}
close $report

# Join the new port buffers to the supplies
global_connect

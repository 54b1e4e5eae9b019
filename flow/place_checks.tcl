# Checks of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

# Check that every cell stands legally in the rows
check_placement -verbose

# Check that the macros lie fixed inside the core and on no other macro
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Check that every supply pin is on a supply net, and each grid is in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend faults "supply net [$net getName] is not one connected grid: $message"
    }
  }
}

# Check that every endpoint is constrained for setup: the timer also lists
# endpoints that only lack a hold check, such as synchronizer inputs whose
# ports are bounded by a maximum delay alone
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_6_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set listed {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  }
}
close $stream
set unconstrained {}
set path_report $::env(REPORTS_DIR)/3_6_endpoint.rpt
foreach name [lrange $listed 0 199] {
  set endpoint [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  report_checks -to $endpoint -path_delay max -format end > $path_report
  set stream [open $path_report]
  set text [read $stream]
  close $stream
  if {![regexp {\((MET|VIOLATED)\)} $text]} {
    lappend unconstrained $name
  }
}
if {[llength $listed] > 200 || [llength $unconstrained] > 0} {
  lappend faults "[llength $listed] endpoints without a full check, [llength $unconstrained] of the first 200\
    without a setup check, such as [lrange $unconstrained 0 4] (see $report)"
}
puts "Endpoints without a hold check only: [expr {[llength $listed] - [llength $unconstrained]}]"

# Check that every object query of the constraints finds something: read the
# constraints again with the queries wrapped, counting the empty answers of
# calls made from the file itself and not from procedures that it defines
set sdc_misses {}
set probe_level [expr {[info level] + 1}]
set probed {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $probed {
  rename ::$command ::probed_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::probed_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args && [info level] == $::probe_level} {
      lappend ::sdc_misses "COMMAND $args"
    }
    return $found
  }]
}
source $::env(SDC_FILE)
foreach command $probed {
  rename ::$command {}
  rename ::probed_$command ::$command
}
foreach miss $sdc_misses {
  lappend faults "constraint query matches nothing: $miss"
}

# Check the share of the fastest threshold
set cells 0
set fastest 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] eq $::env(TAP_CELL_NAME)} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fastest
  }
}
set share [expr {100.0 * $fastest / $cells}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $fastest $cells $share]
if {$share > $::env(SLVT_MAX_PERCENT)} {
  lappend faults [format "SLVT cells are %.1f%% of all, over %s%%" $share $::env(SLVT_MAX_PERCENT)]
}

# Report timing and utilization at placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

# Write the views that other tools read
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_place.v

foreach fault $faults {
  puts "Fault: $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 931 "[llength $faults] faults in the placed design"
}
puts "Placed design: no faults"

# Scan flip-flops

# Find the scan twin of a flip-flop master: DFFHQNxN becomes SDFHxN of the
# same threshold, which has the same QN output
proc scan_master_of {master_name} {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive vt]} {
    return ""
  }
  set master [[ord::get_db] findMaster "SDFH${drive}_ASAP7_75t_$vt"]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Replace every flip-flop by its scan twin under the same name, with the scan
# enable on the port; the scan inputs stay open until the chains are stitched
# after placement. The masters differ in pin count, so they cannot be swapped.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    set scan_master [scan_master_of [$master getName]]
    if {$scan_master eq ""} {
      if {![string match ICG* [$master getName]] && [$master getType] ne "BLOCK"} {
        lappend left "[$inst getName] ([$master getName])"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "Scan: $swapped flip-flops swapped for scan flip-flops"
  if {[llength $left] > 0} {
    utl::error FLW 911 "Flip-flops without a scan twin: [lrange $left 0 9]"
  }
}

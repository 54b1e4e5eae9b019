# Spare input untied for the floorplan check

set block [ord::get_db_block]

# Find the first input of a spare NAND2
foreach inst [$block getInsts] {
  if {[string match spare_*_NAND2x1_* [$inst getName]]} {
    set pin [$inst findITerm A]
    break
  }
}
set inst [$pin getInst]
set tie_net [$pin getNet]
puts "Fault: untying [$inst getName]/A from [$tie_net getName]"

# Disconnect it with the holds lifted, since the database refuses to disconnect a held
# cell or net, then hold both again so that only the tie-off fails
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$pin disconnect
$inst setDoNotTouch 1
$tie_net setDoNotTouch 1

# Die wider than the slot for the floorplan check

set block [ord::get_db_block]

# Widen the die by two sites to the east
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2 * $site_width}] [$die yMax]]

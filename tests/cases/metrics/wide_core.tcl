# The core widened by 200 um to the east, as if the floorplan had been sized
# for a larger cell area. Squareness and utilization must both fail.
set block [ord::get_db_block]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 200000}] [$core yMax]]

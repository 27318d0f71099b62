# The die shrunk to the east and west margin on all four sides, which leaves it at the core's shape and not at 3:2.
set case_block [ord::get_db_block]
set die [$case_block getDieArea]
set core [$case_block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
$case_block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$core xMax] + $margin}] [expr {[$core yMax] + $margin}]]

# Core cut to its southern half, so the same cells crowd half the rows
# Expect: util: cells over the free area
set block [ord::get_db_block]
set core [$block getCoreArea]
set half [odb::Rect]
$half init [$core xMin] [$core yMin] [$core xMax] [expr {([$core yMin] + [$core yMax]) / 2}]
$block setCoreArea $half

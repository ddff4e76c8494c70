# the core loses a fifth of its width, so it is neither square nor large enough
set block [ord::get_db_block]
set core [$block getCoreArea]
set narrow [odb::Rect]
$narrow init [$core xMin] [$core yMin] [expr {[$core xMin] + [$core dx] * 4 / 5}] [$core yMax]
$block setCoreArea $narrow

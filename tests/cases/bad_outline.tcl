# the die is cut to 3.5:1
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect cut_die [$die xMin] [$die yMin] \
  [expr {[$die xMin] + 7 * [$die dy] / 2}] [$die yMax]]

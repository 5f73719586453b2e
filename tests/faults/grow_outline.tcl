# Deliberate test fault: the outline of the final database grown by a tenth in width and height

set block_file $env(DESIGN_FILE)
read_db $block_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Rows from the same origin, about 10% more of them and of their sites
set sites [expr {int(round(1.1 * [$core dx] / $site_width))}]
set row_count [expr {int(round(1.1 * [$core dy] / $row_height))}]
set first_orient [[lindex $rows 0] getOrient]
set second_orient [[lindex $rows 1] getOrient]
foreach row $rows {
  odb::dbRow_destroy $row
}
for {set index 0} {$index < $row_count} {incr index} {
  set orient [expr {$index % 2 ? $second_orient : $first_orient}]
  set y [expr {[$core yMin] + $index * $row_height}]
  odb::dbRow_create $block ROW_$index $site [$core xMin] $y $orient HORIZONTAL $sites $site_width
}

# Die and core with the old margins. The block holds its core area apart from the rows, so it is set as well.
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set width [expr {$sites * $site_width + 2 * $margin_x}]
set height [expr {$row_count * $row_height + 2 * $margin_y}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [expr {[$die yMin] + $height}]]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $sites * $site_width}] \
  [expr {[$core yMin] + $row_count * $row_height}]]

set dbu [$block getDbUnitsPerMicron]
puts [format "outline grown to %.2f x %.2f um, %d rows of %d sites" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $row_count $sites]
write_db $block_file

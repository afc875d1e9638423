# Bad input for the flow check's outline
# Widens the die of the placed design by 20 um, off the outline's aspect and
# area, and saves a copy.
read_db build/recon/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 20 * [$block getDefUnits]}] [$die yMax]]
write_db build/recon/flow_check_bad_outline.odb
puts "flow_check_bad_outline: wrote build/recon/flow_check_bad_outline.odb"

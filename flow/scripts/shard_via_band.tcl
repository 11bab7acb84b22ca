# Via keep-out along the pin edge

source [file join [file dirname [info script]] check_grid.tcl]

# Keep the shard's signal vias out of the band along the pin edge
# The top lands its vias on the outer end of each pin, and a shard via
# within the cut spacing (34 nm) of one would break the rule across the
# edge, where neither router sees the other. The band is set after the
# grid, whose vias onto the M2 rail at the edge it would otherwise bar, and
# the abstract states the grid's cuts that stand in it.
set band_depth 0.1
set block [ord::get_db_block]
set die [$block getDieArea]
set band [expr {round($band_depth * [$block getDbUnitsPerMicron])}]
foreach layer {V2 V3 V4 V5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]
}
puts "via band: no signal via on V2 to V5 within $band_depth um of the south edge"

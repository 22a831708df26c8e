# Count how the routed guides of a global-route database reach the tiles (not part of the flow; runs/21)
# For each tile: the nets whose M7 guides cross the tile's interior, and the tile's signal pins whose nets have a guide
# in a column channel beside the tile. STAGE_INPUT is a database saved after global routing.
read_db $::env(STAGE_INPUT)
source scripts/trials/tile_crossings_body.tcl

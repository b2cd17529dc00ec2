# LAYER ADJUSTMENT
# The platform derates M2 to M5 by 25%. At that, the only overflow lay in
# the south-east corner, under the south pins and the hold buffers of their
# port registers, at 1 to 5 tracks a tile, and 30 extra iterations did not
# clear it. A derate of 10% leaves those tiles their tracks and the rest of
# the engine is far below its capacity.
set_global_routing_layer_adjustment M2-M5 0.10

# CLOCK SPACING
# Even so, 18 to 20 tiles beside the clock pin in that corner stayed one or
# two tracks over, and the router kept freeing one clock net a round from its
# double spacing. The root nets of the tree run through that corner, so they
# all route at normal spacing.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}

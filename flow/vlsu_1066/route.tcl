# Top routing settings, 1066 MHz grade

# Reserve above the pin layers
# Cell pins are reached on M2 and M3, so M4 to M7 keep 15% for vias instead of the
# stage's 25%. With 25% the first global route of release 1.2's top left 697 tracks over
# the reduced capacity, 93% of them horizontal in the south strip in front of banks 0 and
# 1, every one on an edge with free tracks. With 15% the same routes left 33.
set_global_routing_layer_adjustment M4-M7 0.15

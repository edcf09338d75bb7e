# The platform derates every routing layer by 25%, and with that the host write band under the west pins
# overflowed by 105 tracks in 64 gcells, one or two over capacity each (GRT-0704 suggested 6%).
set_global_routing_layer_adjustment M2-M7 0.10

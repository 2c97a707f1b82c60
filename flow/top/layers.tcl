# the top routes signals on M2 to M7, clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global routing
# The router blocks the top layer of its range over a block whose layers below
# are obstructed, as if the layer were shut in from both sides, so with M7 as
# the top layer no net crossed a slice and 127,000 gcells overflowed on M3 and
# M5. M8 is put in the range with no capacity, which frees M7 and leaves no
# signal on M8. Detailed routing keeps M2 to M7.
proc global_routing_layers {} {
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M8 1.0
}

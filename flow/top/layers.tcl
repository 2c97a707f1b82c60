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

# slice edges
# M7 is the only routing layer that crosses a slice. The detailed router
# ended M7 wires on tracks up to 0.24 um inside a slice's east or west edge
# and dropped via stacks from there through the slice's obstructions on M2 to
# M6: most of the route's markers at the slices. An obstruction on M7 along
# those edges, 0.6 um deep inside the outline, moves such wires out to the
# channels' tracks. The slices' pins lie on M4 and M5 and are not covered.
proc slice_edge_keepouts {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set depth [ord::microns_to_dbu 0.6]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      dict set existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  set made 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "crx_slice"} continue
    set box [$inst getBBox]
    foreach strip [list \
        [list [$box xMin] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]] \
        [list [expr {[$box xMax] - $depth}] [$box yMin] [$box xMax] [$box yMax]]] {
      if {[dict exists $existing $strip]} continue
      odb::dbObstruction_create $block $layer {*}$strip
      incr made
    }
  }
  if {$made} {
    puts "slice edges: $made obstructions on M7"
  }
}
slice_edge_keepouts

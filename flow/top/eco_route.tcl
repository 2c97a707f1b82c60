# route of the ECO
# The repair sessions write unrouted databases (one a corner and mode, see
# flow/top.mk). Here their cells are legalized with the rest locked and the
# whole top is routed again in detail, from the route stage's guides.
#
# Routed afresh, with a new global route as well, the top's final stage read
# -211.3 ps of setup and -150.2 ps of hold where the repairs had read -10.5
# and +25.0 ps on the route stage's extraction: the new global route gave the
# clock trunks and the slice nets other paths. With the guides kept, the
# next ECO's final stage read -34.1 and +2.5 ps against +21.1 and +25.0 ps.
# Now the nets that the repairs left alone keep their guides
# (which the route stage saved as it routed), and only the nets of changed
# cells get new ones, from an incremental global route.
#
# An incremental route in a session of its own knows only the nets that have
# guides, and marks a net for routing when one of its cells moves. Each
# changed cell is therefore moved by one site before legalization, and each
# net that the repair sessions made, which has no guide, is made again here
# under its own name, so that the global route takes it up.
#
# Every signal wire goes before the detailed route. An incremental detailed
# route, which kept the other nets' wires, stopped on DRT-1231 (a pin with no
# access point) beside moved cells. With ECO_ROUTE_FRESH set, the global route
# starts over as well, as the route stage's does.
source $::env(LEVEL_KIT)
read_db $::env(ECO_DB_IN)
apply_kit_settings
source [file dirname $::env(LEVEL_KIT)]/layers.tcl
source $::env(ECO_BEFORE_IN)

set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
set fresh [expr {[info exists ::env(ECO_ROUTE_FRESH)] && $::env(ECO_ROUTE_FRESH) ne ""}]
set site [[lindex [$block getRows] 0] getSite]

global_routing_layers
if {!$fresh} {
  global_route -start_incremental
}

# new and resized cells move, the rest stay
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco route: [llength $changed] cells added or resized"
if {!$fresh} {
  foreach inst $changed {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [$site getWidth]}] $y
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

if {$fresh} {
  global_connect
  global_route -congestion_iterations 100 -congestion_report_file $reports/5_3_eco_congestion.rpt -verbose
} else {
  source [file dirname [info script]]/guides.tcl
  puts "eco route: [clear_stale_guides $block] nets with a pin outside their guides lose them"
  puts "eco route: [remake_unguided_nets $block] nets with no guide made again"
  global_connect
  global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

  # every net with two pins or more now has a guide
  set missing [lmap net [unguided_nets $block] {$net getName}]
  if {[llength $missing]} {
    error "eco route: [llength $missing] nets have no guide after the incremental route: [lrange $missing 0 9]"
  }
}

source [file dirname $::env(LEVEL_KIT)]/layers.tcl
detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -verbose 1 \
  -droute_end_iter $::env(DROUTE_END_ITER)

write_db $::env(ECO_ROUTE_OUT)

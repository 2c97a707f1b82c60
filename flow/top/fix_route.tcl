# route of the last repairs, first part
# The repair sessions of this stage ran on the ECO's routed database with its
# own extraction (see flow/top.mk). Here only their cells move and only the
# nets around them lose their wires, so that the other wires and their
# parasitics stay as sign-off reads them. The ECO's route, which routes every
# net again, moved hold slack by up to 60 ps at FF from what its repairs had
# read. This session legalizes, takes the wires off and makes the guides; the
# nets without a wire are then routed with every other wire held
# (flow/held_route.py) and their wiring is copied back (flow/splice_route.py).
source $::env(LEVEL_KIT)
read_db $::env(FIX_DB_IN)
apply_kit_settings
source [file dirname $::env(LEVEL_KIT)]/layers.tcl
source $::env(ECO_BEFORE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LEVEL_DIR)/reports
set site [[lindex [$block getRows] 0] getSite]

# The incremental global route marks a net for routing when one of its cells
# moves, so each changed cell is moved by one site before legalization.
global_routing_layers
global_route -start_incremental
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [$site getWidth]}] $y
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "fix route: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets to route again
# Besides the changed cells' own nets, those of every cell within 2 um of a
# changed cell lose their wires. A detailed route that kept them stopped on
# DRT-1231 (a pin with no access point) beside moved cells.
set reach [expr {2 * $dbu}]
set bucket [expr {20 * $dbu}]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  set entry [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  for {set bx [expr {[lindex $entry 0] / $bucket}]} {$bx <= [lindex $entry 2] / $bucket} {incr bx} {
    for {set by [expr {[lindex $entry 1] / $bucket}]} {$by <= [lindex $entry 3] / $bucket} {incr by} {
      dict lappend boxes $bx,$by $entry
    }
  }
}
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] + [$box xMax]) / 2 / $bucket}],[expr {([$box yMin] + [$box yMax]) / 2 / $bucket}]
  if {![dict exists $boxes $key]} continue
  set near 0
  foreach entry [dict get $boxes $key] {
    lassign $entry x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# Nets on the pins of cells that the repairs did not change but connected
# otherwise (commutative inputs swapped, loads moved to another net) lose
# their wires and guides: such a wire still ends on the pin's old place or
# on a pin that is now another net's. Kept, one ended on an input that the
# repairs had swapped (_12805_ of the top of 83a7983), which sign-off read as
# an open and a short, and which stopped a detailed route on the routed
# database at its connectivity check (DRT-0206).
source $::env(FIX_PINS_BEFORE)
if {![info exists pins_before] || [dict size $pins_before] == 0} {
  error "fix route: no pins read from $::env(FIX_PINS_BEFORE)"
}
set moved_cells 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $pins_before $name] || $inst in $changed} continue
  set old [dict get $pins_before $name]
  set differs 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set now [expr {$net ne "NULL" && ![$net isSpecial] ? [$net getName] : ""}]
    set was [expr {[dict exists $old $pin] ? [dict get $old $pin] : ""}]
    if {$now eq $was} continue
    set differs 1
    foreach net_name [list $now $was] {
      if {$net_name eq ""} continue
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set moved $net_name $net
      }
    }
  }
  incr moved_cells $differs
}
foreach net [dict values $moved] {
  dict set nets [$net getName] $net
  $net clearGuides
}
puts "fix route: $moved_cells unchanged cells have pins on other nets, [dict size $moved] nets lose wires and guides"

set destroyed 0
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "fix route: $destroyed nets lose their wires"

# nets with markers after the ECO's route
# The ECO moves register clock pins between leaf nets without moving a cell,
# so those nets kept their old guides, and the router took the new branches
# without one, through the notch's obstruction in one case. Such nets lose
# their wires and guides here and get new ones.
set file [open $::env(FIX_DRC_IN)]
set marked {}
foreach line [split [read $file] \n] {
  foreach word [regexp -all -inline {net:\S+} $line] {
    set net [$block findNet [string range $word 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set marked [$net getName] $net
    }
  }
}
close $file
foreach net [dict values $marked] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
puts "fix route: [dict size $marked] nets with markers get new guides: [dict keys $marked]"

# nets that the repairs made, which have no guide
source [file dirname [info script]]/guides.tcl
puts "fix route: [remake_unguided_nets $block] nets with no guide made again"
global_connect
global_route -end_incremental -congestion_report_file $reports/5_4_fix_congestion.rpt

# what the held route reads: the design as DEF with its guides, the nets to
# route (signal nets with two pins or more and no wire) and this database
set file [open $::env(FIX_ROUTE_DIR)/route_nets.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    puts $file [$net getName]
    incr count
  }
}
close $file
puts "fix route: $count nets to route"
write_def $::env(FIX_ROUTE_DIR)/route_in.def
write_guides $::env(FIX_ROUTE_DIR)/route_in.guide
write_db $::env(FIX_ROUTE_DIR)/route_in.odb

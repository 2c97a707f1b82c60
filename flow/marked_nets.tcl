# nets of new route check markers lose their wires
#
# The held route's router counted no marker at its end, yet the route check
# of its own database found markers that the stage's input did not have
# (end-of-line keep-out and metal spacing on one net, an M3 minimum width,
# a corner spacing between two routed nets). The nets named by such markers
# lose their wires here and are routed again by the held route, every other
# wire kept or held.
#
# Environment: MARKED_DB, MARKED_DRC (its route check report), MARKED_BASE
# (the report of the stage's input) and MARKED_DIR, which gets route_in.def,
# route_in.guide, route_nets.txt and route_in.odb as flow/held_route.py and
# flow/splice_route.py read them.
read_db $::env(MARKED_DB)
set block [ord::get_db_block]

# markers of a report by rule, layer and box, each with the nets it names
proc marked_read {path} {
  if {![file exists $path]} {
    error "marked nets: no report $path"
  }
  set file [open $path]
  set markers {}
  set rule ""
  set nets {}
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.+)$} $line -> rule]} {
      set nets {}
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      set nets [lmap word [regexp -all -inline {net:\S+} $sources] {string range $word 4 end}]
    } elseif {[regexp {^\s+bbox = (\(.*\) - \(.*\)) on Layer (\S+)$} $line -> box layer] && $rule ne ""} {
      dict lappend markers "$rule, $layer, $box" $nets
      set rule ""
    } else {
      close $file
      error "marked nets: line of no known form in $path: $line"
    }
  }
  close $file
  return $markers
}

set markers [marked_read $::env(MARKED_DRC)]
set base [marked_read $::env(MARKED_BASE)]
set names {}
dict for {key list} $markers {
  set before [expr {[dict exists $base $key] ? [llength [dict get $base $key]] : 0}]
  if {[llength $list] <= $before} continue
  foreach nets $list {
    foreach name $nets {
      dict set names $name $key
    }
  }
}
if {[dict size $names] == 0} {
  error "marked nets: $::env(MARKED_DRC) names no net in a marker that $::env(MARKED_BASE) does not have"
}

set file [open $::env(MARKED_DIR)/route_nets.txt w]
set count 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[llength [$net getGuides]] == 0} {
    error "marked nets: net $name has no guide"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
  puts "marked nets: $name, [dict get $names $name]"
  incr count
}
close $file
if {$count == 0} {
  error "marked nets: the new markers name only special nets"
}
puts "marked nets: $count nets lose their wires"

write_def $::env(MARKED_DIR)/route_in.def
write_guides $::env(MARKED_DIR)/route_in.guide
write_db $::env(MARKED_DIR)/route_in.odb

# the router's rule check over every net of a routed database, against the
# same check of the database that the stage started from
#
# The top's last repair stages route only the nets that lost their wires,
# with the rest held (flow/held_route.py), and their routes ended with no
# marker, yet sign-off run 15 found 83 rule markers on the result (77 M3
# corner spacing, 5 M4 between net12493, which the stage routed, and
# net12606, which it kept). Here the router's own checker (drt::check_drc)
# reads the whole database, every net, routed or held. On a routed database
# that sign-off passes (the slice of sign-off run 11) the checker reports
# 590 markers of its own (metal and end-of-line spacing, mostly at the
# outline), so a result is judged against the same check of the stage's
# input: a marker that the input does not have, by rule, layer and box,
# stops the stage.
#
# Environment: CHECK_DB (the routed database), CHECK_DRC (its marker
# report), CHECK_BASE_DRC (optional, the report of the stage's input; left
# out, the report is only written and read), CHECK_LAYERS (optional, a Tcl
# file that sets the routing layers).
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_LAYERS)] && $::env(CHECK_LAYERS) ne ""} {
  source $::env(CHECK_LAYERS)
}
file delete -force $::env(CHECK_DRC)
drt::check_drc -output_file $::env(CHECK_DRC)

# the markers of a report as a dict from "rule, layer, box" to their count;
# a line of no known form fails
proc route_check_read {path} {
  if {![file exists $path]} {
    error "route check: no report $path"
  }
  set file [open $path]
  set markers {}
  set rule ""
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^violation type: (.+)$} $line -> rule]} {
      continue
    }
    if {[regexp {^\s+srcs:} $line]} {
      continue
    }
    if {[regexp {^\s+bbox = (\(.*\) - \(.*\)) on Layer (\S+)$} $line -> box layer] && $rule ne ""} {
      dict incr markers "$rule, $layer, $box"
      set rule ""
      continue
    }
    close $file
    error "route check: line $number of $path is of no known form: $line"
  }
  close $file
  if {$rule ne ""} {
    error "route check: $path ends inside a marker"
  }
  return $markers
}

set markers [route_check_read $::env(CHECK_DRC)]
set total [tcl::mathop::+ 0 {*}[dict values $markers]]
puts "route check: $total markers in $::env(CHECK_DB)"
if {![info exists ::env(CHECK_BASE_DRC)] || $::env(CHECK_BASE_DRC) eq ""} {
  exit
}
set base [route_check_read $::env(CHECK_BASE_DRC)]
set new {}
dict for {key count} $markers {
  set before [expr {[dict exists $base $key] ? [dict get $base $key] : 0}]
  if {$count > $before} {
    lappend new "$key ([expr {$count - $before}])"
  }
}
if {[llength $new]} {
  puts "route check: [llength $new] markers that $::env(CHECK_BASE_DRC) does not have:"
  foreach marker [lrange $new 0 49] {
    puts "  $marker"
  }
  error "route check: [llength $new] new rule markers in $::env(CHECK_DB), see $::env(CHECK_DRC)"
}
puts "route check: no marker beyond the [tcl::mathop::+ 0 {*}[dict values $base]] of $::env(CHECK_BASE_DRC)"

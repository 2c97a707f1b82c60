source [file dirname [info script]]/kit.tcl
read_db $::env(CHECK_DB)
apply_kit_settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set log_dir [file dirname $::env(CHECK_DB)]/reports
file mkdir $log_dir

# constraints that match nothing
# a clean SDC reads without a single warning, so any message while reading fails.
set sdc $::env(CHECK_SDC)
set sdc_log $log_dir/check_[file rootname [file tail $sdc]].log
set read_error [catch {tee -file $sdc_log -quiet [list read_sdc $sdc]} error_text]
set file [open $sdc_log]
set messages [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} [read $file]]
close $file
if {$read_error} {
  lappend messages "read_sdc stopped: $error_text"
}
if {[llength $messages]} {
  lappend failures "$sdc: [llength $messages] messages while reading, first: [lindex $messages 0]"
}

# unconstrained endpoints and other gaps
# check_setup is silent when every endpoint has a clock and a constraint.
set setup_log $log_dir/check_setup_[file rootname [file tail $sdc]].log
tee -file $setup_log -quiet {check_setup -verbose}
set file [open $setup_log]
set setup_text [string trim [read $file]]
close $file
if {$setup_text ne ""} {
  lappend failures "check_setup with $sdc: [lindex [split $setup_text "\n"] 0]"
}

# macros
# each is fixed, inside the core, off the other macros, and upright or mirrored.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "macros: [llength $macros]"

# supplies
# every supply pin is on a net of its kind, and each grid reaches its pins.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 5} {
  lappend failures "[expr {$open_pins - 5}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAILED: $failure"
  }
  exit 1
}
puts "CHECKS PASSED: $sdc on $::env(CHECK_DB)"

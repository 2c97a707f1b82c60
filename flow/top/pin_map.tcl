# pin map of a last repair stage's input
# Writes PIN_MAP_OUT, a Tcl file that sets `pins_before` to a dict from each
# cell's name to a dict from its pin names to their signal nets, as they are
# in PIN_MAP_DB, the routed database that the stage's repair sessions start
# from. flow/top/fix_route.tcl compares the repaired design with it: the
# repairs swap the inputs of a commutative gate and move loads between nets
# without changing a cell's master, and a net that keeps its wire there ends
# on a pin of another net.
read_db $::env(PIN_MAP_DB)
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  set map {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set map [[$iterm getMTerm] getName] [$net getName]
    }
  }
  dict set pins [$inst getName] $map
}
if {[dict size $pins] == 0} {
  error "pin map: no cell in $::env(PIN_MAP_DB)"
}
set file [open $::env(PIN_MAP_OUT) w]
puts $file "# pins of every cell in $::env(PIN_MAP_DB), written by flow/top/pin_map.tcl"
puts $file [list set pins_before $pins]
close $file
puts "pin map: [dict size $pins] cells written to $::env(PIN_MAP_OUT)"

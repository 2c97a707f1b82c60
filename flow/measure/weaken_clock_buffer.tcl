read_db $::env(MEASURE_DB)

# the leaf buffer with the most sinks gets the weakest buffer of the kit
set block [ord::get_db_block]
set victim ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set sinks [llength [$net getITerms]]
  if {$sinks > $most} {
    set victim $inst
    set most $sinks
  }
}
if {$victim eq ""} {
  error "no clock leaf buffer in $::env(MEASURE_DB)"
}
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
puts "[$victim getName]: [[$victim getMaster] getName] to [$weak getName], [expr {$most - 1}] sinks"
$victim swapMaster $weak
write_db $::env(MEASURE_BAD_DB)

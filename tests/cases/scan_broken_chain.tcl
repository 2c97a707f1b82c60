read_db $::env(SCAN_DB_IN)
set block [ord::get_db_block]

proc chain_flops {port count} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$port\]"] getNet]
  set flops {}
  while {[llength $flops] < $count} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      error "chain $port ends after [llength $flops] flops"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# swap in chain 0
# Flops 10 to 19 close into a loop, so the chain runs ten flops short.
set flops [chain_flops 0 21]
set first [[lindex $flops 10] findITerm SI]
set second [[lindex $flops 20] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# cut in chain 3
[[lindex [chain_flops 3 6] 5] findITerm SI] disconnect

puts "SI swapped between [[lindex $flops 10] getName] and [[lindex $flops 20] getName]"
write_db $::env(SCAN_DB_OUT)

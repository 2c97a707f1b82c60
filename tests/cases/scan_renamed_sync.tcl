read_db $::env(SCAN_DB_IN)
set block [ord::get_db_block]

# rename the request synchronizer
# The stitch finds synchronizers by instance name, so it must stop when one
# of them has no flops under its name.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_div2_request.* $name]} {
    $inst rename [string map {u_div2_request. u_div2_handshake.} $name]
    incr renamed
  }
}
if {!$renamed} {
  error "no flops under u_div2_request"
}

puts "flops renamed: $renamed"
write_db $::env(SCAN_DB_OUT)

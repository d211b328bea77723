# Unroute the whole top ahead of the ECO's route
#
# On the top, the router's incremental mode (existing wires kept, changed
# nets routed) stopped on a scan pin without an access point (DRT-1231) in
# eight of nine route attempts over the runs top_eco_01 and top_eco_02, each
# time in its third pass, after about an hour, and each time on a net that
# the ECO had not changed. The pins were SE and SI pins of SDFHx1 flops that
# the router's pin access had served (no pin without an access point at the
# start of each attempt). The full route from global-route guides, which the
# router runs on every net from its first pass, never stopped there (runs
# top_route_01 to top_route_03). This session therefore destroys the wires of
# every signal and clock net of the repaired database and keeps the guides of
# the repair session's global route, so that the route of the ECO is a full
# route on those guides. Supply nets (special) keep their wires.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
set block [ord::get_db_block]

set unrouted 0
set guided 0
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  incr nets
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO unroute: $unrouted of $nets signal and clock nets unrouted, $guided nets with guides"
# A net with pins on two or more cells and no guide would stop the router.
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getGuides]] > 0} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
    if {$unguided <= 10} {
      puts "ECO unroute: no guide for [$net getName]"
    }
  }
}
if {$unguided > 0} {
  error "ECO unroute: $unguided nets with two or more pins have no global-route guide"
}
write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb

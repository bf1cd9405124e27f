# The first touched net comes back from the ECO route without wires

set net [lindex $touched 0]
odb::dbWire_destroy [$net getWire]
puts "eco_touched_unrouted: wire of [$net getName] removed"

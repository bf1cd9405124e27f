# The first held net comes back from the ECO route without its wire

set net [lindex $held 0]
odb::dbWire_destroy [$net getWire]
puts "eco_held_rewritten: wire of [$net getName] removed"

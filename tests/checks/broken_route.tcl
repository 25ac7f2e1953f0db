read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The VDD pin of the first tap cell taken off its net.
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} break
}
set pin [$inst findITerm VDD]
set supply [$pin getNet]
$pin disconnect
write_db $::env(UNPOWERED_DB)
puts "VDD of [$inst getName] disconnected"
$pin connect $supply

# The wire of the first routed net from a cell output to a cell input.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set directions [lmap net_pin [$net getITerms] { $net_pin getIoType }]
    if {"OUTPUT" in $directions && "INPUT" in $directions} break
}
odb::dbWire_destroy [$net getWire]
write_db $::env(UNROUTED_DB)
puts "wire of [$net getName] destroyed"

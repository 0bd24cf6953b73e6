# Threshold swaps made on the routed database

# Reads SWAP_ODB and the list SWAP_LIST (instance, new master) that
# flow/route_swap.tcl wrote, swaps each cell's master with the database
# alone loaded, so that no router or timer callback touches a wire, checks
# that each swap keeps the cell's width and that every signal net with two
# or more pins still has its wires, and writes SWAP_OUT.
read_db $::env(SWAP_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set list [open $::env(SWAP_LIST)]
set swapped 0
while {[gets $list line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "swap_apply: no $name or $master_name" }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "swap_apply: $master_name is not as wide as [[$inst getMaster] getName] ($name)"
  }
  if {![$inst swapMaster $master]} { error "swap_apply: $name could not take $master_name" }
  incr swapped
}
close $list

set bare 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr bare }
}
if {$bare} { error "swap_apply: $bare signal nets have no wires" }
puts "swap_apply: $swapped cells swapped, every signal net keeps its wires"
write_db $::env(SWAP_OUT)

# Trunk wire widths

# The trunk nets carry the clock_trunk rule of the tree stage (twice the
# width and spacing on M5 to M7). Two of its widths break the kit's rules
# and are set here, ahead of the detailed router:
# - On M5, at twice the width, the trunk's jogs break the layer's
#   rectangle-only rule (171 markers that no router pass cleared), so the
#   trunk keeps the layer's own width there.
# - On M6 and M7, a width of twice the minimum is an even multiple of it,
#   which the sign-off deck's M6.W.3 and M7.W.3 rules forbid (12 markers on
#   short trunk pieces in the second pass's sign-off run). Three times the
#   minimum width is an odd multiple and is used instead.
# The spacing is then raised, where the kit's spacing table asks more beside
# a wire of the rule's width than the doubled minimum (72 nm against 64 nm
# beside the 96 nm trunk wire on M6 and M7). The router holds the trunk's
# neighbours to the rule's spacing, and sign-off reads the table.
set tech [ord::get_db_tech]
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} { error "detail_route_prepare: no clock_trunk rule" }
foreach {name factor} {M5 1 M6 3 M7 3} {
  set layer [$tech findLayer $name]
  set width [expr {$factor * [$layer getWidth]}]
  [$rule getLayerRule $layer] setWidth $width
  puts "detail_route_prepare: clock_trunk width on $name set to $width nm"
}

# Trunk spacing from the kit's table
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL" || [$layer_rule getWidth] == 0} continue
  set need [$layer getSpacing [$layer_rule getWidth] 0]
  if {$need > [$layer_rule getSpacing]} {
    puts "detail_route_prepare: clock_trunk spacing on [$layer getName] raised from [$layer_rule getSpacing] to $need nm"
    $layer_rule setSpacing $need
  }
}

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
# The doubled spacing stays on all three layers.
set tech [ord::get_db_tech]
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} { error "detail_route_prepare: no clock_trunk rule" }
foreach {name factor} {M5 1 M6 3 M7 3} {
  set layer [$tech findLayer $name]
  set width [expr {$factor * [$layer getWidth]}]
  [$rule getLayerRule $layer] setWidth $width
  puts "detail_route_prepare: clock_trunk width on $name set to $width nm"
}

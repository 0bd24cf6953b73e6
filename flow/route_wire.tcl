# Routed wire ECO: new routes for the wires that break the kit's rules where
# the detailed router does not see them

# Release 1.2's rebuild failed sign-off on two kinds of wire that the
# router's own check passes (the release 1.2 run record has the sites):
# - spacing: the clock trunk's non-default rule doubles the minimum spacing,
#   64 nm on M6 and M7, and the router holds the trunk's neighbours to
#   that; but the trunk wire there is 96 nm wide, and the kit's spacing
#   table asks 72 nm beside any wire wider than 33 nm. Here the rule's
#   spacing on each layer where it sets a width is raised to the table's
#   value for that width, and each neighbour that stands closer is routed
#   again. The detailed route stage now raises the spacing itself, so this
#   finds such a site only where the router still left one. The raised rule
#   alone did not move the neighbours in a route of a few nets (three of
#   four came back at 64 nm in the first form of this step), so each is
#   also kept out of the tracks beside the trunk wire while it is routed.
# - via: a router V1 cut placed on a clock gate's CLK pin, at a corner
#   18 to 26 nm from a V1 cut drawn inside the pin, where the kit's V1
#   corner rules ask 23 to 30 nm. The router does not count the cell's own
#   cuts. The net is routed again with a V1 blockage over the cut that it
#   used, so that it reaches the pin elsewhere.
# The blockages are removed before the database is written.
# flow/wire_sites.py lists both kinds on the whole block. Each net that it
# lists loses its wires and is routed again by the detailed router along
# its global route, every other wire kept (the router may still move a
# neighbour's wire where it must). The stage fails if the router reports a
# violation or if the list, made again on the result, is not empty.
# Reads 5_5_swap.odb and the routed clock ECO's SPEF (the swaps keep every
# wire); writes 5_route.odb, its SPEF 5_6_wire.spef and the report
# 5_6_wire.txt.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_procs.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_swap.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(RESULTS_DIR)/5_4_clock.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_clock.spef
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
report_corner_slack $reports/5_6_wire_slack_before.txt

# The trunk rule's spacing on each layer, raised to the kit's spacing for
# the rule's width there
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} { error "route_wire: no clock_trunk rule" }
set raised {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL" || [$layer_rule getWidth] == 0} continue
  set need [$layer getSpacing [$layer_rule getWidth] 0]
  if {$need > [$layer_rule getSpacing]} {
    lappend raised "[$layer getName] [$layer_rule getSpacing] to $need nm"
    $layer_rule setSpacing $need
  }
}
puts "route_wire: clock_trunk spacing raised on [llength $raised] layers: [join $raised {, }]"

proc find_sites {odb out} {
  exec $::env(OPENROAD_EXE) -python -no_init -no_splash $::flow_dir/wire_sites.py --odb $odb --out $out \
    --v1-corner-nm $::env(WIRE_ECO_V1_CORNER_NM) >@ stdout 2>@ stderr
  set sites {}
  foreach line [split [read_report $out] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 9} { error "route_wire: unparsed line in $out: $line" }
    lappend sites $fields
  }
  return $sites
}

# Sites and blockages
# The router reads blockages once a session: a second detailed_route in the
# same session routed a net across one made after the first. So every
# blockage is made before the one route, and a spacing site's net is kept
# out of the track on the trunk wire's other side too (in the first form of
# this step, one net moved there).
set scratch $::env(RESULTS_DIR)/5_6_wire_scratch.odb
write_db $scratch
set sites [find_sites $scratch $reports/5_6_wire_sites.tsv]
file delete $scratch
set found [llength [lsearch -all -not -index 0 $sites mirror]]
puts "route_wire: $found sites"
set blockages {}
set rerouted {}
foreach site $sites {
  lassign $site kind name layer x0 y0 x1 y1 other distance
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_wire: no net $name" }
  dict set rerouted $name $net
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route_wire: [dict size $rerouted] nets to route again: [dict keys $rerouted]"

# Detailed route of those nets
# A pin of an untouched net can lose its access point (DRT-1231). That
# net's wires go too, and the router runs again.
set drc_report $reports/5_6_wire_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
set violations 0
if {[dict size $rerouted] > 0} {
  file delete $drc_report
  foreach try {1 2 3} {
    if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} error]} break
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$try == 3 || [llength $blocked] == 0} { error "route_wire: detailed route failed: $error" }
    foreach {line name} $blocked {
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
      puts "route_wire: $name has no access point, [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict set rerouted [$net getName] $net
    }
  }
  if {![file exists $drc_report]} { error "route_wire: no $drc_report" }
  set violations [regexp -all {violation type:} [read_report $drc_report]]
  if {$violations > 0} { error "route_wire: $violations routing violations, see $drc_report" }
}
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
if {![design_is_routed]} { error "route_wire: nets are left unrouted" }
write_db $::env(RESULTS_DIR)/5_route.odb

# No site may be left.
exec $::env(OPENROAD_EXE) -python -no_init -no_splash $::flow_dir/wire_sites.py \
  --odb $::env(RESULTS_DIR)/5_route.odb --out $reports/5_6_wire_sites_after.tsv \
  --v1-corner-nm $::env(WIRE_ECO_V1_CORNER_NM) --expect-none >@ stdout 2>@ stderr

# Timing after
read_extracted $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_6_wire.spef route_wire
report_corner_slack $reports/5_6_wire_slack_after.txt

set report [open $reports/5_6_wire.txt w]
puts $report "Routed wire ECO (flow/route_wire.tcl)"
puts $report "clock_trunk spacing raised: [join $raised {, }]"
puts $report "sites found on the input: $found"
foreach site $sites { puts $report "  [join $site { }]" }
puts $report "blockages while routing: [llength $blockages]"
puts $report "nets routed again: [dict size $rerouted] [lsort [dict keys $rerouted]]"
puts $report "router violations after the last route: $violations"
puts $report "sites left: 0"
puts $report "slack before (SPEF of the routed clock ECO):"
puts $report [string trimright [read_report $reports/5_6_wire_slack_before.txt]]
puts $report "slack after (extracted here):"
puts $report [string trimright [read_report $reports/5_6_wire_slack_after.txt]]
close $report
puts [read_report $reports/5_6_wire.txt]

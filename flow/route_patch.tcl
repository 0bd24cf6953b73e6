# Routed wire ECO, second pass: the trunk's neighbours that the first pass
# left or made, counting via pads and the router's patches

# The first pass (flow/route_wire.tcl) routed its listed nets again, and
# the router moved a neighbour, u_plane_array.u_ram_p8_h1.macro_data[34],
# so that a 2 nm patch on one of its via pads stood 71 nm from the end of a
# trunk wire (72 nm asked). Its list reads wire segments only, so it passed.
# This pass lists every metal beside the trunk, patches included
# (flow/patch_sites.py, which reads them from a DEF of the session), blocks
# each site and the track on the trunk wire's other side, and routes the
# listed nets again in one route, since the router reads blockages once a
# session. It fails if the router reports a violation or if either list,
# made again on the result, is not empty.
# Reads 5_6_wire.odb and its SPEF 5_6_wire.spef; writes 5_route.odb, its
# SPEF 5_7_patch.spef and the report 5_7_patch.txt.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_procs.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_6_wire.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(RESULTS_DIR)/5_6_wire.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_6_wire.spef
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
report_corner_slack $reports/5_7_patch_slack_before.txt

proc list_sites {odb def out args} {
  exec $::env(OPENROAD_EXE) -python -no_init -no_splash $::flow_dir/patch_sites.py --odb $odb --def $def \
    --out $out {*}$args >@ stdout 2>@ stderr
  set sites {}
  foreach line [split [read_report $out] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 9} { error "route_patch: unparsed line in $out: $line" }
    lappend sites $fields
  }
  return $sites
}

# Sites and blockages
set def $::env(RESULTS_DIR)/5_7_patch_scratch.def
write_def $def
set sites [list_sites $::env(RESULTS_DIR)/5_6_wire.odb $def $reports/5_7_patch_sites.tsv]
file delete $def
set found [llength [lsearch -all -not -index 0 $sites mirror]]
puts "route_patch: $found sites"
set blockages {}
set rerouted {}
foreach site $sites {
  lassign $site kind name layer x0 y0 x1 y1 other distance
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "route_patch: no net $name" }
  dict set rerouted $name $net
  lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route_patch: [dict size $rerouted] nets to route again: [dict keys $rerouted]"

# Detailed route of those nets
# A pin of an untouched net can lose its access point (DRT-1231). That
# net's wires go too, and the router runs again.
set drc_report $reports/5_7_patch_drc.rpt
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
    if {$try == 3 || [llength $blocked] == 0} { error "route_patch: detailed route failed: $error" }
    foreach {line name} $blocked {
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
      puts "route_patch: $name has no access point, [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict set rerouted [$net getName] $net
    }
  }
  if {![file exists $drc_report]} { error "route_patch: no $drc_report" }
  set violations [regexp -all {violation type:} [read_report $drc_report]]
  if {$violations > 0} { error "route_patch: $violations routing violations, see $drc_report" }
}
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
if {![design_is_routed]} { error "route_patch: nets are left unrouted" }
write_db $::env(RESULTS_DIR)/5_route.odb

# No site of either kind may be left.
write_def $def
list_sites $::env(RESULTS_DIR)/5_route.odb $def $reports/5_7_patch_sites_after.tsv --expect-none
file delete $def
exec $::env(OPENROAD_EXE) -python -no_init -no_splash $::flow_dir/wire_sites.py \
  --odb $::env(RESULTS_DIR)/5_route.odb --out $reports/5_7_wire_sites_after.tsv \
  --v1-corner-nm $::env(WIRE_ECO_V1_CORNER_NM) --expect-none >@ stdout 2>@ stderr

# Timing after
read_extracted $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_7_patch.spef route_patch
report_corner_slack $reports/5_7_patch_slack_after.txt

set report [open $reports/5_7_patch.txt w]
puts $report "Routed wire ECO, second pass (flow/route_patch.tcl)"
puts $report "sites found on the input: $found"
foreach site $sites { puts $report "  [join $site { }]" }
puts $report "blockages while routing: [llength $blockages]"
puts $report "nets routed again: [dict size $rerouted] [lsort [dict keys $rerouted]]"
puts $report "router violations after the route: $violations"
puts $report "sites left: 0"
puts $report "slack before (SPEF of the first pass):"
puts $report [string trimright [read_report $reports/5_7_patch_slack_before.txt]]
puts $report "slack after (extracted here):"
puts $report [string trimright [read_report $reports/5_7_patch_slack_after.txt]]
close $report
puts [read_report $reports/5_7_patch.txt]

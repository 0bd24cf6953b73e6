# Second ECO round on the routed database: new routes for the changed nets only

# flow/route_eco.tcl repairs on the routed block's parasitics and then
# routes the whole block again, which moves every wire: in the third pass,
# one scan input that met hold by 10 ps before that route missed by 9.4 ps
# after it (its capture flop's trunk tap came 13 ps later and its data net
# changed), and 99 pins came out over the slew limit. This round reads the
# 5_4_eco.odb that the whole route wrote, with its extracted parasitics,
# and mends what is left:
# - slew, capacitance and fanout repair, then hold repair at both corners,
#   and a delay cell of its own on each endpoint that repair leaves;
# - legal placement of the new and changed cells with every other cell
#   locked;
# - new global and detailed routes for the changed nets alone, every other
#   wire kept.
# Setup is left to the threshold swaps of flow/route_swap.tcl, which keep
# every wire; a setup repair here would resize cells and route their nets
# again. The global router listens from the start (started after repair, it
# knows none of the nets that repair makes), and nothing in the database
# changes between the parasitics estimate and the repair (EST-0104).
# Reads 5_4_eco.odb and 5_4_eco.spef; writes 5_4_mend.odb, its SPEF and the
# report 5_4_mend.txt.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_procs.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source $::env(LAYER_PARASITICS_FILE)

remove_fillers
set cells_before [cell_state $block]
set pins_before [net_pins $block]
keep_open_cells $block route_mend
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics: the round's SPEF, written from the same database before its
# fillers were counted out (fillers carry no nets). Nets that repair makes
# are estimated from placement.
estimate_parasitics -placement
if {[read_parasitics_file $::env(RESULTS_DIR)/5_4_eco.spef route_mend] > 0} {
  error "route_mend: 5_4_eco.odb has signal nets without wires"
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

report_corner_slack $reports/5_4_mend_slack_before.txt
report_hold_cells $reports/5_4_mend_hold_cells_before.txt
set limits_before [limit_violations]
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_4_mend_hold_before.txt
report_check_types -max_slew -violators > $reports/5_4_mend_slew_before.txt

source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# Slew, capacitance and hold
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design_helper
repair_timing_helper -hold
set mended [mend_hold $block hold_mend route_mend]

legalize_changed $block $cells_before
find_changes $block $cells_before $pins_before
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route_mend: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_4_mend_congestion.rpt

# Detailed route of the changed nets
# A pin of an untouched net can lose its access point (DRT-1231). That
# net's wires go too, and the router runs again.
set drc_report $reports/5_4_mend_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
file delete $drc_report
foreach attempt {1 2 3} {
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} error]} break
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || [llength $blocked] == 0} { error "route_mend: detailed route failed: $error" }
  foreach {line name} $blocked {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    puts "route_mend: $name has no access point, [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
if {![file exists $drc_report]} { error "route_mend: no $drc_report" }
set violations [regexp -all {violation type:} [read_report $drc_report]]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_mend.odb

# Timing after
read_extracted $::env(RESULTS_DIR)/5_4_mend.odb $::env(RESULTS_DIR)/5_4_mend.spef route_mend
report_corner_slack $reports/5_4_mend_slack_after.txt
report_hold_cells $reports/5_4_mend_hold_cells.txt
set limits_after [limit_violations]
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_4_mend_hold_after.txt
report_check_types -max_slew -violators > $reports/5_4_mend_slew_after.txt

write_round_report $reports/5_4_mend.txt $reports/5_4_mend_slack_before.txt $reports/5_4_mend_slack_after.txt \
  $reports/5_4_mend_hold_cells_before.txt $reports/5_4_mend_hold_cells.txt $limits_before $limits_after $changes \
  [dict create hold_mending_cells $mended nets_changed [llength $touched] drc_violations $violations]

if {$violations > 0} { error "route_mend: $violations routing violations, see $drc_report" }
if {![design_is_routed]} { error "route_mend: nets are left unrouted" }

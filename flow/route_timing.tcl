# Routed timing ECO: the last setup and slew misses on the extracted
# parasitics, after the wire ECO

# In release 1.3's rebuild the threshold swaps left two setup endpoints at
# SS under zero (-9.5 ps, behind a long wire in the fanout tree of a valley
# stage's valid flop) and one pin over the slew limit by 0.5 ps: an input
# port's buffer that placement left 138 um from its pin, so the port's own
# wire sets the slew. Here each input buffer whose input is over the limit
# is moved next to its pin, slew and setup are repaired on the extracted
# parasitics with the mending round's moves, hold is repaired after them,
# and the changed nets alone are routed again. The stage fails if the
# router reports a violation or if either wire ECO list finds a site on the
# result.
# Reads 5_route.odb (kept as 5_7_patch.odb) and 5_7_patch.spef; writes
# 5_route.odb, its SPEF 5_8_timing.spef and the report 5_8_timing.txt.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_procs.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_7_patch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
source $::env(LAYER_PARASITICS_FILE)

remove_fillers
set cells_before [cell_state $block]
set pins_before [net_pins $block]
keep_open_cells $block route_timing
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
if {[read_parasitics_file $::env(RESULTS_DIR)/5_7_patch.spef route_timing] > 0} {
  error "route_timing: 5_7_patch.odb has signal nets without wires"
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

report_corner_slack $reports/5_8_timing_slack_before.txt
report_hold_cells $reports/5_8_timing_hold_cells_before.txt
set limits_before [limit_violations]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_8_timing_setup_before.txt
report_check_types -max_slew -violators > $reports/5_8_timing_slew_before.txt

source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# Input buffers over the slew limit
set core [$block getCoreArea]
set moved_inputs {}
foreach line [split [read_report $reports/5_8_timing_slew_before.txt] \n] {
  if {![regexp {^(\S+)/A\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} continue
  set pin [[lindex [$net getBTerms] 0] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set moved_net [$iterm getNet]
    if {$moved_net eq "NULL" || [$moved_net isSpecial]} continue
    if {[$moved_net getWire] ne "NULL"} { odb::dbWire_destroy [$moved_net getWire] }
    set sta_net [get_nets -quiet [$moved_net getName]]
    if {[llength $sta_net] != 1} { error "route_timing: no net [$moved_net getName] in the timer" }
    est::estimate_parasitic_net $sta_net
  }
  lappend moved_inputs $name
}
puts "route_timing: [llength $moved_inputs] input buffers moved to their pins: $moved_inputs"

# Slew, setup and hold
# The setup repair leaves out the moves that stopped the mending round's
# first form under the incremental global router.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design_helper
repair_timing_helper -setup -setup_margin $::env(TIMING_ECO_SETUP_MARGIN_PS) \
  -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_last_gasp
repair_timing_helper -hold

legalize_changed $block $cells_before
find_changes $block $cells_before $pins_before
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route_timing: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_8_timing_congestion.rpt

# Detailed route of the changed nets
# A pin of an untouched net can lose its access point (DRT-1231). That
# net's wires go too, and the router runs again.
set drc_report $reports/5_8_timing_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
file delete $drc_report
foreach attempt {1 2 3} {
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} error]} break
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || [llength $blocked] == 0} { error "route_timing: detailed route failed: $error" }
  foreach {line name} $blocked {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    puts "route_timing: $name has no access point, [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
if {![file exists $drc_report]} { error "route_timing: no $drc_report" }
set violations [regexp -all {violation type:} [read_report $drc_report]]
if {$violations > 0} { error "route_timing: $violations routing violations, see $drc_report" }
if {![design_is_routed]} { error "route_timing: nets are left unrouted" }

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

# No wire ECO site may be left
set def $::env(RESULTS_DIR)/5_8_timing_scratch.def
write_def $def
exec $::env(OPENROAD_EXE) -python -no_init -no_splash $flow_dir/patch_sites.py --odb $::env(RESULTS_DIR)/5_route.odb \
  --def $def --out $reports/5_8_timing_patch_sites.tsv --expect-none >@ stdout 2>@ stderr
file delete $def
exec $::env(OPENROAD_EXE) -python -no_init -no_splash $flow_dir/wire_sites.py \
  --odb $::env(RESULTS_DIR)/5_route.odb --out $reports/5_8_timing_wire_sites.tsv \
  --v1-corner-nm $::env(WIRE_ECO_V1_CORNER_NM) --expect-none >@ stdout 2>@ stderr

# Timing after
read_extracted $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_8_timing.spef route_timing
report_corner_slack $reports/5_8_timing_slack_after.txt
report_hold_cells $reports/5_8_timing_hold_cells.txt
set limits_after [limit_violations]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_8_timing_setup_after.txt
report_check_types -max_slew -violators > $reports/5_8_timing_slew_after.txt

write_round_report $reports/5_8_timing.txt $reports/5_8_timing_slack_before.txt $reports/5_8_timing_slack_after.txt \
  $reports/5_8_timing_hold_cells_before.txt $reports/5_8_timing_hold_cells.txt $limits_before $limits_after \
  $changes [dict create input_buffers_moved [llength $moved_inputs] nets_changed [llength $touched] \
  drc_violations $violations]

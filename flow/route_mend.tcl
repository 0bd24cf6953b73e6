# Second ECO round on the routed database: new routes for the changed nets only

# flow/route_eco.tcl repairs on the routed block's parasitics and then
# routes the whole block again, which moves every wire: in the third pass,
# one scan input that met hold by 10 ps before that route missed by 9.4 ps
# after it (its capture flop's trunk tap came 13 ps later and its data net
# changed), and 99 pins came out over the slew limit. This round reads the
# 5_4_eco.odb that the whole route wrote, with its extracted parasitics,
# and mends what is left:
# - slew, capacitance and fanout repair, buffers along each net that is
#   over the slew limit on the extracted parasitics and that repair left
#   alone, setup repair at SS, then hold repair at both corners, and a delay
#   cell of its own on each endpoint that repair leaves;
# - legal placement of the new and changed cells with every other cell
#   locked;
# - new global and detailed routes for the changed nets alone, every other
#   wire kept.
# The round's setup repair reads the extracted parasitics, which the whole
# route's repair did not have: in release 1.3's rebuild that repair met
# setup on its estimates and the route came out at -150 ps, on a lane's
# classifier flop (SDFHx1 into 26 fF) and a 86 um wire to the formatter's
# output register, more than the threshold swaps of flow/route_swap.tcl can
# take back. The swaps still give the last margin. The global router listens from the start (started after repair, it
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

# Nets over the slew limit on the extracted parasitics
# repair_design judges a net on its placement estimate, which for a long
# net from a read-capture flop in a pin channel reads well under what the
# extracted wire gives: in the first form of this round, 20 pins stayed
# over the limit (up to 455 ps against 320 ps) on nets that it left alone.
# Each net with a pin over the limit here is noted by name, from the timer's
# own list of violators, before any repair.
set slew_nets {}
set slew_list $reports/5_4_mend_slew_before.txt
foreach line [split [read_report $slew_list] \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - name]} continue
  set split [string last / $name]
  if {$split < 0} continue
  set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "route_mend: no instance $inst_name in the slew list" }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route_mend: no net on $name" }
  dict set slew_nets [[$iterm getNet] getName] 1
}
puts "route_mend: [dict size $slew_nets] nets over the slew limit on extracted parasitics"

source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# Slew, capacitance, setup and hold
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design_helper

# Each noted net that repair_design left as it was gets buffers along its
# way to its far loads (those beyond SLEW_MEND_REACH_UM of the driver): one
# buffer for each SLEW_MEND_SPAN_UM of the distance from the driver to their
# centroid, evenly spaced, the farthest driving the far loads.
set pins_repaired [net_pins $block]
set slew_buffers 0
set slew_left {}
set dbu [$block getDbUnitsPerMicron]
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
foreach name [dict keys $slew_nets] {
  if {![dict exists $pins_repaired $name] || [dict get $pins_repaired $name] ne [dict get $pins_before $name]} continue
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] != 1} { lappend slew_left $name; continue }
  set driver {}
  set loads {}
  foreach pin [get_pins -of_objects $sta_net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {[get_property $pin direction] eq "output"} { set driver $iterm } else { lappend loads [list $pin $iterm] }
  }
  if {$driver eq {}} { lappend slew_left $name; continue }
  lassign [pin_center $driver] dx dy
  set far {}
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign $load pin iterm
    lassign [pin_center $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) <= $::env(SLEW_MEND_REACH_UM) * $dbu} continue
    lappend far $pin
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {[llength $far] == 0} { lappend slew_left $name; continue }
  set fx [expr {$sx / [llength $far]}]
  set fy [expr {$sy / [llength $far]}]
  set span [expr {(abs($fx - $dx) + abs($fy - $dy)) / $dbu}]
  set count [expr {max(1, int(ceil($span / $::env(SLEW_MEND_SPAN_UM))) - 1)}]
  set targets $far
  for {set k $count} {$k >= 1} {incr k -1} {
    set f [expr {double($k) / ($count + 1)}]
    set x [expr {($dx + $f * ($fx - $dx)) / $dbu}]
    set y [expr {($dy + $f * ($fy - $dy)) / $dbu}]
    set before [get_pins -of_objects $sta_net]
    insert_buffer -buffer_cell $::env(SLEW_MEND_BUFFER) -net $sta_net -load_pins $targets \
      -location [list $x $y] -buffer_name slew_mend_$slew_buffers -net_name slew_mend_${slew_buffers}_net
    incr slew_buffers
    # The new buffer's input is the one pin on the net that was not there.
    set targets {}
    foreach pin [get_pins -of_objects $sta_net] {
      if {[lsearch -exact $before $pin] < 0} { lappend targets $pin }
    }
    if {[llength $targets] != 1} { error "route_mend: no single new buffer input on $name" }
  }
  puts "route_mend: $name, [llength $far] far loads [format %.0f $span] um away, $count buffers"
}
puts "route_mend: $slew_buffers buffers on [dict size $slew_nets] noted nets; not buffered here: [llength $slew_left] [lrange $slew_left 0 9]"

# Buffer removal, gate cloning and pin swaps are left out: under the
# incremental global router the first form of this repair stopped with
# GRT-0703 (a net's route no longer reached its pin position).
repair_timing_helper -setup -setup_margin $::env(MEND_SETUP_MARGIN_PS) \
  -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_last_gasp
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
  [dict create slew_buffers $slew_buffers slew_nets_left [llength $slew_left] hold_mending_cells $mended \
    nets_changed [llength $touched] drc_violations $violations]

if {$violations > 0} { error "route_mend: $violations routing violations, see $drc_report" }
if {![design_is_routed]} { error "route_mend: nets are left unrouted" }

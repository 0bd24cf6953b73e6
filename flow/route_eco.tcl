# ECO round on the routed database

# One round of repair on the extracted parasitics of the routed block,
# after which the block is routed again:
# - the far sinks of a reg_clk leaf net whose slew is near the limit given
#   a buffer of their own;
# - slew, capacitance and fanout repair, setup repair, then hold repair at
#   both corners, and a delay cell of its own on each endpoint that repair
#   leaves;
# - legal placement of the new and changed cells with every other cell
#   locked, and a whole new global and detailed route of the block.
# Each output port's buffer is first moved to its pin. flow/route_mend.tcl
# then reads the 5_4_eco.odb that this round writes and mends, with new
# routes for the few nets that it changes, what the whole new route left;
# flow/route_swap.tcl repairs setup last by threshold swaps that keep every
# wire.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_procs.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
source $::env(LAYER_PARASITICS_FILE)

# Nets named like an instance
# The SPEF reader takes such a net's inner nodes for pins of the instance,
# and the net loses its parasitics. Each gets the suffix that flow/net_names.tcl gives it after
# the final stage.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  if {[$block findNet [$net getName]_net] ne "NULL"} { error "route_eco: [$net getName]_net is taken" }
  $net rename [$net getName]_net
  incr renamed
}
puts "route_eco: $renamed nets renamed"

# The legalizer needs the free sites that the fillers hold. They go back
# once the new cells are placed.
remove_fillers
set cells_before [cell_state $block]
set pins_before [net_pins $block]

keep_open_cells $block route_eco
set_dont_use $::env(DONT_USE_CELLS)

# Output buffers at their pins
# The timing model that the hand-off writes gives an output's clock-to-output
# from its last cell at the port's load, without the wire from that cell to
# the pin: a buffer that placement left by its register, up to 150 um from
# the pin, made the model up to 18.8 ps early at FF. Each output's buffer
# that stands further than OUTPUT_BUFFER_REACH_UM from its pin is moved to
# the core's edge next to the pin, and the legalizer puts it on the nearest
# free site there; the wire then lies ahead of the buffer, inside the model.
# The moves are made before extraction and the estimate, and the wires of
# the moved buffers' nets are dropped, so that those nets are estimated from
# placement until the block is routed again.
set reach [expr {$::env(OUTPUT_BUFFER_REACH_UM) * $dbu}]
set core [$block getCoreArea]
set moved_outputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] || ![[$inst getMaster] isCore]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($px - $cx) + abs($py - $cy) <= $reach} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach moved_iterm [$inst getITerms] {
    set moved_net [$moved_iterm getNet]
    if {$moved_net ne "NULL" && [$moved_net getWire] ne "NULL"} { odb::dbWire_destroy [$moved_net getWire] }
  }
  incr moved_outputs
}
puts "route_eco: $moved_outputs output buffers moved to their pins"

write_db $::env(RESULTS_DIR)/5_4_eco_input.odb

# Extracted parasitics (flow/eco_procs.tcl)
# Parasitics are first estimated from placement, so that a net that repair
# changes is estimated again from placement, not from the global router,
# which has no segments for the routed nets (GRT-0703). A change made to the
# database between the estimate and a repair command stops the repair
# (EST-0104).
estimate_parasitics -placement
read_extracted $::env(RESULTS_DIR)/5_4_eco_input.odb $::env(RESULTS_DIR)/5_4_eco_input.spef route_eco

# Port budgets count from the register nearest the mean clock arrival, so
# the constraints are read after the parasitics, as at sign-off.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

report_corner_slack $reports/5_4_eco_slack_before.txt
report_hold_cells $reports/5_4_eco_hold_cells_before.txt
set limits_before [limit_violations]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_4_eco_setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_4_eco_hold_before.txt


# reg_clk leaf nets
# The builder's leaf nets for the register port's flops spread up to 65 um
# from their buffer, and the far flops see up to 69 ps of slew at TT
# against 60 ps: the wire, not the buffer, sets it. On each leaf net whose
# sinks see more than REG_CLK_SLEW_PS at SS, the sinks further than
# REG_CLK_REACH_UM from the buffer get a buffer of the same kind of their
# own, at their centroid.
set reg_clk_split 0
set leaf_nets {}
foreach pin [get_pins -hierarchical u_register_port.*/CLK] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $::env(REG_CLK_SLEW_PS)} continue
  dict set leaf_nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
}
foreach name [dict keys $leaf_nets] {
  set net [$block findNet $name]
  set driver {}
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq {}} { error "route_eco: reg_clk net $name has no driver" }
  lassign [[$driver getInst] getLocation] dx dy
  set sx 0.0
  set sy 0.0
  # The sinks are taken as the timer's pin objects: a name read from the
  # database keeps its escaped brackets and matches no pin (in the third
  # pass only the one sink without brackets moved).
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) <= $::env(REG_CLK_REACH_UM) * $dbu} continue
    lappend far $pin
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {[llength $far] == 0} continue
  set x [expr {$sx / [llength $far] / $dbu}]
  set y [expr {$sy / [llength $far] / $dbu}]
  set master [[[$driver getInst] getMaster] getName]
  puts "route_eco: reg_clk net $name: [llength $far] far sinks get a $master at ([format %.1f $x], [format %.1f $y])"
  insert_buffer -buffer_cell $master -net [get_nets $name] -load_pins $far \
    -location [list $x $y] -buffer_name reg_clk_split_$reg_clk_split -net_name reg_clk_split_${reg_clk_split}_net
  # insert_buffer appends a number to both names, so the new net is found
  # from a sink; every far sink must be on it.
  set split_net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
  if {$split_net eq $net || [llength [$split_net getITerms]] != [llength $far] + 1} {
    error "route_eco: the split of $name drives [expr {[llength [$split_net getITerms]] - 1}] sinks, not [llength $far]"
  }
  incr reg_clk_split
}

# Slew, capacitance, setup and hold
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

set mended [mend_hold $block hold_eco route_eco]

# Legal placement of new and changed cells, every other cell locked
legalize_changed $block $cells_before
find_changes $block $cells_before $pins_before
puts "route_eco: [llength $touched] nets changed"

# Global and detailed route of the whole block
# Routing only the changed nets failed twice: the detailed router stalled at
# 1,545 markers against the wires that it kept, and the global router's
# incremental mode, started after repair, knew none of the nets that repair
# had made, so 100 of them got no global route. Every signal and clock net
# therefore loses its wires, and the block is routed again from the start
# with the settings of the global and detailed route stages.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "route_eco: wires of $destroyed nets dropped"
source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M5-M7
pin_access
global_route -congestion_report_file $reports/5_4_eco_congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
set drc_report $reports/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
file delete $drc_report
detailed_route {*}$route_args
if {![file exists $drc_report]} { error "route_eco: no $drc_report" }
set violations [regexp -all {violation type:} [read_report $drc_report]]

# Fillers back
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Timing after
read_extracted $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco.spef route_eco
report_corner_slack $reports/5_4_eco_slack_round.txt
report_hold_cells $reports/5_4_eco_hold_cells.txt
set limits_after [limit_violations]

write_round_report $reports/5_4_eco.txt $reports/5_4_eco_slack_before.txt $reports/5_4_eco_slack_round.txt \
  $reports/5_4_eco_hold_cells_before.txt $reports/5_4_eco_hold_cells.txt $limits_before $limits_after $changes \
  [dict create output_buffers_moved $moved_outputs reg_clk_leaf_nets_split $reg_clk_split \
    hold_mending_cells $mended nets_changed [llength $touched] drc_violations $violations]

if {$violations > 0} { error "route_eco: $violations routing violations, see $drc_report" }
if {![design_is_routed]} { error "route_eco: nets are left unrouted" }

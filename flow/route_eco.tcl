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
# flow/route_swap.tcl then reads the 5_4_eco.odb that this round writes and
# repairs setup once more on its extracted parasitics, by threshold swaps
# that keep every wire.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/clock_report.tcl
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

# Master, origin and orientation of each cell
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Pins of each signal net
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The legalizer needs the free sites that the fillers hold. They go back
# once the new cells are placed.
remove_fillers
set cells_before [cell_state $block]
set pins_before [net_pins $block]

# Cells with an open output keep their master: swapping one crashes the
# router's callback.
set open_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isOutputSignal]} {
      lappend open_cells [$inst getName]
      break
    }
  }
}
if {[llength $open_cells]} { set_dont_touch [get_cells $open_cells] }
puts "route_eco: [llength $open_cells] cells with an open output kept"
set_dont_use $::env(DONT_USE_CELLS)


write_db $::env(RESULTS_DIR)/5_4_eco_input.odb

# Extracted parasitics
# Extraction rewrites the wires of the database that it runs on, so it runs
# in a session of its own on the same database and only its SPEF is read
# here. The kit has one set of extraction rules; both corners read it.
# Parasitics are first estimated from placement, so that a net that repair
# changes is estimated again from placement, not from the global router,
# which has no segments for the routed nets (GRT-0703). A change made to the
# database between the estimate and a repair command stops the repair
# (EST-0104).
# The extractor writes no parasitics for a net without wires, and the SPEF
# reader leaves such a net with no wire at all, so each is estimated again
# from placement once the SPEF is read.
proc read_extracted {odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::flow_dir/eco_extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set bare 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    est::estimate_parasitic_net [get_nets [$net getName]]
    incr bare
  }
  puts "route_eco: $bare nets without wires estimated from placement"
}
estimate_parasitics -placement
read_extracted $::env(RESULTS_DIR)/5_4_eco_input.odb $::env(RESULTS_DIR)/5_4_eco_input.spef

# Port budgets count from the register nearest the mean clock arrival, so
# the constraints are read after the parasitics, as at sign-off.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

proc limit_violations {} {
  return [list slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}
proc read_report {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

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
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) <= $::env(REG_CLK_REACH_UM) * $dbu} continue
    lappend far [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {[llength $far] == 0} continue
  set x [expr {$sx / [llength $far] / $dbu}]
  set y [expr {$sy / [llength $far] / $dbu}]
  set master [[[$driver getInst] getMaster] getName]
  puts "route_eco: reg_clk net $name: [llength $far] far sinks get a $master at ([format %.1f $x], [format %.1f $y])"
  insert_buffer -buffer_cell $master -net [get_nets $name] -load_pins [get_pins $far] \
    -location [list $x $y] -buffer_name reg_clk_split_$reg_clk_split -net_name reg_clk_split_${reg_clk_split}_net
  incr reg_clk_split
}

# Slew, capacitance, setup and hold
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Hold endpoints that repair left
# repair_timing can leave an endpoint whose driver also feeds other loads
# (RSZ-0064). Each gets an HB4 delay cell of its own at its pin, one a
# round, until hold is met at both corners. insert_buffer needs both names.
set mended 0
foreach round {1 2 3 4 5 6} {
  set pins {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
        -group_path_count 200 -endpoint_path_count 1] {
      lappend pins [get_property $path endpoint]
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0} break
  foreach pin $pins {
    puts "route_eco: round $round, a delay cell on [get_full_name $pin]"
    set location {}
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      set box [$iterm getBBox]
      set location [list -location [list \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
    }
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets -of_objects $pin] \
      -load_pins $pin {*}$location -buffer_name hold_eco_$mended -net_name hold_eco_${mended}_net
    incr mended
  }
}

# Legal placement of new and changed cells
# Every other cell is locked while the legalizer runs, so that only the
# changed cells move.
set cells_repaired [cell_state $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [dict get $cells_repaired $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# Changed cells and nets, counted for the report
proc footprint {master} { regsub {_ASAP7_75t_[A-Z]+$} $master "" }
set changes [dict create cells_added 0 cells_removed 0 cells_resized 0 vt_swaps 0 cells_moved 0]
set changed {}
dict for {name state} [cell_state $block] {
  if {![dict exists $cells_before $name]} {
    dict incr changes cells_added
    dict set changed $name 1
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  lassign $state new_master new_x new_y new_orient
  set moved [expr {$x != $new_x || $y != $new_y || $orient ne $new_orient}]
  set resized [expr {[footprint $master] ne [footprint $new_master]}]
  if {$moved} { dict incr changes cells_moved }
  if {$resized} { dict incr changes cells_resized }
  if {!$resized && $master ne $new_master} { dict incr changes vt_swaps }
  if {$moved || $resized} { dict set changed $name 1 }
}
dict set changes cells_removed [expr {[dict size $cells_before] + [dict get $changes cells_added] \
  - [dict size [cell_state $block]]}]

set touched {}
dict for {name pins} [net_pins $block] {
  set net [$block findNet $name]
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} { set dirty 1 }
  }
  if {!$dirty} continue
  lappend touched $net
}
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
read_extracted $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco.spef
report_corner_slack $reports/5_4_eco_slack_round.txt
report_hold_cells $reports/5_4_eco_hold_cells.txt
set limits_after [limit_violations]

set report [open $reports/5_4_eco.txt w]
puts $report "item before after"
foreach before [split [string trim [read_report $reports/5_4_eco_slack_before.txt]] \n] \
    after [split [string trim [read_report $reports/5_4_eco_slack_round.txt]] \n] {
  lassign $before corner check - wns - tns
  puts $report "${corner}_${check}_wns_ps $wns [lindex $after 3]"
  puts $report "${corner}_${check}_tns_ps $tns [lindex $after 5]"
}
dict for {key count} $limits_before {
  puts $report "max_${key}_violations $count [dict get $limits_after $key]"
}
regexp {hold_area_pct (\S+)} [read_report $reports/5_4_eco_hold_cells_before.txt] - share_before
regexp {hold_area_pct (\S+)} [read_report $reports/5_4_eco_hold_cells.txt] - share_after
puts $report "hold_area_pct $share_before $share_after"
dict for {key count} $changes { puts $report "$key - $count" }
puts $report "reg_clk_leaf_nets_split - $reg_clk_split"
puts $report "hold_mending_cells - $mended"
puts $report "nets_changed - [llength $touched]"
puts $report "drc_violations - $violations"
close $report
puts [read_report $reports/5_4_eco.txt]

if {$violations > 0} { error "route_eco: $violations routing violations, see $drc_report" }
if {![design_is_routed]} { error "route_eco: nets are left unrouted" }

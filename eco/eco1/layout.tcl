# ECO 1 on the routed release database: rel = 1 for a cell with more than
# one flip

# Each formatter lane gets one OR gate between the net that carries its
# rel[0] (u_formatter.word[3 lane + 1], which feeds the four buffer slots and
# the output register's input multiplexer) and that net's loads, with the lane's
# several1 register as the second input. Every start cell stays where it
# is: the new cells go to free sites near their loads with every other cell
# locked, setup repair may only swap thresholds and add buffers, and only
# the nets whose pins changed are routed again.
# Reads ECO_BASE_ODB; writes 5_route.odb of this flow variant, its SPEF
# eco1.spef, the record eco1.txt and the list of changes eco1_changes.txt.

set flow_dir [file normalize $::env(ECO_FLOW_DIR)]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_procs.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
source $::env(LAYER_PARASITICS_FILE)
set start_time [clock seconds]

# Start timing on the extracted release database
estimate_parasitics -placement
if {[read_extracted $::env(ECO_BASE_ODB) $results/eco1_base.spef eco1] > 0} {
  error "eco1: the release database has signal nets without wires"
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
report_corner_slack $reports/eco1_slack_before.txt
report_hold_cells $reports/eco1_hold_cells_before.txt
set limits_before [limit_violations]

remove_fillers
set cells_before [cell_state $block]
set pins_before [net_pins $block]
keep_open_cells $block eco1
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# Netlist change
# The lane's several1 register has only QN. Where synthesis already
# inverts it, that inverter's output is the flag; otherwise the gate gets
# an inverter of its own.
set or_master [[ord::get_db] findMaster $::env(ECO1_OR_CELL)]
set inv_master [[ord::get_db] findMaster $::env(ECO1_INV_CELL)]
if {$or_master eq "NULL" || $inv_master eq "NULL"} { error "eco1: no $::env(ECO1_OR_CELL) or $::env(ECO1_INV_CELL)" }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst points} {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    incr sx $x
    incr sy $y
  }
  set count [llength $points]
  $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
  $inst setPlacementStatus PLACED
}

set record [open $reports/eco1_changes.txt w]
puts $record "lane word_net word_driver flag_source gate"
set inverters 0
for {set lane 0} {$lane < 128} {incr lane} {
  set bit [expr {3 * $lane + 1}]
  set word [$block findNet "u_formatter.word\\\[$bit\\\]"]
  if {$word eq "NULL"} { error "eco1: no net u_formatter.word\[$bit\]" }
  set driver [driver_of $word]
  if {$driver eq "NULL"} { error "eco1: u_formatter.word\[$bit\] has no driver" }
  set register [$block findInst "u_formatter.g_lane\\\[$lane\\\].several1\$_DFF_P_"]
  if {$register eq "NULL"} { error "eco1: no several1 register in lane $lane" }
  set qn [[$register findITerm QN] getNet]

  # The flag
  set flag NULL
  foreach iterm [$qn getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match INVx* [$master getName]]} {
      set flag [[[$iterm getInst] findITerm Y] getNet]
      set source [[$iterm getInst] getName]
      break
    }
  }
  if {$flag eq "NULL"} {
    set inverter [odb::dbInst_create $block $inv_master eco1_flag_$lane]
    set flag [odb::dbNet_create $block eco1_flag_${lane}_net]
    [$inverter findITerm A] connect $qn
    [$inverter findITerm Y] connect $flag
    place_near $inverter [list [pin_center [$register findITerm QN]]]
    set source [$inverter getName]
    incr inverters
  }

  # The gate takes over every load of the word net
  set gate [odb::dbInst_create $block $or_master eco1_rel_$lane]
  set rel [odb::dbNet_create $block eco1_rel_${lane}_net]
  set points {}
  foreach iterm [$word getITerms] {
    if {$iterm eq $driver} continue
    lappend points [pin_center $iterm]
    $iterm disconnect
    $iterm connect $rel
  }
  [$gate findITerm A] connect $word
  [$gate findITerm B] connect $flag
  [$gate findITerm Y] connect $rel
  lappend points [pin_center $driver]
  place_near $gate $points
  puts $record "$lane [$word getName] [[$driver getInst] getName] $source [$gate getName]"
}
close $record
puts "eco1: 128 gates and $inverters inverters added"

# Repair around the change
# The new nets are estimated from placement until they are routed. A start
# cell sized up would have to move, so setup repair swaps thresholds and
# adds buffers only (with sizing allowed, 12 start cells were resized and 4
# of them moved in a trial on the release database). No start buffer is
# removed.
legalize_changed $block $cells_before
estimate_parasitics -placement
read_parasitics_file $results/eco1_base.spef eco1
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN_PS) -sequence vt_swap,buffer,split \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN_PS) -match_cell_footprint -skip_buffer_removal
set mended [mend_hold $block eco1_hold eco1]

legalize_changed $block $cells_before
find_changes $block $cells_before $pins_before
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco1: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt

# Trunk bands
# The router holds a net to the trunk rule's spacing (64 nm on M6 and M7)
# where the kit's table asks 72 nm beside a trunk wire, so in the region of
# the change the tracks beside each wide trunk wire are blocked while the
# router runs (flow/route_wire.tcl gives the history).
set die [$block getDieArea]
set region [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
foreach net $touched {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set region [list [expr {min([lindex $region 0], [$box xMin])}] [expr {min([lindex $region 1], [$box yMin])}] \
      [expr {max([lindex $region 2], [$box xMax])}] [expr {max([lindex $region 3], [$box yMax])}]]
  }
}
set margin [expr {10 * $dbu}]
set region_um [lmap value $region sign {-1 -1 1 1} { expr {($value + $sign * $margin) / double($dbu)} }]
exec $::env(OPENROAD_EXE) -python -no_init -no_splash $::env(ECO_DIR)/trunk_bands.py --odb $::env(ECO_BASE_ODB) \
  --out $reports/eco1_trunk_bands.tsv --region {*}$region_um >@ stdout 2>@ stderr
set blockages {}
foreach line [split [string trim [read_report $reports/eco1_trunk_bands.tsv]] \n] {
  if {[llength $line] != 5} { error "eco1: unparsed trunk band: $line" }
  lassign $line layer bx0 by0 bx1 by1
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]]
}
puts "eco1: [llength $blockages] trunk bands blocked in ([join $region_um {, }]) um"

# Detailed route of the changed nets
# A pin of an untouched net can lose its access point (DRT-1231). That
# net's wires go too, and the router runs again.
set drc_report $reports/eco1_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
file delete $drc_report
set rerouted [llength $touched]
foreach attempt {1 2 3} {
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} error]} break
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$attempt == 3 || [llength $blocked] == 0} { error "eco1: detailed route failed: $error" }
  foreach {line name} $blocked {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    puts "eco1: $name has no access point, [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
}
if {![file exists $drc_report]} { error "eco1: no $drc_report" }
set violations [regexp -all {violation type:} [read_report $drc_report]]
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $results/5_route.odb

# No wire beside a trunk wire or V1 cut beside a pin's own cut may be left.
exec $::env(OPENROAD_EXE) -python -no_init -no_splash $flow_dir/wire_sites.py --odb $results/5_route.odb \
  --out $reports/eco1_wire_sites.tsv --v1-corner-nm $::env(WIRE_ECO_V1_CORNER_NM) --expect-none >@ stdout 2>@ stderr

# Timing after
read_extracted $results/5_route.odb $results/eco1.spef eco1
report_corner_slack $reports/eco1_slack_after.txt
report_hold_cells $reports/eco1_hold_cells.txt
set limits_after [limit_violations]
report_checks -path_delay max -corner slow -through [get_nets eco1_rel_*] -format end -group_path_count 10 \
  > $reports/eco1_setup_through.txt

write_round_report $reports/eco1.txt $reports/eco1_slack_before.txt $reports/eco1_slack_after.txt \
  $reports/eco1_hold_cells_before.txt $reports/eco1_hold_cells.txt $limits_before $limits_after $changes \
  [dict create gates 128 inverters $inverters hold_mending_cells $mended nets_routed_again $rerouted \
    drc_violations $violations minutes [expr {([clock seconds] - $start_time) / 60}]]

if {$violations > 0} { error "eco1: $violations routing violations, see $drc_report" }
if {![design_is_routed]} { error "eco1: nets are left unrouted" }

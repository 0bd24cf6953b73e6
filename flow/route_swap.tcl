# Threshold swaps on the routed database after the ECO round

# The ECO round's new wires change the parasitics, so setup is repaired
# once more on the extracted round, by threshold swaps alone: a swap keeps
# the cell's footprint and pins, so every wire can stay as routed. The
# swaps are chosen here, with the global router listening (a swap without
# it crashes its callback), but the router's incremental mode routes the
# nets of every swapped cell again and drops their detailed wires (382
# nets were left open so in the second pass). So this session only writes
# the list of swaps, and flow/swap_apply.tcl makes them on the routed
# database in a session of its own, where the database alone is loaded. A
# swap that sizes a cell to another width is left out. Reads 5_4_mend.odb
# and its SPEF; writes 5_5_swaps.txt.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/clock_report.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input 5_4_mend
read_db $::env(RESULTS_DIR)/$input.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(RESULTS_DIR)/$input.spef
read_spef -corner fast $::env(RESULTS_DIR)/$input.spef
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

report_corner_slack $reports/5_5_swap_slack_before.txt

# Cells with an open output keep their master: swapping one crashes the
# resizer's callback.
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
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FASTROUTE_TCL)
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
repair_timing -setup -sequence vt_swap -skip_pin_swap -match_cell_footprint -setup_margin 0 \
  -repair_tns 100 -verbose

set swapped 0
set restored 0
set added 0
set list [open $::env(RESULTS_DIR)/5_5_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { incr added; continue }
  set old [dict get $masters $name]
  if {[$inst getMaster] eq $old} continue
  if {[[$inst getMaster] getWidth] != [$old getWidth]} {
    $inst swapMaster $old
    incr restored
  } else {
    puts $list [list $name [[$inst getMaster] getName]]
    incr swapped
  }
}
close $list
if {$added} { error "route_swap: $added cells added, which have no wires" }

report_corner_slack $reports/5_5_swap_slack_after.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_5_swap_setup_after.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_5_swap_hold_after.txt
set report [open $reports/5_5_swap.txt w]
puts $report "vt_swaps $swapped"
puts $report "resized_cells_left_out $restored"
close $report
puts "route_swap: $swapped threshold swaps listed, $restored resized cells left out"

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
# swap that sizes a cell to another width is left out. The swaps aim at
# SWAP_SETUP_MARGIN_PS of setup at SS rather than zero (flow/config.mk
# gives the reason). Reads 5_4_clock.odb and its SPEF (the routed clock
# ECO's); writes 5_5_swaps.txt.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/clock_report.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input 5_4_clock
read_db $::env(RESULTS_DIR)/$input.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(RESULTS_DIR)/$input.spef
read_spef -corner fast $::env(RESULTS_DIR)/$input.spef
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

report_corner_slack $reports/5_5_swap_slack_before.txt

# What the setup target costs: setup endpoints at SS within 10 ps of zero,
# the cells in SLVT, and leakage at SS, before and after the swaps. Cells
# are counted as the own SLVT check counts them, without macros and fill,
# tap and end cells.
proc swap_figures {} {
  set bins [dict create below_0 0 0_to_2 0 2_to_5 0 5_to_10 0]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 10 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set bin [expr {$slack < 0 ? "below_0" : ($slack < 2 ? "0_to_2" : ($slack < 5 ? "2_to_5" : "5_to_10"))}]
    dict incr bins $bin
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  tee -quiet -variable power [list report_power -corner slow]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power - leakage]} { error "route_swap: no total in the power report" }
  return [list $bins $cells $slvt $leakage]
}
set figures_before [swap_figures]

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
# A size change that the repair makes (a footprint match of another width)
# is undone, and the cell is kept from the next pass, which looks for
# threshold swaps elsewhere: in a lab run on the release 1.1 database two
# such changes, undone, left setup at -4.0 ps where the repair had reached
# +5.0 ps. At most three passes.
set restored 0
set added 0
foreach pass {1 2 3} {
  repair_timing -setup -sequence vt_swap -skip_pin_swap -match_cell_footprint \
    -setup_margin $::env(SWAP_SETUP_MARGIN_PS) -repair_tns 100 -verbose
  set undone {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { incr added; continue }
    set old [dict get $masters $name]
    if {[$inst getMaster] ne $old && [[$inst getMaster] getWidth] != [$old getWidth]} {
      $inst swapMaster $old
      lappend undone $name
    }
  }
  if {$added} break
  puts "route_swap: pass $pass, [llength $undone] size changes undone"
  incr restored [llength $undone]
  if {[llength $undone] == 0} break
  set_dont_touch [get_cells $undone]
}

# Drivers of nets over the slew limit
# The mending round buffers a net over the limit only where repair left its
# pins as they were. In the release 1.2 rebuild one read-capture flop
# (SDFHx1, LVT) drove 11 loads at up to 335.7 ps against 320 ps on the
# extracted parasitics after that round, on a net whose pins repair had
# changed. The driver of each net with a pin over the limit here takes the
# next faster threshold of the same footprint (RVT to LVT, LVT to SLVT),
# which keeps every wire; at most two steps.
proc slew_violators {path} {
  report_check_types -max_slew -violators > $path
  set pins {}
  foreach line [split [read_report $path] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line - name]} { lappend pins $name }
  }
  return $pins
}
proc read_report {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
set slew_swaps 0
set slew_left {}
foreach step {1 2 3} {
  set pins [slew_violators $reports/5_5_swap_slew_$step.txt]
  set slew_left $pins
  if {[llength $pins] == 0 || $step == 3} break
  set drivers {}
  foreach name $pins {
    set split [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} { error "route_swap: no instance for $name in the slew list" }
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
    }
  }
  foreach {cell inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master - stem vt]} continue
    set faster [[ord::get_db] findMaster $stem[expr {$vt eq "R" ? "L" : "SL"}]]
    if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} continue
    $inst swapMaster $faster
    puts "route_swap: slew step $step, $cell $master to [$faster getName]"
    incr slew_swaps
  }
}
puts "route_swap: $slew_swaps slew swaps, [llength $slew_left] pins over the slew limit left"

set swapped 0
set list [open $::env(RESULTS_DIR)/5_5_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  set old [dict get $masters $name]
  if {[$inst getMaster] eq $old} continue
  if {[[$inst getMaster] getWidth] != [$old getWidth]} { error "route_swap: $name is sized after the last pass" }
  puts $list [list $name [[$inst getMaster] getName]]
  incr swapped
}
close $list
if {$added} { error "route_swap: $added cells added, which have no wires" }

report_corner_slack $reports/5_5_swap_slack_after.txt
set figures_after [swap_figures]
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_5_swap_setup_after.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_5_swap_hold_after.txt
set report [open $reports/5_5_swap.txt w]
puts $report "vt_swaps $swapped"
puts $report "resized_cells_left_out $restored"
puts $report "setup_margin_ps $::env(SWAP_SETUP_MARGIN_PS)"
puts $report "slew_swaps $slew_swaps"
puts $report "slew_pins_left [llength $slew_left]"
puts $report "item before after"
foreach bin [dict keys [lindex $figures_before 0]] {
  puts $report "setup_endpoints_slack_$bin [dict get [lindex $figures_before 0] $bin] [dict get [lindex $figures_after 0] $bin]"
}
foreach figures [list $figures_before $figures_after] {
  lassign $figures - cells slvt leakage
  lappend slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
  lappend leakage_mw [format %.3f [expr {$leakage * 1e3}]]
}
puts $report "slvt_cells_pct [join $slvt_pct]"
puts $report "leakage_ss_mw [join $leakage_mw]"
close $report
puts "route_swap: $swapped threshold swaps listed, $restored resized cells left out"

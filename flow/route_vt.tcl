# Routed threshold ECO: the last setup misses at SS, by threshold changes
# chosen on the timing ECO's extracted parasitics

# The timing ECO repairs on its own timer, which estimates the nets of the
# cells that it changes from placement, so its result can still miss setup
# by a few ps once extracted (release 1.3's rebuild: -2.45 ps on a path of
# RVT cells behind an INVx1 with 220 ps of slew, and -0.53 ps on a path
# whose cells were all SLVT but for the capture flop, an RVT SDFHx2).
#
# Each step takes the worst setup endpoint at SS under the margin below and
# tries, for each cell on its worst path (the launch flop, the logic and the
# capture flop), the same cell at the next faster threshold (RVT to LVT,
# LVT to SLVT) with the same width. A try changes the cell in the timer
# only, on the extracted parasitics, and reads the endpoint's slack again.
# The try kept is the one that gains most, provided that the worst setup
# slack at SS does not fall (unless it stays above the margin), that hold
# at FF and at SS stays above the floor below (or above its value before
# the stage, where that is lower) and that no slew or capacitance limit is
# newly broken. An endpoint where no try gains is left, and the next one is
# taken. The stage ends when no endpoint is under the margin or none can
# gain.
#
# A threshold change keeps the cell's footprint and pins, so no cell moves
# and every wire stays: the chosen list is applied on the routed database
# by flow/swap_apply.tcl, in a session where the database alone is loaded,
# and the timing ECO's SPEF stands for the result. This session loads no
# router and no repair, so each slack read here is on the extracted
# parasitics.
#
# Reads 5_8_timing.odb (the timing ECO's database) and 5_8_timing.spef;
# writes 5_9_vt_changes.txt (instance, new master) and the report
# 5_9_vt.txt.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/clock_report.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input 5_8_timing
read_db $::env(RESULTS_DIR)/$input.odb
set block [ord::get_db_block]
set database [ord::get_db]
set reports $::env(REPORTS_DIR)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(RESULTS_DIR)/$input.spef
read_spef -corner fast $::env(RESULTS_DIR)/$input.spef
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

set margin $::env(VT_ECO_SETUP_MARGIN_PS)
set hold_floor $::env(VT_ECO_HOLD_FLOOR_PS)
set max_steps $::env(VT_ECO_STEPS)

# The same cell at the next faster threshold, if it has the same width
proc faster_master {inst} {
  global database
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] - stem vt]} { return "" }
  set faster [$database findMaster $stem[expr {$vt eq "R" ? "L" : "SL"}]]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} { return "" }
  return $faster
}
proc setup_paths {} {
  global margin
  return [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]
}
proc endpoint_slack {pin} {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
}
proc hold_slacks {} {
  return [list [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]]
}
proc limit_counts {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_corner_slack $reports/5_9_vt_slack_before.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_9_vt_setup_before.txt
lassign [hold_slacks] hold_fast_start hold_slow_start
lassign [limit_counts] slew_start capacitance_start
set fast_floor [expr {min($hold_fast_start, $hold_floor)}]
set slow_floor [expr {min($hold_slow_start, $hold_floor)}]
set under_before [llength [setup_paths]]
puts [format "route_vt: before, %d setup endpoints under %s ps at SS, hold %.1f (FF) %.1f (SS), %d slew and %d capacitance misses" \
  $under_before $margin $hold_fast_start $hold_slow_start $slew_start $capacitance_start]

set changes {}
set left {}
set log {}
for {set step 1} {$step <= $max_steps} {incr step} {
  set target ""
  foreach path [setup_paths] {
    set pin [get_property $path endpoint]
    if {![dict exists $left [get_full_name $pin]]} {
      set target $path
      break
    }
  }
  if {$target eq ""} break
  # A path is read whole before any other timing query, which may free it
  set endpoint [get_property $target endpoint]
  set slack_now [get_property $target slack]
  set insts {}
  foreach point [get_property $target points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
  }
  set setup_now [sta::worst_slack -corner slow -max]
  set best ""
  foreach inst $insts {
    set faster [faster_master $inst]
    if {$faster eq ""} continue
    set old [$inst getMaster]
    $inst swapMaster $faster
    set gain [expr {[endpoint_slack $endpoint] - $slack_now}]
    if {$gain > 0.05 && ($best eq "" || $gain > $best_gain)} {
      # Setup elsewhere, hold and limits only for a try that would be kept
      # so far
      set setup_try [sta::worst_slack -corner slow -max]
      lassign [hold_slacks] hold_fast hold_slow
      lassign [limit_counts] slew capacitance
      if {$setup_try >= min($setup_now, $margin) && $hold_fast >= $fast_floor && $hold_slow >= $slow_floor \
          && $slew <= $slew_start && $capacitance <= $capacitance_start} {
        set best [list $inst $faster $old]
        set best_gain $gain
        set best_text [format "endpoint %s %.2f to %.2f ps, hold %.1f (FF) %.1f (SS)" \
          [get_full_name $endpoint] $slack_now [expr {$slack_now + $gain}] $hold_fast $hold_slow]
      }
    }
    $inst swapMaster $old
  }
  if {$best eq ""} {
    dict set left [get_full_name $endpoint] $slack_now
    puts [format "route_vt: step %d, no change gains on %s (%.2f ps)" $step [get_full_name $endpoint] $slack_now]
    continue
  }
  lassign $best inst faster old
  $inst swapMaster $faster
  set name [$inst getName]
  set first [expr {[dict exists $changes $name] ? [lindex [dict get $changes $name] 0] : [$old getName]}]
  dict set changes $name [list $first [$faster getName]]
  puts "route_vt: step $step, $name [$old getName] to [$faster getName]: $best_text"
  lappend log "$name [$old getName] [$faster getName] $best_text"
}

set list [open $::env(RESULTS_DIR)/5_9_vt_changes.txt w]
foreach {name change} $changes {
  puts $list [list $name [lindex $change 1]]
}
close $list

report_corner_slack $reports/5_9_vt_slack_after.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_9_vt_setup_after.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/5_9_vt_hold_after.txt
lassign [hold_slacks] hold_fast_end hold_slow_end
lassign [limit_counts] slew_end capacitance_end
set under_after [llength [setup_paths]]
set below_zero 0
foreach path [setup_paths] {
  if {[get_property $path slack] < 0} { incr below_zero }
}
set report [open $reports/5_9_vt.txt w]
puts $report "setup_margin_ps $margin"
puts $report "hold_floor_ps $hold_floor"
puts $report "threshold_changes [dict size $changes]"
puts $report "steps [llength $log]"
puts $report "item before after"
puts $report "setup_endpoints_under_margin $under_before $under_after"
puts $report [format "hold_wns_fast_ps %.1f %.1f" $hold_fast_start $hold_fast_end]
puts $report [format "hold_wns_slow_ps %.1f %.1f" $hold_slow_start $hold_slow_end]
puts $report "max_slew_violations $slew_start $slew_end"
puts $report "max_capacitance_violations $capacitance_start $capacitance_end"
puts $report "setup_endpoints_below_zero_after $below_zero"
puts $report "endpoints_left:"
foreach {name slack} $left { puts $report [format "  %s %.2f" $name $slack] }
puts $report "changes:"
foreach line $log { puts $report "  $line" }
close $report
puts [exec cat $reports/5_9_vt.txt]
if {$hold_fast_end < $fast_floor || $hold_slow_end < $slow_floor} { error "route_vt: hold fell under its floor" }
if {$slew_end > $slew_start || $capacitance_end > $capacitance_start} { error "route_vt: a limit is newly broken" }

# Routed clock ECO: clock cell sizes chosen on extracted parasitics

# The tree is sized on placement parasitics (flow/clock_balance.tcl), and
# the routes that follow move its taps by up to 14 ps. This step trims the
# skew on the routed database, on the extracted parasitics of the mending
# round at SS and FF, as the own clock report measures it (flops and RAM
# internal points, insertion without the outside driver's delay).
#
# Each step takes the flop that sets the earliest or the latest arrival at
# SS (the side further from the flop mean first) and tries, for each clock
# cell on its way from the tap down (tap, gate-level cell, leaf), the same
# cell at the other two thresholds. A try changes the cell in the timer
# only, and the arrivals of the flops under the cell that drives the
# changed one are read again. The try kept is the one that lowers the skew
# at SS most, or, where several groups share the extreme, moves its own flop
# inward most without raising the skew, provided that the skew at FF stays
# within the target (or its value before the step), the insertion stays
# under its limit, and setup at SS and hold at SS and FF stay above the
# floors below (or above their values before the step, where those are
# lower). The step ends at the target, or when no try moves either
# extreme.
#
# A threshold change keeps the cell's footprint and pins, so no cell moves
# and every wire stays: the chosen list is applied on the routed database
# by flow/swap_apply.tcl, in a session where the database alone is loaded,
# and the mending round's SPEF stands for the result. Size changes, which
# would need legal placement and new routes, are not tried: on the release
# 1.1 database one threshold step moved an extreme group by 5 to 10 ps at
# SS (a leaf LVT to RVT +4.9 ps, its matched buffer +7.5 ps, a clock gate
# LVT to SLVT -9.9 ps), more than the skew target asks.
#
# Reads 5_4_mend.odb and its SPEF; writes 5_4_clock_changes.txt (instance,
# new master) and the report 5_4_clock.txt.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/eco_procs.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input 5_4_mend
read_db $::env(RESULTS_DIR)/$input.odb
set block [ord::get_db_block]
set database [ord::get_db]
set reports $::env(REPORTS_DIR)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(RESULTS_DIR)/$input.spef
read_spef -corner fast $::env(RESULTS_DIR)/$input.spef
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# Targets, ps. The skew target lies under the specification's 80 ps so
# that a rebuild's noise cannot flip the verdict; the insertion margin
# likewise. The floors keep the step from spending setup that the threshold
# swaps after it must win back, or hold that no later step repairs.
set skew_target $::env(CLOCK_ECO_SKEW_PS)
set insertion_limit [expr {$::env(CLOCK_ECO_INSERTION_PS)}]
set setup_floor $::env(CLOCK_ECO_SETUP_FLOOR_PS)
set hold_floor $::env(CLOCK_ECO_HOLD_FLOOR_PS)
set max_steps $::env(CLOCK_ECO_STEPS)

# Thresholds that a clock cell may take
set thresholds {L R SL}
proc level_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_tap_* $name]} { return tap }
  if {[string match clock_leaf_* $name]} { return leaf }
  if {[string match clock_match_* $name]} { return match }
  if {[string match ICG* $master]} { return gate }
  return ""
}
proc candidates {inst} {
  global thresholds database
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master "" size
  set result {}
  foreach vt $thresholds {
    set name ${size}_ASAP7_75t_$vt
    set other [$database findMaster $name]
    if {$name eq $master || $other eq "NULL"} continue
    if {[$other getWidth] != [[$inst getMaster] getWidth]} continue
    lappend result $name
  }
  return $result
}

# Clock network of core_clk: for each clock cell, the flop clock pins below
# it, and for each flop, the cells above it
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
set port_net [[$block findBTerm core_clk] getNet]
set port_loads [lmap iterm [$port_net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set below {}
set above {}
set pin_of {}
set ram_points {}
proc walk {net path} {
  global below above pin_of ram_points
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      set delay [ram_clock_delay [$master getName]]
      if {$delay > 0} { lappend ram_points [list [get_pins [$inst getName]/$pin] $delay] }
      continue
    }
    set output ""
    if {[regexp {^(BUF|HB)} [$master getName]]} { set output Y }
    if {[string match ICG* [$master getName]] && $pin eq "CLK"} { set output GCLK }
    if {$output ne ""} {
      walk [[$inst findITerm $output] getNet] [concat $path [list $inst]]
    } elseif {$pin eq "CLK"} {
      set name [$inst getName]
      dict set pin_of $name [get_pins $name/CLK]
      dict set above $name $path
      foreach cell $path { dict lappend below [$cell getName] $name }
    }
  }
}
walk $port_net {}
puts "route_clock: [dict size $above] flops and [llength $ram_points] RAM clock pins on core_clk"

# Arrivals, less the outside driver's delay, as in the own clock report
set arrival_max {}
set arrival_min {}
proc port_times {} {
  global port_loads
  return [list [tcl::mathfunc::min {*}[lmap pin $port_loads {get_property $pin arrival_max_rise}]] \
    [tcl::mathfunc::min {*}[lmap pin $port_loads {get_property $pin arrival_min_rise}]]]
}
lassign [port_times] port_max port_min
proc read_arrivals {names} {
  global arrival_max arrival_min port_max port_min pin_of
  foreach name $names {
    set pin [dict get $pin_of $name]
    dict set arrival_max $name [expr {[get_property $pin arrival_max_rise] - $port_max}]
    dict set arrival_min $name [expr {[get_property $pin arrival_min_rise] - $port_min}]
  }
}
read_arrivals [dict keys $above]
proc figures {} {
  global arrival_max arrival_min ram_points port_max port_min
  set slow [dict values $arrival_max]
  set fast [dict values $arrival_min]
  set mean [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
  foreach point $ram_points {
    lassign $point pin delay
    lappend slow [expr {[get_property $pin arrival_max_rise] - $port_max + $delay}]
    lappend fast [expr {[get_property $pin arrival_min_rise] - $port_min + $delay}]
  }
  set slow_min [tcl::mathfunc::min {*}$slow]
  set slow_max [tcl::mathfunc::max {*}$slow]
  set fast_min [tcl::mathfunc::min {*}$fast]
  set fast_max [tcl::mathfunc::max {*}$fast]
  return [dict create skew_ss [expr {$slow_max - $slow_min}] skew_ff [expr {$fast_max - $fast_min}] \
    insertion_ss $slow_max insertion_ff $fast_max mean_ss $mean min_ss $slow_min max_ss $slow_max]
}
proc extreme_flop {side} {
  global arrival_max
  set best ""
  foreach {name time} $arrival_max {
    if {$best eq "" || ($side eq "early" ? $time < $best_time : $time > $best_time)} {
      set best $name
      set best_time $time
    }
  }
  return $best
}
proc slacks {} {
  return [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
    [sta::worst_slack -corner slow -min]]
}
# The flops whose arrival a change of inst can move: those under the cell
# that drives its input
proc affected {inst} {
  global below
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  set parent [driver_of [$input getNet]]
  if {$parent eq "" || ![dict exists $below [$parent getName]]} { return [dict get $below [$inst getName]] }
  return [dict get $below [$parent getName]]
}

set start [figures]
lassign [slacks] setup_start hold_start hold_slow_start
puts [format "route_clock: before, skew %.1f ps at SS and %.1f at FF, insertion %.1f and %.1f, setup %.1f, hold %.1f (FF) %.1f (SS)" \
  [dict get $start skew_ss] [dict get $start skew_ff] [dict get $start insertion_ss] [dict get $start insertion_ff] \
  $setup_start $hold_start $hold_slow_start]

set changes {}
set stuck {}
set log {}
for {set step 1} {$step <= $max_steps} {incr step} {
  set now [figures]
  if {[dict get $now skew_ss] <= $skew_target && [dict get $now skew_ff] <= $skew_target} break
  lassign [slacks] setup_now hold_now hold_slow_now
  set early_gap [expr {[dict get $now mean_ss] - [dict get $now min_ss]}]
  set late_gap [expr {[dict get $now max_ss] - [dict get $now mean_ss]}]
  set sides [expr {$early_gap >= $late_gap ? {early late} : {late early}}]
  set kept ""
  foreach side $sides {
    if {[dict exists $stuck $side]} continue
    set flop [extreme_flop $side]
    set flop_time [dict get $arrival_max $flop]
    set path [lreverse [dict get $above $flop]]
    set best ""
    foreach inst $path {
      if {[level_of $inst] eq ""} continue
      set flops [affected $inst]
      set old [[$inst getMaster] getName]
      foreach name [candidates $inst] {
        $inst swapMaster [$database findMaster $name]
        set saved_max $arrival_max
        set saved_min $arrival_min
        read_arrivals $flops
        set try [figures]
        set moved [expr {$side eq "early" ? [dict get $arrival_max $flop] - $flop_time : $flop_time - [dict get $arrival_max $flop]}]
        set gain [expr {[dict get $now skew_ss] - [dict get $try skew_ss]}]
        set ok [expr {[dict get $try skew_ff] <= max($skew_target, [dict get $now skew_ff]) \
          && [dict get $try insertion_ss] <= $insertion_limit && $moved > 0.05 && $gain > -0.05}]
        if {$ok && ($best eq "" || $gain > $best_gain + 0.05 || (abs($gain - $best_gain) <= 0.05 && $moved > $best_moved))} {
          # Slack only for a try that would be kept so far
          lassign [slacks] setup_try hold_try hold_slow_try
          if {$setup_try >= min($setup_now, $setup_floor) && $hold_try >= min($hold_now, $hold_floor) \
              && $hold_slow_try >= min($hold_slow_now, $hold_floor)} {
            set best [list $inst $name $old]
            set best_gain $gain
            set best_moved $moved
            set best_text [format "skew %.1f to %.1f at SS, %.1f at FF; flop %s moved %.1f ps; setup %.1f hold %.1f" \
              [dict get $now skew_ss] [dict get $try skew_ss] [dict get $try skew_ff] $flop $moved $setup_try $hold_try]
          }
        }
        set arrival_max $saved_max
        set arrival_min $saved_min
        $inst swapMaster [$database findMaster $old]
      }
    }
    if {$best eq ""} {
      dict set stuck $side 1
      puts "route_clock: step $step, no change moves the $side flop $flop"
      continue
    }
    lassign $best inst name old
    $inst swapMaster [$database findMaster $name]
    read_arrivals [affected $inst]
    if {[dict exists $changes [$inst getName]]} { set old [lindex [dict get $changes [$inst getName]] 0] }
    dict set changes [$inst getName] [list $old $name]
    puts "route_clock: step $step, $side side, [$inst getName] $old to $name: $best_text"
    lappend log "[$inst getName] $old $name $side $best_text"
    set kept $inst
    break
  }
  if {$kept eq ""} break
}

set end [figures]
lassign [slacks] setup_end hold_end hold_slow_end
set list [open $::env(RESULTS_DIR)/5_4_clock_changes.txt w]
dict for {name pair} $changes {
  lassign $pair old new
  puts $list [list $name $new]
}
close $list
set report [open $reports/5_4_clock.txt w]
puts $report "item before after"
foreach key {skew_ss skew_ff insertion_ss insertion_ff} {
  puts $report [format "%s_ps %.1f %.1f" $key [dict get $start $key] [dict get $end $key]]
}
puts $report [format "slow_setup_wns_ps %.1f %.1f" $setup_start $setup_end]
puts $report [format "fast_hold_wns_ps %.1f %.1f" $hold_start $hold_end]
puts $report [format "slow_hold_wns_ps %.1f %.1f" $hold_slow_start $hold_slow_end]
puts $report "clock_cells_changed - [dict size $changes]"
foreach line $log { puts $report "  $line" }
close $report
puts [read_report $reports/5_4_clock.txt]
if {[dict get $end skew_ss] > [dict get $start skew_ss] || [dict get $end skew_ff] > max($skew_target, [dict get $start skew_ff])} {
  error "route_clock: the skew rose"
}

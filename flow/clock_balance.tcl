# Leaf and gate-level sizing against the flop mean

# Each group of flops is sized in two steps, on placement parasitics at SS:
# - the gate-level cell (clock gate or matched buffer) of a group whose
#   flops arrive more than gate_tolerance from the mean of all core_clk
#   flops takes the next weaker or stronger cell of its kind;
# - each leaf buffer of a group whose gate-level cell kept its size this
#   round, whose flops arrive more than leaf_tolerance from the mean, takes
#   the next weaker or stronger buffer.
# On the release 1.1 database the earliest flops hung on leaves of one to
# three flops, already at the weakest buffer, behind lightly loaded gate-level
# cells; the latest hung on leaves already at the strongest buffer, behind
# clock gates whose delay their five such leaves set. Leaf sizing alone
# could move neither, and each leaf made stronger loaded its gate more, so
# the rounds swung (602, 668 and 352 leaves resized). So the gate level is
# sized too, the leaf ladder reaches BUFx2, and a cell that has moved one
# way never moves back. The sizes change no stage count and add no cell.
set leaf_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set match_ladder {BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set gate_ladder {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set leaf_tolerance 5.0
set gate_tolerance 10.0
set balance_rounds 4

proc leaf_arrivals {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} continue
    set times {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set time [get_property $pin arrival_max_rise]
      if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
    }
    if {[llength $times]} {
      set gate ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
      }
      lappend result [list $inst [tcl::mathop::+ {*}$times] [llength $times] $gate]
    }
  }
  return $result
}

# One step along a ladder, or none at its end or against the cell's
# earlier direction
proc balance_step {inst ladder step directions} {
  upvar $directions moved
  set name [$inst getName]
  if {[dict exists $moved $name] && [dict get $moved $name] != $step} { return 0 }
  set index [lsearch -exact $ladder [[$inst getMaster] getName]]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $ladder]} { return 0 }
  $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
  dict set moved $name $step
  return 1
}

set block [ord::get_db_block]
set balance_moved {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [leaf_arrivals $block]
  set sum 0.0
  set count 0
  set gate_sum {}
  set gate_count {}
  foreach entry $arrivals {
    lassign $entry inst total sinks gate
    set sum [expr {$sum + $total}]
    incr count $sinks
    if {$gate ne ""} {
      dict incr gate_count [$gate getName] $sinks
      if {![dict exists $gate_sum [$gate getName]]} { dict set gate_sum [$gate getName] 0.0 }
      dict set gate_sum [$gate getName] [expr {[dict get $gate_sum [$gate getName]] + $total}]
    }
  }
  set target [expr {$sum / $count}]

  # Gate level
  set gates_resized 0
  set gates_kept {}
  foreach entry $arrivals {
    set gate [lindex $entry 3]
    if {$gate eq "" || [dict exists $gates_kept [$gate getName]]} continue
    set name [$gate getName]
    set mean [expr {[dict get $gate_sum $name] / [dict get $gate_count $name]}]
    set step [expr {$mean > $target + $gate_tolerance ? 1 : ($mean < $target - $gate_tolerance ? -1 : 0)}]
    set ladder [expr {[string match ICG* [[$gate getMaster] getName]] ? $gate_ladder : $match_ladder}]
    set changed [expr {$step != 0 && [balance_step $gate $ladder $step balance_moved]}]
    dict set gates_kept $name [expr {!$changed}]
    incr gates_resized $changed
  }

  # Leaves
  set resized 0
  foreach entry $arrivals {
    lassign $entry inst total sinks gate
    if {$gate ne "" && ![dict get $gates_kept [$gate getName]]} continue
    set mean [expr {$total / $sinks}]
    set step [expr {$mean > $target + $leaf_tolerance ? 1 : ($mean < $target - $leaf_tolerance ? -1 : 0)}]
    if {$step != 0} { incr resized [balance_step $inst $leaf_ladder $step balance_moved] }
  }
  puts [format "clock_balance: round %d, flop mean %.1f ps, %d gate-level cells and %d leaf buffers resized" \
    $round $target $gates_resized $resized]
  if {$resized == 0 && $gates_resized == 0} break
}
estimate_parasitics -placement

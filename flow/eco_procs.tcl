# Procedures shared by the routed ECO rounds (flow/route_eco.tcl and
# flow/route_mend.tcl). The caller sets ::flow_dir and loads the database.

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

# Cells with an open output keep their master: swapping one crashes the
# router's callback.
proc keep_open_cells {block label} {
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
  puts "$label: [llength $open_cells] cells with an open output kept"
}

# Extracted parasitics
# Extraction rewrites the wires of the database that it runs on, so it runs
# in a session of its own on the same database and only its SPEF is read
# here. The kit has one set of extraction rules; both corners read it.
# The extractor writes no parasitics for a net without wires, and the SPEF
# reader leaves such a net with no wire at all, so each is estimated again
# from placement once the SPEF is read. Returns the count of such nets.
proc read_extracted {odb spef label} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    $::flow_dir/eco_extract.tcl >@ stdout 2>@ stderr
  read_parasitics_file $spef $label
}
proc read_parasitics_file {spef label} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set bare 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    est::estimate_parasitic_net [get_nets [$net getName]]
    incr bare
  }
  puts "$label: $bare nets without wires estimated from placement"
  return $bare
}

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

# Hold endpoints that repair left
# repair_timing can leave an endpoint whose driver also feeds other loads
# (RSZ-0064). Each gets an HB4 delay cell of its own at its pin, one a
# round, until hold is met at both corners. insert_buffer needs both names.
# Returns the count of delay cells.
proc mend_hold {block prefix label} {
  set dbu [$block getDbUnitsPerMicron]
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
      puts "$label: round $round, a delay cell on [get_full_name $pin]"
      set location {}
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        set box [$iterm getBBox]
        set location [list -location [list \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
      }
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets -of_objects $pin] \
        -load_pins $pin {*}$location -buffer_name ${prefix}_$mended -net_name ${prefix}_${mended}_net
      incr mended
    }
  }
  return $mended
}

# Legal placement of new and changed cells
# Every other cell is locked while the legalizer runs, so that only the
# changed cells move.
proc legalize_changed {block cells_before} {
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
}

# Changed cells and nets: sets the caller's changes (counts by kind) and
# touched (nets whose pins changed or whose cells moved or were resized).
proc footprint {master} { regsub {_ASAP7_75t_[A-Z]+$} $master "" }
proc find_changes {block cells_before pins_before} {
  upvar changes changes touched touched
  set changes [dict create cells_added 0 cells_removed 0 cells_resized 0 vt_swaps 0 cells_moved 0]
  set changed {}
  set cells_after [cell_state $block]
  dict for {name state} $cells_after {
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
    - [dict size $cells_after]}]
  set touched {}
  dict for {name pins} [net_pins $block] {
    set net [$block findNet $name]
    set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} { set dirty 1 }
    }
    if {$dirty} { lappend touched $net }
  }
}

# The round's report: slack and limits before and after, and the changes
proc write_round_report {path before_slack after_slack before_hold after_hold limits_before limits_after changes extra} {
  set report [open $path w]
  puts $report "item before after"
  foreach before [split [string trim [read_report $before_slack]] \n] \
      after [split [string trim [read_report $after_slack]] \n] {
    lassign $before corner check - wns - tns
    puts $report "${corner}_${check}_wns_ps $wns [lindex $after 3]"
    puts $report "${corner}_${check}_tns_ps $tns [lindex $after 5]"
  }
  dict for {key count} $limits_before {
    puts $report "max_${key}_violations $count [dict get $limits_after $key]"
  }
  regexp {hold_area_pct (\S+)} [read_report $before_hold] - share_before
  regexp {hold_area_pct (\S+)} [read_report $after_hold] - share_after
  puts $report "hold_area_pct $share_before $share_after"
  dict for {key count} $changes { puts $report "$key - $count" }
  dict for {key count} $extra { puts $report "$key - $count" }
  close $report
  puts [read_report $path]
}

# Routing checks and figures

# Run the global router; returns usage, overflow and wire length. Overflow fails the stage unless
# ROUTE_ALLOW_OVERFLOW is 1, when it is logged as a miss and the routes go on to detailed routing.
proc global_route_checked {report args} {
  utl::teeStringBegin
  set status [catch {global_route -allow_congestion -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $report -verbose {*}$args} message]
  set text [utl::teeStringEnd]
  if {$status} {
    fail "global route stopped: $message"
  }
  if {![regexp {\nTotal +[0-9]+ +[0-9]+ +([0-9.]+)% +([0-9]+) / +([0-9]+) / +([0-9]+)} $text \
      -> usage - - overflow]} {
    fail "global route printed no congestion table"
  }
  if {![regexp {Total wirelength: ([0-9]+) um} $text -> length]} {
    fail "global route printed no wire length"
  }
  layout_log "global route: $usage% of the derated capacity, overflow $overflow, $length um of wire"
  if {$overflow > 0 && $::env(ROUTE_ALLOW_OVERFLOW) ne "1"} {
    fail "global route overflows by $overflow (see $report)"
  } elseif {$overflow > 0} {
    layout_log "MISS: global route overflows by $overflow (see $report)"
  }
  return [dict create usage $usage overflow $overflow length $length]
}

# Fail if an incremental global route left congestion. The router writes its congestion
# report only when some edge overflows.
proc check_congestion_report {report} {
  if {[file exists $report] && [file size $report] > 0} {
    if {$::env(ROUTE_ALLOW_OVERFLOW) ne "1"} {
      fail "incremental global route overflows (see $report)"
    }
    layout_log "MISS: incremental global route overflows (see $report)"
  }
}

# Log and return worst and total slack at each corner, with the count of failing endpoints
proc timing_summary {label} {
  set figures [dict create]
  foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $handle $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $min_max]]
      dict set figures $scene $check [list $worst $total]
    }
  }
  foreach check {setup hold} {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set count [sta::endpoint_violation_count $min_max]
    dict set figures $check count $count
    lassign [dict get $figures slow $check] slow_worst slow_total
    lassign [dict get $figures fast $check] fast_worst fast_total
    layout_log [format "%s %s: WNS %.3f / %.3f ns, TNS %.2f / %.2f ns (slow / fast), %d failing endpoints" \
      $label $check $slow_worst $fast_worst $slow_total $fast_total $count]
  }
  return $figures
}

# Worst slack of a check over both corners
proc worst_slack {figures check} {
  return [expr {min([lindex [dict get $figures slow $check] 0], [lindex [dict get $figures fast $check] 0])}]
}

# Report and count slew, capacitance and fanout violations. The counting commands crash
# unless report_check_types has run first in the session.
proc electrical_violations {report} {
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}]
}

# Fail on any signal net with pins but no wire
proc check_routed_nets {} {
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "  [$net getName] has no wire"
      }
    }
  }
  if {$open > 0} {
    fail "$open nets are not routed"
  }
  layout_log "every signal net is routed"
}

# Run the antenna check into a report; returns the number of nets that break the rules
proc antenna_violations {report} {
  check_antennas -report_file $report
  return [ant::antenna_violation_count]
}

# Route in detail and fail unless the router ends without violations. The router also writes its
# violations after every iteration (REPORT-N.rpt), so that a run stopped in its tail shows where
# they lie.
proc detailed_route_checked {report} {
  utl::teeStringBegin
  set status [catch {detailed_route -output_drc $report -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -drc_report_iter_step 1 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$status} {
    fail "detailed route stopped: $message"
  }
  set violations [drt::detailed_route_num_drvs]

  # Take the figures of the finished route, which the router prints last
  set lengths [regexp -all -inline {Total wire length = ([0-9.]+) um} $text]
  set via_counts [regexp -all -inline {Total number of vias = ([0-9]+)} $text]
  set iterations [regexp -all -inline {Start ([0-9]+)[a-z]+ [a-z ]*iteration} $text]
  if {[llength $lengths] == 0 || [llength $via_counts] == 0 || [llength $iterations] == 0} {
    fail "detailed route printed no wire length, via count or iteration"
  }
  set length [lindex $lengths end]
  set vias [lindex $via_counts end]
  set last_iteration [lindex $iterations end]
  layout_log "detailed route: $violations violations after iteration $last_iteration, $length um of wire, $vias vias"
  # A database with violations is kept and passed on, so that every later stage and the sign-off
  # run on it; sign-off's routing and DRC checks fail on what is left.
  if {$violations > 0} {
    layout_log "MISS: $violations routing violations remain (see $report)"
  }
  return $violations
}

# Extract parasitics and read them at both corners, writing PREFIX.slow.spef and PREFIX.fast.spef.
# Cuts get the kit's resistances, because the database holds the values that the timing
# estimates set. The rules are nominal, so the slow and fast views scale capacitance by 1.12
# and 0.88, the spread of the kit's other rule sets.
proc extract_corners {prefix} {
  set layer ""
  foreach line [split [exec cat $::env(TECH_LEF)] "\n"] {
    if {[regexp {^LAYER\s+(\w+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    } elseif {[regexp {^END\s+(\w+)} $line]} {
      set layer ""
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $prefix.nominal.spef
  write_spef $nominal
  foreach {scene scale} {slow 1.12 fast 0.88} {
    set spef $prefix.$scene.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $spef
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $spef}]} {
      fail "$spef has no scaled capacitance unit"
    }
    read_spef -corner $scene $spef
  }
  file delete $nominal
}

# Repair the antennas left after detailed routing and route again. The diodes need free
# sites, so the fill is taken out and put back around them.
proc repair_routed_antennas {report drc_report} {
  set antennas [antenna_violations $report]
  # Each round routes again in detail, which only pays once the route is clean
  if {$antennas > 0 && [drt::detailed_route_num_drvs] > 0} {
    layout_log "MISS: $antennas antenna nets, not repaired while routing violations remain (see $report)"
    return $antennas
  }
  for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    layout_log "antenna repair round $round: $antennas nets"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route_checked $drc_report
    set antennas [antenna_violations $report]
  }
  if {$antennas > 0} {
    layout_log "MISS: $antennas nets break antenna rules after 3 repair rounds (see $report)"
  } else {
    layout_log "no antenna violations"
  }
  return $antennas
}

# Bring fence members that lie outside their fence to its nearest point, and mark cells that repair
# left unplaced as placed, so that the legalizer moves those over the SRAM column to its edge. Hold
# repair at global route left 16 buffers that the legalizer could not place (DPL-0036, run P9).
# Bring the cells on the SRAMs' signal nets that repair placed outside every channel of the SRAMs
# that they serve back into one of them, before legalization. The route stages take the fences
# out, and run P12's repairs put two buffers on bus nets outside their channels (one at the
# column's west edge, one below its channel), which the floorplan check counts. The channels are
# those that the check reads once the fences are gone; the cell goes into the nearest, a row and
# a few sites inside it, so that the legalizer keeps it there.
proc bring_bus_cells_into_channels {} {
  set block [ord::get_db_block]
  set allowed [dict create]
  foreach entry [sram_channels] {
    lassign $entry name fence insts
    foreach inst $insts {
      foreach net [sram_signal_nets $inst] {
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          if {[[$cell getMaster] isBlock] || [[$iterm getMTerm] getName] in {SCD SCE}} {
            continue
          }
          dict lappend allowed [$cell getName] $fence
        }
      }
    }
  }
  set moved 0
  set margin_x [dbu 2.0]
  set margin_y [dbu 3.78]
  dict for {name fences} $allowed {
    set cell [$block findInst $name]
    if {[$cell isFixed] || ![$cell isPlaced]} {
      continue
    }
    lassign [$cell getLocation] x y
    set master [$cell getMaster]
    set best {}
    foreach fence [lsort -unique $fences] {
      lassign $fence left bottom right top
      if {$x >= $left && $y >= $bottom && $y <= $top} {
        set best {}
        break
      }
      set inside_x [expr {min(max($x, $left + $margin_x), $right - [$master getWidth] - $margin_x)}]
      set inside_y [expr {min(max($y, $bottom + $margin_y), $top - [$master getHeight] - $margin_y)}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $inside_x $inside_y]
      }
    }
    if {$best ne {}} {
      $cell setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  if {$moved > 0} {
    layout_log "$moved cells on SRAM bus nets brought into their channels"
  }
  return $moved
}

proc bring_members_into_fences {} {
  set clamped 0
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    # Mark the cells that repair left unplaced, so that the legalizer moves them off the SRAMs
    if {![$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr unplaced
    }
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL" || [$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      $inst setLocation $inside_x $inside_y
      incr clamped
    }
  }
  if {$clamped > 0 || $unplaced > 0} {
    layout_log "$clamped fence members brought into their fence, $unplaced unplaced cells marked placed"
  }
}

# Repair on the extracted parasitics, for the ECO's last round
#
# The resizer estimates every net that it changes from placement, and the register file's routed
# nets came out up to three times their estimate: in run P15, u_register_file/_06272_ was
# estimated at 79 fF and extracted at 290 fF, so the resizer's repairs left slew and setup misses
# that it no longer saw. A cell that is only resized keeps its nets and their extracted
# parasitics, so each resize here is judged on the extraction itself and kept only where it
# gains. A driver that has no larger size gets a buffer beside it, which takes over the routed
# wire; only the short net into that buffer and the buffer's own net are then estimated.

proc extracted_setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc extracted_hold_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Setup slack of the worst path to an endpoint, or of the worst one through a pin to it
proc endpoint_setup_slack {pin {through ""}} {
  if {$through eq ""} {
    set ends [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1]
  } else {
    set ends [find_timing_paths -through [get_pins $through] -to [get_pins $pin] -path_delay max -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Larger drives of the same cell, smallest first
proc larger_drives {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return {}
  }
  set drives {}
  foreach size {2 4 8 16} {
    set name ${base}_$size
    if {$size > $drive && $name ni $::env(LAYOUT_DONT_USE) && [get_lib_cells -quiet */$name] ne ""} {
      lappend drives $name
    }
  }
  return $drives
}

# What a change must keep: the worst setup slack (or the changed path's own, if that is lower),
# the count of failing setup endpoints, and the worst hold slack down to the hold margin
proc eco_state {} {
  return [list [extracted_setup_slack] [sta::endpoint_violation_count max] [extracted_hold_slack]]
}

proc eco_state_kept {state slack hold_margin} {
  lassign $state worst failing hold
  return [expr {[extracted_setup_slack] >= min($worst, $slack) - 0.001 &&
    [sta::endpoint_violation_count max] <= $failing &&
    [extracted_hold_slack] >= min($hold, $hold_margin)}]
}

# Paths below the margin, as endpoint names and their drivers' output pins, slowest edge first.
# The names are taken out at once, since an edit frees the paths that find_timing_paths returned.
proc paths_below {margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    set path [$path_end path]
    set outputs {}
    foreach pin [$path pins] {
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "output" &&
          ![regexp {^(clkbuf|clock_|delaybuf)} [file tail [file dirname $name]]]} {
        lappend outputs [list $name [get_property $pin slew_max]]
      }
    }
    set outputs [lmap entry [lsort -real -decreasing -index 1 [lsort -unique $outputs]] {lindex $entry 0}]
    lappend paths [list [get_full_name [$path pin]] $outputs]
  }
  return $paths
}

# A buffer beside a driver, taking all of its loads
proc buffer_driver {driver name} {
  set pin [get_pins $driver]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    return ""
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  return [insert_buffer -net $net -load_pins $loads -buffer_cell $::env(ECO_BUFFER_CELL) \
    -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]]
}

# Resize the drivers of the paths below the margin; returns the count of cells resized
proc resize_on_extraction {margin hold_margin max_passes} {
  set tried [dict create]
  set resized 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set paths [paths_below $margin]
    if {[llength $paths] == 0} {
      break
    }
    set changes 0
    foreach entry $paths {
      lassign $entry endpoint outputs
      foreach driver $outputs {
        set slack [endpoint_setup_slack $endpoint]
        if {$slack >= $margin} {
          break
        }
        set inst [get_cells -of_objects [get_pins $driver]]
        set name [get_full_name $inst]
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set original [get_property $inst ref_name]
        # An endpoint has many paths through the register file's read multiplexers, so a resize
        # is judged on the worst path through the driver to the endpoint. The smallest drive
        # that brings that path to the margin is taken, else the one that gains most.
        set before [endpoint_setup_slack $endpoint $driver]
        if {$before >= $margin} {
          continue
        }
        set state [eco_state]
        set best_cell $original
        set best $before
        foreach drive [larger_drives $original] {
          replace_cell $inst $drive
          set trial [endpoint_setup_slack $endpoint $driver]
          if {$trial > $best + 0.002 && [eco_state_kept $state $slack $hold_margin]} {
            set best $trial
            set best_cell $drive
            if {$trial >= $margin} {
              break
            }
          }
        }
        replace_cell $inst $best_cell
        if {$best_cell ne $original} {
          incr resized
          incr changes
          puts [format "eco: %s %s -> %s, through it to %s %.3f -> %.3f ns (endpoint %.3f -> %.3f ns)" \
            $name $original $best_cell $endpoint $before $best $slack [endpoint_setup_slack $endpoint]]
        }
      }
    }
    layout_log [format "resize on the extraction, pass %d: %d cells, setup WNS %.3f ns" $pass $changes [extracted_setup_slack]]
    if {$changes == 0} {
      break
    }
  }
  return $resized
}

# Buffer the slow edges on the paths below the margin whose drivers have no larger size; returns
# the count of buffers kept
proc buffer_on_extraction {margin hold_margin prefix} {
  set kept 0
  set tried [dict create]
  foreach entry [paths_below $margin] {
    lassign $entry endpoint outputs
    foreach driver $outputs {
      set slack [endpoint_setup_slack $endpoint]
      if {$slack >= $margin} {
        break
      }
      set inst [get_cells -of_objects [get_pins $driver]]
      set name [get_full_name $inst]
      set original [get_property $inst ref_name]
      if {[dict exists $tried $name] || [llength [larger_drives $original]] > 0 ||
          [get_property [get_pins $driver] slew_max] < $::env(ECO_BUFFER_SLEW)} {
        continue
      }
      dict set tried $name 1
      set state [eco_state]
      set before [endpoint_setup_slack $endpoint $driver]
      if {$before >= $margin} {
        continue
      }
      set made [buffer_driver $driver ${prefix}_[incr ::eco_buffers]]
      if {$made eq ""} {
        continue
      }
      set trial [endpoint_setup_slack $endpoint $driver]
      if {$trial > $before + 0.02 && [eco_state_kept $state $slack $hold_margin]} {
        incr kept
        puts [format "eco: buffer %s after %s (%s), through it to %s %.3f -> %.3f ns (endpoint %.3f -> %.3f ns)" \
          [get_full_name $made] $name $original $endpoint $before $trial $slack [endpoint_setup_slack $endpoint]]
      } else {
        # remove_buffers with an empty or unmatched argument takes out every buffer, the
        # clock tree's too, so it gets exactly the one cell
        set cells [get_cells -quiet [get_full_name $made]]
        if {[llength $cells] != 1} {
          fail "eco: buffer [get_full_name $made] not found to take out"
        }
        remove_buffers $cells
        puts [format "eco: buffer after %s taken out again, through it to %s %.3f -> %.3f ns" $name $endpoint $before $trial]
      }
    }
  }
  layout_log [format "buffers on the extraction: %d kept, setup WNS %.3f ns" $kept [extracted_setup_slack]]
  return $kept
}

# Drivers of the slew and capacitance misses
proc electrical_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        fail "electrical: no pin $name in: $line"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] 1
      }
    }
  }
  return [dict keys $drivers]
}

proc net_electrically_clean {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -net [get_nets $net]
  set text [sta::redirect_string_end]
  return [expr {![string match *VIOLATED* $text]}]
}

# Slew and capacitance misses: with BUFFER 0, the driver at the smallest larger size that clears
# its net; with BUFFER 1, a buffer beside each driver that has no larger size
proc repair_electrical_on_extraction {buffer prefix} {
  set fixed 0
  foreach driver [electrical_drivers] {
    set inst [get_cells -of_objects [get_pins $driver]]
    set original [get_property $inst ref_name]
    set net [get_full_name [get_nets -of_objects [get_pins $driver]]]
    set done 0
    if {$buffer == ([llength [larger_drives $original]] > 0)} {
      continue
    }
    if {!$buffer} {
      foreach drive [larger_drives $original] {
        replace_cell $inst $drive
        if {[net_electrically_clean $net]} {
          layout_log "electrical: [get_full_name $inst] $original -> $drive on the extraction"
          set done 1
          incr fixed
          break
        }
      }
      if {!$done} {
        replace_cell $inst $original
      }
      continue
    }
    set made [buffer_driver $driver ${prefix}_[incr ::eco_buffers]]
    if {$made eq ""} {
      layout_log "MISS: electrical: no buffer for $driver"
      continue
    }
    layout_log "electrical: buffer [get_full_name $made] after $driver ($original)"
    incr fixed
  }
  return $fixed
}

# Clock slew: sign-off bars 150 ps at the typical corner, which the ECO does not load, and run
# P15's worst clock pin read 148.85 ps there and 232 ps at the slow corner (run P14: 151.62 ps on
# the same pin, a leaf net of 244 fF with its loads 400 um apart). A clock net whose slow slew
# passes ECO_CLOCK_SLEW_SLOW gets its driver at the smallest larger size that brings it under, where
# setup and hold keep what eco_state_kept asks.
proc resize_clock_drivers_on_extraction {hold_margin} {
  set limit $::env(ECO_CLOCK_SLEW_SLOW)
  set drivers [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst [net_clock_slew [$net getName]]
    if {$worst > $limit} {
      set driver [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name $driver] [list [$net getName] $worst]
      }
    }
  }
  set resized 0
  dict for {driver entry} $drivers {
    lassign $entry net worst
    set inst [get_cells -of_objects [get_pins $driver]]
    set original [get_property $inst ref_name]
    set state [eco_state]
    set chosen $original
    foreach drive [larger_drives $original] {
      replace_cell $inst $drive
      if {[net_clock_slew $net] <= $limit && [eco_state_kept $state [lindex $state 0] $hold_margin]} {
        set chosen $drive
        break
      }
    }
    replace_cell $inst $chosen
    if {$chosen ne $original} {
      incr resized
      layout_log [format "clock slew: %s %s -> %s, %.3f -> %.3f ns at the slow corner" \
        [get_full_name $inst] $original $chosen $worst [net_clock_slew $net]]
    } else {
      layout_log [format "MISS: clock slew: no size of %s brings %s under %.3f ns (%.3f ns)" \
        [get_full_name $inst] $net $limit $worst]
    }
  }
  return $resized
}

# Worst slew at the clock pins of the registers on a net (the pins that sign-off's clock slew
# check reads; the tree's own buffer inputs are left out)
proc net_clock_slew {net} {
  set worst 0.0
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Clock a lane register later where its own setup misses the margin
# The lanes' product and result registers are clocked through chains of two sink buffers
# (lane_clock_delay_*, flow/cts.tcl), since the stages that start at them have time to spare. Where
# a register on such a chain misses the margin on the extraction, the chain's first buffer, which
# drives only the second, becomes the smallest delay cell of ECO_SKEW_CELLS that brings every
# register of the leaf net to the margin, else the one that gains most. A cell is kept only where
# eco_state_kept holds, so the paths from the registers keep their setup and hold its margin. The
# second buffer still drives the registers, so their clock slew stays as it was.
proc chain_first_buffer {endpoint} {
  set clock [get_pins -quiet -of_objects [get_cells -of_objects [get_pins $endpoint]] -filter "lib_pin_name == CLK"]
  if {[llength $clock] != 1} {
    return ""
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
  if {[llength $driver] != 1 || ![string match lane_clock_delay_* [get_full_name [get_cells -of_objects $driver]]]} {
    return ""
  }
  set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  set first [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $first] != 1 || ![string match lane_clock_delay_* [get_full_name [get_cells -of_objects $first]]] ||
      [llength [get_pins -of_objects [get_nets -of_objects $first] -filter "direction == input"]] != 1} {
    return ""
  }
  return [list [get_full_name [get_cells -of_objects $first]] [get_full_name [get_nets -of_objects $clock]]]
}

# Worst setup slack into the registers of a leaf clock net
proc leaf_setup_slack {net} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set data [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == D"]
    if {[llength $data] == 1} {
      set worst [expr {min($worst, [endpoint_setup_slack [get_full_name $data]])}]
    }
  }
  return $worst
}

proc skew_lane_chains_on_extraction {margin hold_margin} {
  set chains [dict create]
  foreach entry [paths_below $margin] {
    set chain [chain_first_buffer [lindex $entry 0]]
    if {$chain ne ""} {
      dict set chains {*}$chain
    }
  }
  set skewed 0
  dict for {name net} $chains {
    set inst [get_cells $name]
    set original [get_property $inst ref_name]
    set before [leaf_setup_slack $net]
    if {$before >= $margin} {
      continue
    }
    set state [eco_state]
    set best_cell $original
    set best $before
    foreach cell $::env(ECO_SKEW_CELLS) {
      replace_cell $inst $cell
      set trial [leaf_setup_slack $net]
      if {$trial > $best + 0.002 && [eco_state_kept $state $before $hold_margin]} {
        set best $trial
        set best_cell $cell
        if {$trial >= $margin} {
          break
        }
      }
    }
    replace_cell $inst $best_cell
    if {$best_cell ne $original} {
      incr skewed
      layout_log [format "lane clock skew: %s %s -> %s, registers of %s %.3f -> %.3f ns" \
        $name $original $best_cell $net $before $best]
    } else {
      layout_log [format "MISS: lane clock skew: no cell of ECO_SKEW_CELLS helps the registers of %s (%.3f ns)" $net $before]
    }
  }
  return $skewed
}

# The whole repair: first the buffers, while the resizer's view of the parasitics is still the
# one it estimated and read (it refuses to insert a buffer once the timer has resized cells on its
# own: EST-0104, inconsistent parasitics state), then the resizes. A slew or capacitance miss that
# no size clears stays, and the stage logs it.
proc repair_on_extraction {margin hold_margin prefix} {
  set ::eco_buffers 0
  set buffered [repair_electrical_on_extraction 1 $prefix]
  incr buffered [buffer_on_extraction $margin $hold_margin $prefix]
  set resized [repair_electrical_on_extraction 0 $prefix]
  incr resized [resize_on_extraction $margin $hold_margin 4]
  incr resized [skew_lane_chains_on_extraction $margin $hold_margin]
  incr resized [resize_clock_drivers_on_extraction $hold_margin]
  layout_log "repair on the extraction: $buffered buffers, $resized cells resized"
}
# Judge a global route of the touched nets from its output and congestion report, and return the
# nets of the tiles that it left over capacity. The router writes its report from the global route
# markers that the database holds, and replaces them only when it overflows itself, so a route
# without overflow writes out the markers of an earlier route again: run P17's second and third
# ECO rounds reported the first round's two tiles that way. The report is therefore read only
# when the route warned of congestion (GRT-0115), and is removed otherwise. Overflow fails the
# stage unless ROUTE_ALLOW_OVERFLOW is 1, when the detailed router takes it.
proc check_touched_route {text report touched} {
  if {![regexp {GRT-0115} $text]} {
    if {[file exists $report]} {
      file delete $report
      layout_log "global route of the touched nets: no overflow (the report held an earlier route's markers and was removed)"
    } else {
      layout_log "global route of the touched nets: no overflow"
    }
    return {}
  }
  if {![file exists $report]} {
    fail "global route warned of congestion (GRT-0115) but wrote no $report"
  }
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set tiles 0
  set overflow 0
  set nets {}
  foreach line $lines {
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line]} {
      incr tiles
    } elseif {[regexp {^\s+srcs:((?: net:\S+)+)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        lappend nets [string range $source 4 end]
      }
    } elseif {[regexp {^\s+comment: capacity:-?[0-9]+ usage:[0-9]+ overflow:([0-9]+)$} $line -> amount]} {
      incr overflow $amount
    } elseif {![regexp {^\s+bbox = } $line] && [string trim $line] ne ""} {
      fail "unparsed line in $report: $line"
    }
  }
  if {$tiles == 0 || $overflow == 0 || [llength $nets] == 0} {
    fail "global route warned of congestion (GRT-0115) but $report lists no overflowing tile and net"
  }
  set nets [lsort -unique $nets]
  set untouched [lmap net $nets {
    expr {[dict exists $touched $net] || [dict exists $touched [string map {\\ {}} $net]] ? [continue] : $net}
  }]
  set names [join [lrange $nets 0 9] " "]
  if {[llength $nets] > 10} {
    append names " and [expr {[llength $nets] - 10}] more"
  }
  set summary "$tiles tiles over capacity, overflow $overflow, on [llength $nets] nets ($names)"
  if {[llength $untouched] > 0} {
    append summary ", [llength $untouched] of them not touched by the repair"
  }
  if {$::env(ROUTE_ALLOW_OVERFLOW) ne "1"} {
    fail "global route of the touched nets overflows: $summary (see $report)"
  }
  layout_log "global route of the touched nets overflows: $summary, left to the detailed router (see $report)"
  return $nets
}


# Clock tree queries

# Mean clock arrival, midway between early and late, over the register clock pins of one clock
proc register_arrival {clock scene} {
  sta::find_timing_cmd 0
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $master] || [string match *gcp* $master]} {
      continue
    }
    set late [get_property -scene $scene $pin arrival_max_rise]
    set early [get_property -scene $scene $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {$count == 0} {
    fail "no register of $clock has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# Latest clock arrival over the SRAM clock pins
proc sram_arrival {scene} {
  sta::find_timing_cmd 0
  set latest ""
  dict for {role inst} [sram_instances] {
    set pin [get_pins [$inst getName]/A_CLK]
    set late [get_property -scene $scene $pin arrival_max_rise]
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  return $latest
}

# Walk a clock from its port through buffers, delay cells and clock gates; returns net -> loads
proc clock_net_loads {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr count
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|[s]?lgcp)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    dict set loads [$net getName] $count
  }
  return $loads
}

# Write the clock figures that the tree must meet, and return the problems found
proc clock_report {file} {
  lassign $::env(SRAM_CLOCK_LEAD) lead_slow lead_fast
  set limits [dict create slow $lead_slow fast $lead_fast]
  set problems {}
  set handle [open $file w]
  foreach scene {slow fast} {
    set clk [register_arrival clk $scene]
    set aclk [register_arrival aclk $scene]
    set sram [sram_arrival $scene]
    set lead [expr {$clk - $sram}]
    puts $handle [format "%s: clk registers %.3f ns, aclk registers %.3f ns, latest SRAM %.3f ns" \
      $scene $clk $aclk $sram]
    puts $handle [format "%s: SRAM lead %.3f ns (needs %.2f), clk to aclk %.3f ns (limit 0.30)" \
      $scene $lead [dict get $limits $scene] [expr {$aclk - $clk}]]
    if {$lead < [dict get $limits $scene]} {
      lappend problems [format "SRAM lead %.3f ns at %s" $lead $scene]
    }
    if {abs($aclk - $clk) > 0.3} {
      lappend problems [format "clk and aclk %.3f ns apart at %s" [expr {$aclk - $clk}] $scene]
    }
  }
  foreach port {clk aclk} {
    set widest 0
    dict for {net count} [clock_net_loads $port] {
      set widest [expr {max($widest, $count)}]
      if {$count > 8} {
        lappend problems "clock net $net has $count loads"
      }
    }
    puts $handle "$port: largest clock net fanout $widest"
  }
  close $handle
  return $problems
}

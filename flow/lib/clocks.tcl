# Clock tree queries

# Mean clock arrival of a clock's registers at one corner, in ns. This is the measure that the
# port budgets count from, taken from the sign-off helpers that the SDC sources.
proc register_arrival {clock scene} {
  if {[info commands mean_clock_arrival] eq ""} {
    fail "mean_clock_arrival is missing; the SDC must source the sign-off helpers"
  }
  return [mean_clock_arrival $clock $scene]
}

# Latest clock arrival over the SRAM clock pins at one corner, in ns, midway early to late
proc sram_arrival {scene} {
  set latest ""
  dict for {role inst} [sram_instances] {
    set pin [get_pins [$inst getName]/A_CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $scene]} {
      fail "[$inst getName]/A_CLK has no clk arrival at $scene"
    }
    set arrival [sta::time_sta_ui [dict get $times clk $scene]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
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

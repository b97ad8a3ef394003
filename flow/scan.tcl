# Scan insertion

source [file join [file dirname [info script]] lib common.tcl]

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_flop {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE_N GATE}} {
      return [expr {![string match *gcp* [$master getName]]}]
    }
  }
  return 0
}

if {$::env(SCAN_STEP) eq "replace"} {
  load_stage 1_3_macros
  set block [ord::get_db_block]

  # Swap every flop for its scan twin. On IHP this must happen before the power grid exists,
  # since scan_replace crashes on a database with one.
  scan_replace

  set scan 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
      incr scan
    } elseif {[is_flop $master]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $plain] > 0} {
    puts "  [join [lrange $plain 0 9] "\n  "]"
    fail "[llength $plain] storage cells have no scan twin"
  }
  layout_log "$scan flops replaced by scan flops"
  save_stage 1_4_scan
  exit
}

load_stage 2_1_global
set block [ord::get_db_block]

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_root {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $inverted]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $name]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_buf_* $name]} {
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*gcp_* $name]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [list "" $inverted]
    }
  }
}

# Trace a data pin back through buffers to an input port
proc data_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# The clock group of a flop: the net on its clock pin, which is the clock gate's output for a
# gated register, and for the lanes' product and result registers, which the clock tree stage
# clocks later through sink buffers of their own (the same names as flow/cts.tcl's delay_sinks),
# that net with a mark. Chain hops between groups cross clock branches whose arrivals the tree
# does not balance: on trial S6's clock tree, 370 of the 713 hold delay cells sat on scan inputs,
# nearly all between flops of different gates (0.17 to 0.47 ns of skew at the fast corner).
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set group [expr {$net eq "NULL" ? "" : [$net getName]}]
  set name [$inst getName]
  if {[regexp {^u_lane\\?\[[0-9]+\\?\]\.product\\?\[} $name] || [regexp {^lane_result\\?\[} $name]} {
    append group " late"
  }
  return $group
}

# Sort the flops of each clock and find the synchronizer first stages
set domains [dict create]
set first_stages {}
set async_ports $::env(SCAN_ASYNC_PORTS)
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] port inverted
  if {$port eq "" || $inverted} {
    fail "[$inst getName] is not clocked on the rising edge of a clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y [clock_group $inst]]
  if {[data_port [$inst findITerm D]] in $async_ports} {
    lappend first_stages $inst
  }
}
layout_log "[llength $first_stages] synchronizer first stages"

# Order flops as a U within a slice: up the west half and down the east half, in bands
proc order_slice {flops band} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set ordered {}
  foreach {half direction} [list $west 1 $east -1] {
    set keyed {}
    foreach flop $half {
      set row [expr {[lindex $flop 2] / $band}]
      set x [lindex $flop 1]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list [expr {$direction * $row}] $along $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  set penalty [dbu $::env(SCAN_GROUP_PENALTY)]
  if {$penalty <= 0} {
    return [lmap flop $ordered {lindex $flop 0}]
  }
  # From the U's first flop, go each time to the nearest flop left (Manhattan), counting a flop of
  # another clock group SCAN_GROUP_PENALTY um further away than it lies
  set left [lrange $ordered 1 end]
  set current [lindex $ordered 0]
  set result [list [lindex $current 0]]
  while {[llength $left] > 0} {
    lassign $current - cx cy cgroup
    set best -1
    set best_cost 0
    set index 0
    foreach flop $left {
      lassign $flop - x y group
      set cost [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$group ne $cgroup} {
        incr cost $penalty
      }
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend result [lindex $current 0]
  }
  return $result
}

# Split a clock's flops into chains of equal length by x, then order each chain
proc make_chains {flops count band} {
  set sorted [lsort -integer -index 1 $flops]
  set total [llength $sorted]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend chains [order_slice [lrange $sorted $first $last] $band]
  }
  return $chains
}

set chain_count $::env(SCAN_CHAINS)
set aclk_chains $::env(SCAN_CHAINS_ACLK)
set band [dbu 15.12]
foreach port [dict keys $domains] {
  if {$port ni {clk aclk}} {
    fail "flops on unexpected clock port $port"
  }
}
set chains [concat \
  [make_chains [dict get $domains clk] [expr {$chain_count - $aclk_chains}] $band] \
  [make_chains [dict get $domains aclk] $aclk_chains $band]]

# Keep each chain from ending on a synchronizer's first stage
set moved 0
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set end [expr {[llength $chain] - 1}]
  while {[lindex $chain $end] in $first_stages} {
    incr end -1
  }
  if {$end != [llength $chain] - 1} {
    set tail [lrange $chain [expr {$end + 1}] end]
    set chain [concat [lrange $chain 0 [expr {$end - 1}]] $tail [lindex $chain $end]]
    lset chains $k $chain
    incr moved
  }
}
layout_log "$moved chains reordered to end away from a synchronizer"

# Find a bus port bit, whether the netlist kept the bus or escaped each bit's name
proc find_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  return $bterm
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [find_port $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Hand a scan output port from its tie cell to the last flop of its chain
proc drive_port {name net} {
  set bterm [find_port $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match sg13g2_tie* [$master getName]]} {
        fail "$name is driven by [[$iterm getInst] getName], not a tie cell"
      }
    }
    $bterm disconnect
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  $bterm connect $net
}

# Stitch the chains and the scan enable
set enable [port_net scan_en]
set report [open [report_file scan_chains.txt] w]
set index 0
foreach chain $chains {
  set source [port_net "scan_in\[$index\]"]
  set length 0.0
  set previous ""
  set crossings 0
  foreach inst $chain {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $source
    if {$previous ne ""} {
      lassign [$inst getLocation] x y
      lassign [$previous getLocation] px py
      set length [expr {$length + [microns [expr {abs($x - $px) + abs($y - $py)}]]}]
      if {[clock_group $inst] ne [clock_group $previous]} {
        incr crossings
      }
    }
    set source [output_net $inst]
    set previous $inst
  }
  drive_port "scan_out\[$index\]" $source
  set clock [lindex [clock_root [[lindex $chain 0] findITerm CLK]] 0]
  puts $report "chain $index clock $clock length [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  layout_log [format "chain %d on %s: %d flops, %.0f um between flops, %d hops between clock groups" \
    $index $clock [llength $chain] $length $crossings]
  incr index
}
close $report

# Check that every scan flop sits on exactly one chain with the enable connected
set loose 0
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  fail "$loose scan pins are unconnected"
}
check_constraints stitched
save_stage 2_2_stitched

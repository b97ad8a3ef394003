# Clock tree

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib clocks.tcl]

load_stage 2_place
set block [ord::get_db_block]
set_dont_use $::env(LAYOUT_DONT_USE)
set macros [sram_instances]

# Take the SRAM clock pins off the register tree; they get a branch of their own below
set sram_pins {}
dict for {role inst} $macros {
  set iterm [$inst findITerm A_CLK]
  lappend sram_pins $role $iterm
  $iterm disconnect
}

# Build the clk and aclk register trees. IHP's Liberty limits every net to 8 loads, the tree too,
# so clusters hold at most 8 sinks.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -tree_buf $::env(CTS_TREE_BUFFER) -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets \
  {*}[expr {$::env(CTS_DUMMY_LOADS) ? "" : "-dont_use_dummy_load"}]

# The SRAM column blocks Metal1 to Metal4 and leaves only horizontal Metal5 above it, so each
# channel opens only to the west, and a clock net between two channels goes out of one channel's
# mouth and into the other's. Move every tree buffer that lies east of the column's west edge and
# drives loads in more than one place (two channels, or a channel and the logic west of the
# column) to that edge, at the same height. A buffer whose loads all lie in one other channel moves
# to the middle of its loads: run P12 moved such buffers to the edge too, and the history write
# data registers then hung on 600 um of clock wire (165 ps of clock slew at the typical corner,
# against 150). A buffer whose loads are all in its channel or west of the column stays where the
# tree builder put it.
proc pull_tree_buffers_west {macros} {
  set block [ord::get_db_block]
  set edge [tcl::mathfunc::min {*}[lmap {role inst} $macros {[$inst getBBox] xMin}]]
  set target [expr {$edge - [dbu 12.0]}]
  set bottoms [lsort -integer [lmap {role inst} $macros {[$inst getBBox] yMin}]]
  # Channel of a point east of the edge: the count of SRAM bottoms at or below it
  proc channel_of {x y edge bottoms} {
    if {$x < $edge} {
      return west
    }
    set index 0
    foreach bottom $bottoms {
      if {$y >= $bottom} {
        incr index
      }
    }
    return $index
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x + [[$inst getMaster] getWidth] <= $edge} {
      continue
    }
    set own [channel_of $x $y $edge $bottoms]
    set output [$inst findITerm X]
    set away 0
    set places {}
    set sum_x 0
    set sum_y 0
    set loads 0
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] - lx ly
        set other [channel_of $lx $ly $edge $bottoms]
        if {$other ni $places} {
          lappend places $other
        }
        if {$other ne "west" && $other ne $own} {
          set away 1
        }
        set sum_x [expr {$sum_x + $lx}]
        set sum_y [expr {$sum_y + $ly}]
        incr loads
      }
    }
    if {$away && [llength $places] == 1} {
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {max($edge, $sum_x / $loads - $width / 2)}] [expr {$sum_y / $loads}]
      incr moved
    } elseif {$away} {
      $inst setLocation [expr {$target - [[$inst getMaster] getWidth]}] $y
      incr moved
    }
  }
  return $moved
}
layout_log "[pull_tree_buffers_west $macros] tree buffers moved to the SRAM column's west edge or to their loads"

# Give every group of register clock pins that lies far from its clock net's driver a sink buffer
# of its own beside it. The tree builder hung u_gain_memory.capture_q[60] of run P12 on a net of
# the tree's sixth level, 1.1 mm from its driver at the column's edge, beside the leaf buffers of
# that net, and its clock pin saw 238 ps of slew at the typical corner against 150; the new buffer
# is the same cell as the leaf buffers beside it, so the register keeps its depth in the tree. The
# register file's entry clocks reach 32 registers spread along the file, and the tree builder left
# nets of 4 registers on about 1.2 mm of wire: entry[268] of run P12, 241 um from its driver on a
# net of 239 fF of wire, saw 149 ps. There the far registers come one buffer later than the near
# ones on the same net.
proc buffer_far_clock_sinks {reach diameter master} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far [list $x $y [get_pins [$iterm getName]]]
      }
    }
    # Group the far pins greedily: each group holds the pins within the diameter of its first one
    while {[llength $far] > 0} {
      lassign [lindex $far 0] fx fy
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink x y
        if {[llength $group] < 8 && abs($x - $fx) + abs($y - $fy) <= $diameter} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set buffer clock_sink_buffer_$count
      set made [insert_buffer -net [get_nets [$net getName]] -load_pins [lmap sink $group {lindex $sink 2}] \
        -buffer_cell $master -buffer_name $buffer -net_name ${buffer}_net \
        -location [list [microns $x] [microns $y]]]
      # The resizer makes the names unique with a suffix, so take the buffer that it returns
      set inst [sta::sta_to_db_inst $made]
      if {$inst eq "NULL" || $inst eq ""} {
        fail "insert_buffer made no $buffer on [$net getName]"
      }
      [[$inst findITerm X] getNet] setSigType CLOCK
      incr count
    }
  }
  return $count
}
set far [buffer_far_clock_sinks [dbu $::env(CTS_SINK_REACH)] [dbu $::env(CTS_CLUSTER_DIAMETER)] $::env(CTS_SINK_BUFFER)]
layout_log "$far sink buffers beside register clock pins more than $::env(CTS_SINK_REACH) um from their clock driver"

# Size down the tree's last level where it drives registers alone
# The tree builder clusters sinks under sink buffers only on the ungated trees. Under each clock
# gate it drove the registers from inner buffers (sg13g2_buf_8), and trial S1's 104 gates took the
# tree from 1,928 cells and 40,641 um2 (run R2) to 2,300 cells and 52,953 um2, 2,157 of them
# sg13g2_buf_8. A buffer that drives at most a cluster's registers within CTS_DOWNSIZE_SPAN um
# (half-perimeter, its own pin included) gets the sink buffer's cell.
proc downsize_register_drivers {tree_master sink_master cluster span} {
  set block [ord::get_db_block]
  set sink [[ord::get_db] findMaster $sink_master]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne $tree_master} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] - 1 > $cluster} {
      continue
    }
    lassign [[$inst findITerm X] getAvgXY] - x0 y0
    set x1 $x0
    set y1 $y0
    set registers 1
    foreach iterm $loads {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]} {
        set registers 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    if {!$registers || ($x1 - $x0) + ($y1 - $y0) > $span} {
      continue
    }
    if {![$inst swapMaster $sink]} {
      fail "cannot swap [$inst getName] to $sink_master"
    }
    incr count
  }
  return $count
}
set downsized [downsize_register_drivers $::env(CTS_TREE_BUFFER) $::env(CTS_SINK_BUFFER) \
  $::env(CTS_CLUSTER_SIZE) [dbu $::env(CTS_DOWNSIZE_SPAN)]]
layout_log "$downsized tree buffers that drive only registers set to $::env(CTS_SINK_BUFFER)"

# Split every clock net over 8 loads into groups of 8 behind buffers of their own. The tree
# builder leaves the root of a small gated branch driving all its sinks (16 on one history gate).
proc split_wide_clock_nets {port} {
  set count 0
  dict for {name loads} [clock_net_loads $port] {
    if {$loads <= 8} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $x $y [get_pins [$iterm getName]]]
      }
    }
    set sinks [lsort -integer -index 1 [lsort -integer -index 0 $sinks]]
    for {set first 0} {$first < [llength $sinks]} {incr first 8} {
      set group [lrange $sinks $first [expr {$first + 7}]]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set buffer clock_split_${port}_$count
      insert_buffer -net [get_nets $name] -load_pins [lmap sink $group {lindex $sink 2}] \
        -buffer_cell sg13g2_buf_4 -buffer_name $buffer -net_name ${buffer}_net \
        -location [list [microns $x] [microns $y]]
      incr count
    }
  }
  return $count
}

# Place a buffer at a point and drive it from a net; returns the buffer's output net
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Drive a net along a Manhattan path with repeaters no further apart than the given step
proc buffer_path {prefix input points step} {
  set net $input
  set index 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    if {$length == 0} {
      continue
    }
    set pieces [expr {max(1, int(ceil($length / $step)))}]
    for {set k 1} {$k <= $pieces} {incr k} {
      set px [expr {$x + ($to_x - $x) * $k / double($pieces)}]
      set py [expr {$y + ($to_y - $y) * $k / double($pieces)}]
      set net [add_buffer ${prefix}_$index sg13g2_buf_8 $px $py $net]
      incr index
    }
    set x $to_x
    set y $to_y
  }
  return $net
}

# Branch the SRAM clock off the port: a spine up the west side of the SRAM column with one tap
# per channel, and a leaf buffer at the clock pins in each channel.
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [microns [$port_box xCenter]]
set core [$block getCoreArea]
set port_y [expr {[microns [$core yMin]] + 2.0}]
set spine_x [expr {[microns [[[dict get $macros gain_i] getBBox] xMin]] - 10.0}]
set step 200.0
set net [$port getNet]
set previous [list $port_x $port_y]
# One tap a channel, from the south; each leaf runs along its channel a little below the pin edge
foreach role {history_1 history_0 state gain_q gain_i} {
  set iterm [dict get $sram_pins $role]
  lassign [$iterm getAvgXY] - px py
  set pin_x [microns $px]
  set sram_box [[dict get $macros $role] getBBox]
  if {[pin_side [dict get $macros $role]] eq "north"} {
    set channel_y [expr {[microns [$sram_box yMax]] + 2 * $::env(MACRO_HALO)}]
  } else {
    set channel_y [expr {[microns [$sram_box yMin]] - 2 * $::env(MACRO_HALO)}]
  }
  set tap [list $spine_x $channel_y]
  set corner [list $spine_x [lindex $previous 1]]
  set net [buffer_path sram_clock_$role $net [list $previous $corner $tap] $step]
  set leaf [buffer_path sram_clock_${role}_leaf $net [list $tap [list $pin_x $channel_y]] $step]
  $iterm connect $leaf
  set previous $tap
}

# Delay the register tree at its root until it lags the SRAMs by the lead at both corners,
# and delay whichever of clk and aclk is earlier until the two are within 0.3 ns
# The fast lead gets 0.12 ns over its limit, since the extracted tree of trial T4 came out 0.088 ns
# shorter on the lead at the fast corner than this stage's estimate.
# Each delay cell goes one row further north of the port than the last, so legalization leaves the
# chain in place (run P9's first try stacked 15 at one point and aclk came out 0.4 ns later after
# legalization). A gap of more than 1.5 ns takes the slowest delay cell.
proc delay_root {port name gap} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match sram_clock_* [[$iterm getInst] getName]]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  set box [$bterm getBBox]
  set cell [expr {$gap > 1.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
  incr ::delay_cells
  insert_buffer -net [get_nets [$net getName]] -load_pins $loads \
    -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
    -location [list [microns [$box xCenter]] [expr {[microns [$box yMax]] + 8.0 + 3.78 * $::delay_cells}]]
}
set ::delay_cells 0

lassign $::env(SRAM_CLOCK_LEAD) lead_slow lead_fast
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set added 0
while {1} {
  set clk_slow [register_arrival clk slow]
  set clk_fast [register_arrival clk fast]
  set aclk_slow [register_arrival aclk slow]
  set aclk_fast [register_arrival aclk fast]
  set short_slow [expr {$lead_slow + 0.05 - ($clk_slow - [sram_arrival slow])}]
  set short_fast [expr {$lead_fast + 0.12 - ($clk_fast - [sram_arrival fast])}]
  layout_log [format "clk %.3f/%.3f ns, aclk %.3f/%.3f ns, SRAM lead short by %.3f/%.3f ns (slow/fast)" \
    $clk_slow $clk_fast $aclk_slow $aclk_fast $short_slow $short_fast]
  if {$added >= 24} {
    fail "clock roots still need delay after $added delay cells"
  }
  if {$short_slow > 0 || $short_fast > 0} {
    delay_root clk clock_delay_clk_$added [expr {max($short_slow, 0)}]
  } elseif {$clk_slow - $aclk_slow > 0.2 || $clk_fast - $aclk_fast > 0.2} {
    delay_root aclk clock_delay_aclk_$added [expr {$clk_slow - $aclk_slow}]
  } elseif {$aclk_slow - $clk_slow > 0.2 || $aclk_fast - $clk_fast > 0.2} {
    delay_root clk clock_delay_clk_$added [expr {$aclk_slow - $clk_slow}]
  } else {
    break
  }
  incr added
  estimate_parasitics -placement
}
layout_log "$added delay cells at the clock roots"
read_constraints

set split [expr {[split_wide_clock_nets clk] + [split_wide_clock_nets aclk]}]
layout_log "$split buffers split clock nets over 8 loads"
estimate_parasitics -placement

# Clock the lanes' product and result registers late
# M2 and A3 are the lanes' deepest stages, and the stages that start at their registers have time
# to spare at 130 MHz (run G1: product into A1 +0.525 ns, no lane result path below +1 ns), so
# the registers of each leaf net get a chain of sink buffers of their own.
proc delay_sinks {pattern stages master} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lassign [$clock getAvgXY] - x y
    dict lappend groups [[$clock getNet] getName] [list $x $y [get_pins [$clock getName]]]
  }
  set count 0
  dict for {net sinks} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set pins [lmap sink $sinks {lindex $sink 2}]
    set current $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer lane_clock_delay_$::lane_clock_delays
      incr ::lane_clock_delays
      set made [insert_buffer -net [get_nets $current] -load_pins $pins -buffer_cell $master \
        -buffer_name $buffer -net_name ${buffer}_net -location [list [microns $x] [microns $y]]]
      set inst [sta::sta_to_db_inst $made]
      if {$inst eq "NULL" || $inst eq ""} {
        fail "insert_buffer made no $buffer on $current"
      }
      set output [[$inst findITerm X] getNet]
      $output setSigType CLOCK
      set current [$output getName]
      incr count
    }
  }
  return $count
}
set ::lane_clock_delays 0
if {$::env(LANE_CLOCK_DELAY_STAGES) > 0} {
  set stages $::env(LANE_CLOCK_DELAY_STAGES)
  # The database escapes the brackets of these names
  set delayed [expr {[delay_sinks {^u_lane\\?\[[0-9]+\\?\]\.product\\?\[} $stages $::env(CTS_SINK_BUFFER)] +
    [delay_sinks {^lane_result\\?\[} $stages $::env(CTS_SINK_BUFFER)]}]
  if {$delayed == 0} {
    fail "no lane product or result register found to clock late"
  }
  layout_log "$delayed sink buffers clock the lanes' product and result registers late"
}

# Legalize the tree and repair with the tree's latencies
legalize
estimate_parasitics -placement
repair_setup $::env(PLACE_SETUP_MARGIN)
repair_timing -hold -hold_margin 0.05
legalize
optimize_mirroring

# Trim clk and aclk back together after legalization and repair
# A later aclk is trimmed from 0.1 ns on, since the extraction of trial T4 put aclk 0.166 ns
# (slow) and 0.081 ns (fast) further after clk than this estimate.
for {set trim 0} {$trim < 4} {incr trim} {
  estimate_parasitics -placement
  set gap_slow [expr {[register_arrival aclk slow] - [register_arrival clk slow]}]
  set gap_fast [expr {[register_arrival aclk fast] - [register_arrival clk fast]}]
  layout_log [format "aclk after clk by %.3f/%.3f ns (slow/fast)" $gap_slow $gap_fast]
  if {$gap_slow > 0.1 || $gap_fast > 0.1} {
    delay_root clk clock_trim_clk_$trim $gap_slow
  } elseif {$gap_slow < -0.2 || $gap_fast < -0.2} {
    delay_root aclk clock_trim_aclk_$trim [expr {-$gap_slow}]
  } else {
    break
  }
  legalize
}

global_connect
check_placement -verbose -report_file_name [report_file cts.check_placement.rpt]
check_macros
check_supply_pins
estimate_parasitics -placement

# Check the lead, the balance and the fanout of the finished tree
set problems [clock_report [report_file cts.clocks.rpt]]
puts [exec cat [report_file cts.clocks.rpt]]
write_report cts.timing.rpt {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
  report_clock_skew
  report_tns -max
  report_tns -min
}
layout_log [format "setup slack %.3f ns, hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[llength $problems] > 0} {
  fail "clock tree: [join $problems {; }]"
}
save_stage 3_cts

# Cell growth by class

read_db $::env(ODB)
set block [ord::get_db_block]

proc microns2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Name patterns of the cells that the flow adds, first match wins
set classes {
  spares      {spare_*}
  {scan and reset trees} {scan_enable_tree_* reset_*_tree_*}
  tree        {clkbuf_* clkload* sram_clock_* clock_delay_* clock_split_* clock_trim_* clock_sink_buffer_* delaybuf_*
               lane_clock_delay_*
               */clkbuf_* */clkload* */clock_sink_buffer_* */delaybuf_*}
  hold        {hold[0-9]* */hold[0-9]*}
  repair      {fanout* wire* load_slew* split* rebuffer* max_cap* place* eco_* */fanout* */wire* */load_slew*
               */split* */rebuffer* */max_cap* */place* */eco_*}
  ports       {input* output*}
  ties        {tie_shared_* kenmare_kf kenmare_kf_[0-9]*}
  antenna     {ANTENNA_* */ANTENNA_*}
}
set scan_flop {sg13g2_sdf*}
set plain_flop sg13g2_dfrbpq_1
set plain_area [microns2 [[ord::get_db] findMaster $plain_flop]]

# Count the placed cells
set counts [dict create]
set areas [dict create]
set scan_count 0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]} {
    continue
  }
  set area [microns2 $master]
  set class synthesized
  foreach {name patterns} $classes {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set class $name
        break
      }
    }
    if {$class ne "synthesized"} {
      break
    }
  }
  if {$class eq "synthesized" && [string match $scan_flop $master_name]} {
    incr scan_count
    set scan_extra [expr {$scan_extra + $area - $plain_area}]
  }
  dict incr counts $class
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
}

# Report against the synthesized netlist
set synth [dict create]
foreach line [split [exec cat $::env(SYNTH_CELLS)] "\n"] {
  if {[regexp {^(\w+)\s+([0-9]+)} $line -> key value]} {
    dict set synth $key $value
  }
}
foreach key {cells buffers ties cell_area} {
  if {![dict exists $synth $key]} {
    puts "cell_classes: FAIL no $key in $::env(SYNTH_CELLS)"
    exit 1
  }
}
set total_count 0
set total_area 0.0
puts [format "%-34s %8s %12s" class cells "area (um2)"]
foreach class {synthesized tree {scan and reset trees} hold repair ports ties antenna spares} {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
  puts [format "%-34s %8d %12.0f" $class $count $area]
}
puts [format "%-34s %8d %12.0f" "all placed cells (no fill)" $total_count $total_area]
set kept [expr {[dict get $synth cells] - [dict get $synth buffers] - [dict get $synth ties]}]
puts [format "%-34s %8d %12.0f" "synthesized, as synthesis gave" [dict get $synth cells] [dict get $synth cell_area]]
puts [format "%-34s %8d" "synthesized, less ABC buffers and ties" $kept]
puts [format "%-34s %8d %12.0f" "scan flops (area over $plain_flop)" $scan_count $scan_extra]
set removed [expr {[dict get $synth buffers] * [microns2 [[ord::get_db] findMaster sg13g2_buf_1]] +
  [dict get $synth ties] * [microns2 [[ord::get_db] findMaster sg13g2_tiehi]]}]
set resized [expr {[dict get $areas synthesized] - ([dict get $synth cell_area] - $removed) - $scan_extra}]
puts [format "%-34s %8s %12.0f" "ABC buffers and ties removed" "" [expr {-$removed}]]
puts [format "%-34s %8s %12.0f" "resizing of synthesized cells" "" $resized]
puts [format "growth %.0f um2 (%.1f%%), %d cells" [expr {$total_area - [dict get $synth cell_area]}] \
  [expr {100.0 * ($total_area / [dict get $synth cell_area] - 1)}] [expr {$total_count - [dict get $synth cells]}]]
if {[dict get $counts synthesized] > $kept} {
  puts "cell_classes: FAIL [expr {[dict get $counts synthesized] - $kept}] added cells match no class"
  exit 1
}

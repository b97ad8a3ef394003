# Scan enable and reset trees

# Load pins of one name, by net, on nets that no tie cell drives
proc tree_sinks {pin_name} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend nets [$net getName] $iterm
  }
  return $nets
}

# Clock port of a register, traced back through buffers, inverters and clock gates
proc sink_clock {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$gate findITerm A]
    }
  }
  return none
}

# Split points {x y iterm} into clusters of at most size points. Each cut runs across the longer
# side of the points' bounding box and gives each side its share of the clusters, so the clusters
# come out of even size. With a diameter (Manhattan span of the bounding box, in database units),
# a cluster wider than it is split further.
proc cluster_points {points size diameter} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count <= $size && ($diameter <= 0 || $width + $height <= $diameter || $count == 1)} {
    return [list $points]
  }
  set clusters [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {round(double($count) * ($clusters / 2) / $clusters)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  return [concat [cluster_points [lrange $sorted 0 [expr {$first - 1}]] $size $diameter] \
    [cluster_points [lrange $sorted $first end] $size $diameter]]
}

# Create a buffer centred on a point, driving a new net; returns the buffer
proc tree_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no tree buffer master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  return $inst
}

# Build a buffer tree from a net to some of its load pins. The sinks are clustered by location,
# a buffer at each cluster's centre of gravity drives it, and the buffers are clustered again
# level by level until TREE_CLUSTER_SIZE of them are left, which a root buffer beside the net's
# driver drives. Leaf clusters also keep within TREE_CLUSTER_DIAMETER um. Cells: the leaf buffer,
# the inner buffer and the root buffer. Every net of the tree and every buffer below the root is
# dont_touch, so that the repairs leave it alone. Returns {buffers levels}.
proc build_tree {net_name sinks prefix cells} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  lassign $cells leaf inner root
  set size $::env(TREE_CLUSTER_SIZE)
  set diameter [dbu $::env(TREE_CLUSTER_DIAMETER)]
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    lappend points [list $x $y $iterm]
  }
  set level 0
  set buffers {}
  while {[llength $points] > $size || $level == 0} {
    set next {}
    set index 0
    foreach cluster [cluster_points $points $size [expr {$level == 0 ? $diameter : 0}]] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
      set buffer [tree_buffer ${prefix}_${level}_$index [expr {$level == 0 ? $leaf : $inner}] $x $y]
      set output [[$buffer findITerm X] getNet]
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $output
      }
      lassign [[$buffer findITerm A] getAvgXY] - x y
      lappend next [list $x $y [$buffer findITerm A]]
      lappend buffers $buffer
      incr index
    }
    set points $next
    incr level
  }

  # Drive the top level from a root buffer beside the driver
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] - x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [tree_buffer ${prefix}_root $root $x $y]
  set output [[$buffer findITerm X] getNet]
  foreach point $points {
    [lindex $point 2] connect $output
  }
  [$buffer findITerm A] connect $net
  lappend buffers $buffer

  # Keep the repairs off the tree, once it and its supplies are connected (global_connect refuses
  # a dont_touch cell). The root buffer itself stays free, because repair_design buffers the
  # driver's other loads and stops on a dont_touch load pin (RSZ-3006).
  global_connect
  foreach inst $buffers {
    if {$inst ne $buffer} {
      $inst setDoNotTouch 1
    }
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  return [list [llength $buffers] [incr level]]
}

# Latency of a tree at the slow corner, from its root buffer's input to each sink, and the worst
# slack of the sinks' checks at both corners (setup or recovery, hold or removal); returns
# {shortest longest setup hold} in ns
proc tree_figures {prefix} {
  set root_pin ${prefix}_root/A
  set sink_pins [get_pins -of_objects [get_nets ${prefix}_0_*_net] -filter "direction == input"]
  set shortest 1e9
  set longest -1e9
  set setup 1e9
  foreach path_end [find_timing_paths -path_delay max -to $sink_pins -group_path_count [llength $sink_pins] \
                      -endpoint_path_count 1] {
    set setup [expr {min($setup, [get_property $path_end slack])}]
    set start ""
    set end ""
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq $root_pin} {
        set start [get_property $point arrival]
      }
      set end [get_property $point arrival]
    }
    if {$start ne ""} {
      set shortest [expr {min($shortest, $end - $start)}]
      set longest [expr {max($longest, $end - $start)}]
    }
  }
  set hold 1e9
  foreach path_end [find_timing_paths -path_delay min -to $sink_pins -group_path_count [llength $sink_pins] \
                      -endpoint_path_count 1] {
    set hold [expr {min($hold, [get_property $path_end slack])}]
  }
  return [list $shortest $longest $setup $hold]
}

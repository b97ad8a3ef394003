# Layout session procedures

set ::layout_dir $::env(LAYOUT_DIR)
set ::report_dir [file join $::layout_dir reports]
file mkdir $::report_dir
set_thread_count $::env(LAYOUT_THREADS)
source [file join [file dirname [info script]] checks.tcl]

proc layout_log {message} {
  puts "layout: $message"
}

# Stop the stage, keeping the database as it stood for a look in the GUI
proc fail {message} {
  puts "layout: FAIL $message"
  if {[ord::get_db_block] ne "NULL"} {
    write_db [file join $::layout_dir failed.odb]
    puts "layout: database as it stood in [file join $::layout_dir failed.odb]"
  }
  error $message
}

# Read the kit's cells and both timing corners
proc read_views {{with_lef 1}} {
  if {$with_lef} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
  }
  define_corners slow fast
  foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
  }
}

# Read the flow SDC, failing on any warning it raises
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $text]
  if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings while reading $::env(FLOW_SDC)"
  }
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  calibrate_wire_capacitance
}

# The kit's wire model (its setRC.tcl, a correlation on other designs) reads this block's wire
# capacitance low. The flow's extraction of run P12's routed database (nominal rules, capacitance
# scaled by 1.12 at the slow corner and 0.88 at the fast one), fitted over the 19,722 signal nets
# longer than 20 um against each net's routed length on each layer, gives 0.208, 0.198, 0.224 and
# 0.211 fF/um at the slow corner on Metal2 to Metal5, against the model's 0.169, 0.183, 0.166 and
# 0.086: Metal5, a quarter of the wire and most of the long nets, at 2.5 times the model. The
# global route's estimates of the nets of 100 to 200 fF read 1.5 times low, and its setup of
# -0.565 ns came out at -2.551 ns on the extraction. The placement estimate (one average wire)
# read 607 pF over all signal nets, where the extraction read 774 pF (1.275; 1.35 on nets of 100
# to 200 fF). The resistance per um of estimated length came out at 0.91 of the model's (median of
# 3,073 nets), so the resistances stand. Every estimate therefore takes the layer capacitances of
# EXTRACTED_LAYER_CAPACITANCE at the slow corner and the same times 0.88 / 1.12 at the fast one,
# and the average wire's capacitance times SLOW_WIRE_CAP_SCALE at the slow corner (at the fast
# one the ratio is 1.275 x 0.88 / 1.12 = 1.00, and the model's stands). The resistances and
# Metal1 are read from the kit's file, not copied.
proc calibrate_wire_capacitance {} {
  set file [file join $::env(PLATFORM_DIR) setRC.tcl]
  set extracted [dict create {*}$::env(EXTRACTED_LAYER_CAPACITANCE)]
  set layers 0
  set wires 0
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
      if {[dict exists $extracted $layer]} {
        set slow [dict get $extracted $layer]
        set_layer_rc -layer $layer -resistance $r -capacitance $slow -corner slow
        set_layer_rc -layer $layer -resistance $r -capacitance [expr {$slow * 0.88 / 1.12}] -corner fast
        dict unset extracted $layer
      }
      incr layers
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind r c]} {
      set_wire_rc $kind -resistance $r -capacitance [expr {$c * $::env(SLOW_WIRE_CAP_SCALE)}] -corner slow
      incr wires
    } elseif {[regexp {^\s*set_(layer|wire)_rc\s} $line] && ![regexp {^\s*set_layer_rc\s+-via\s} $line]} {
      fail "unparsed wire model line in $file: $line"
    }
  }
  if {$layers != 5 || $wires != 2 || [dict size $extracted] > 0} {
    fail "wire model in $file: $layers of 5 layers, $wires of 2 wires, no layer for [dict keys $extracted]"
  }
}

# Open a checkpoint with views and constraints
proc load_stage {name} {
  read_views 0
  read_db [file join $::layout_dir $name.odb]
  read_constraints
  layout_log "loaded $name.odb"
}

proc save_stage {name} {
  write_db [file join $::layout_dir $name.odb]
  layout_log "wrote $name.odb"
}

proc report_file {name} {
  return [file join $::report_dir $name]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Write a report through a redirection
proc write_report {name script} {
  set file [report_file $name]
  sta::redirect_file_begin $file
  set status [catch {uplevel 1 $script} result]
  sta::redirect_file_end
  if {$status} {
    error $result
  }
  layout_log "report $file"
}

# Share tie cells: every load of the master's output pin gets a tie of its own from synthesis and
# repair_tie_fanout, which ignores -max_fanout here. Gather the load pins by their own position
# (an SRAM pin where it lies on the SRAM's edge, not at the SRAM's origin) into square bins of
# bin_um, split each bin into groups of at most max_fanout pins, drive each group from one new tie
# at its centre, and remove the old ties. Every tie net then stays inside one bin. A tie that
# drives a port, or a spare group's own (dont_touch), is left alone. Returns the counts of ties
# replaced and of new ties.
proc share_tie_cells {master_name pin_name max_fanout bin_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set bin [expr {int($bin_um * [$block getDbUnitsPerMicron])}]
  set bins [dict create]
  set old {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm $pin_name]
    set net [$output getNet]
    # A tie that drives a port keeps its own net
    if {$net ne "NULL" && $net ne "" && [llength [$net getBTerms]] > 0} {
      continue
    }
    lappend old $inst
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y $iterm]
    }
  }
  foreach inst $old {
    set net [[$inst findITerm $pin_name] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne ""} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  set count 0
  foreach key [lsort [dict keys $bins]] {
    set loads [lsort -integer -index 0 [lsort -integer -index 1 [dict get $bins $key]]]
    set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set name tie_shared_${master_name}_$count
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm $pin_name] connect $net
      foreach load $group {
        [lindex $load 2] connect $net
      }
      incr count
    }
  }
  return [list [llength $old] $count]
}

# Remove the chains of rebuffer cells that repair_timing strings on side paths (dozens of
# sg13g2_buf_1 in series, each with one load, which later become critical themselves). A rebuffer
# cell is in a chain when its driver or its only load is another rebuffer cell. Returns the count.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set chained 0
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && $input ne ""} {
      set driver [$input getFirstOutput]
      if {$driver ne "NULL" && $driver ne "" && [string match rebuffer* [[$driver getInst] getName]]} {
        set chained 1
      }
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && $output ne ""} {
      set loads [lmap iterm [$output getITerms] {
        expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
      }]
      if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
        set chained 1
      }
    }
    if {$chained} {
      lappend names [$inst getName]
    }
  }
  # remove_buffers with no argument would strip every buffer, the clock tree too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Repair setup to a margin, then take out rebuffer chains and repair again without buffering
proc repair_setup {margin {remove_chains 1}} {
  repair_timing -setup -setup_margin $margin -repair_tns 100
  if {!$remove_chains} {
    return
  }
  set removed [remove_rebuffer_chains]
  layout_log "$removed chained rebuffer cells removed after setup repair"
  if {$removed > 0} {
    repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
  }
}

# Legalize after adding to each fence the cells that lie in it. Buffers, ties and tree cells that
# the flow adds join no group, and an exclusive fence would push them out of their channel.
proc legalize {args} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Cells in the halo between a fence and its SRAM, such as ties and buffers at the SRAM's pins,
  # belong to the fence too
  set reach [dbu [expr {2 * $::env(MACRO_HALO)}]]
  set adopted 0
  set moved 0
  set column [tcl::mathfunc::min {*}[lmap fence $fences {lindex $fence 1}] [[$block getDieArea] xMax]]
  if {[llength $fences] > 0} {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set joined 0
      foreach fence $fences {
        lassign $fence group x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 - $reach && $y < $y1 + $reach} {
          $group addInst $inst
          incr adopted
          set joined 1
          break
        }
      }
      # A cell that repair put over an SRAM, outside every channel, goes to the column's west edge
      if {!$joined && $x >= $column} {
        lassign [$inst getLocation] - y_origin
        $inst setLocation [expr {$column - [[$inst getMaster] getWidth]}] $y_origin
        incr moved
      }
    }
  }
  if {$adopted > 0 || $moved > 0} {
    layout_log "$adopted cells joined the fence they lie in, $moved moved off the SRAM column"
  }
  detailed_placement {*}$args
}

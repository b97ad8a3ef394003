# Repair buffers by net

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {$odb eq "" || ![file readable $odb]} {
  puts "repair_nets: FAIL no readable database (ODB=$odb)"
  exit 1
}
puts "repair_nets: reading $odb"
if {[catch {read_db $odb} message] || [ord::get_db_block] eq "NULL"} {
  puts "repair_nets: FAIL cannot read $odb: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a net back through buffers, inverters and hold delay cells to its root driver
proc root_of {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      return [list [expr {$bterm eq "" ? "undriven" : [$bterm getName]}] [$net getName] NULL]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return [list [$inst getName] [$net getName] $inst]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
}

# Find the repair cells, leaving out names of the tree, hold and spare classes and the scan
# enable and reset trees
set repair_patterns {fanout* wire* load_slew* split* rebuffer* max_cap* place* eco_* */fanout* */wire* */load_slew*
  */split* */rebuffer* */max_cap* */place* */eco_*}
set earlier_patterns {clkbuf_* clkload* sram_clock_* clock_delay_* clock_split_* clock_trim_* clock_sink_buffer_*
  delaybuf_* lane_clock_delay_* */clkbuf_* */clkload* */clock_sink_buffer_* hold* */hold* spare_*
  scan_enable_tree_* reset_*_tree_*}
set repair_cells {}
set tree_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(scan_enable|reset_\w+?)_tree_} $name -> tree]} {
    dict incr tree_cells $tree
  }
  set repair 0
  foreach pattern $repair_patterns {
    if {[string match $pattern $name]} {
      set repair 1
      break
    }
  }
  foreach pattern $earlier_patterns {
    if {[string match $pattern $name]} {
      set repair 0
      break
    }
  }
  if {$repair} {
    lappend repair_cells $inst
  }
}
puts "repair_nets: [llength $repair_cells] repair cells"
dict for {tree count} $tree_cells {
  puts "repair_nets: $count buffers in the designed tree $tree"
}
if {[llength $repair_cells] == 0} {
  puts "repair_nets: FAIL no repair cells in $odb"
  exit 1
}

# Mark the roots of the clock gate enables
set enable_roots [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    dict set enable_roots [lindex [root_of [[$inst findITerm GATE] getNet]] 1] 1
  }
}
puts "repair_nets: [dict size $enable_roots] clock gate enable roots"

# Classify every repair cell by its root
set reset_ports {rst_n aresetn}
set select_pattern {^(u_register_file/|read_select|write_select|load_source|load_write_select|lane_result_write_select)}
set reset_roots [dict create]
set counts [dict create]
set areas [dict create]
set nets [dict create]
set roots [dict create]
puts "repair_nets: tracing"
foreach inst $repair_cells {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
    set class "ECO logic"
    set root [list [$inst getName] [$inst getName] NULL]
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set root [root_of [$iterm getNet]]
        break
      }
    }
    lassign $root root_name root_net root_inst

    # A root gate fed by a reset port or a synchronizer flop is a synchronizer's scan mode mux.
    # Flops are left out, because the scan chain reaches them from the synchronizer too.
    if {$root_inst ne "NULL" && ![dict exists $reset_roots $root_net]} {
      dict set reset_roots $root_net 0
      set inputs [expr {[string match sg13g2_*df* [[$root_inst getMaster] getName]] ? {} : [$root_inst getITerms]}]
      foreach iterm $inputs {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set upstream [lindex [root_of [$iterm getNet]] 0]
          if {$upstream in $reset_ports || [string match *reset_sync* $upstream]} {
            dict set reset_roots $root_net 1
          }
        }
      }
    }
    if {$root_inst eq "NULL" && $root_name eq "scan_en"} {
      set class "scan enable"
    } elseif {($root_inst eq "NULL" && $root_name in $reset_ports) || [string match *reset_sync* $root_name]
              || ($root_inst ne "NULL" && [dict get $reset_roots $root_net])} {
      set class resets
    } elseif {$root_inst ne "NULL" && [regexp $select_pattern $root_name]} {
      set class "register file selects"
    } elseif {[dict exists $enable_roots $root_net]} {
      set class "clock gate enables"
    } else {
      set class other
    }
  }
  dict incr counts $class
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
  dict set nets $class [lindex $root 1] 1
  set name [lindex $root 0]
  dict set roots $class $name [expr {[dict exists $roots $class $name] ? [dict get $roots $class $name] + 1 : 1}]
}

# Print the table
puts [format "%-24s %8s %12s %10s" class cells "area (um2)" "root nets"]
set total_count 0
set total_area 0.0
set total_nets 0
foreach class {"scan enable" resets "register file selects" "clock gate enables" other "ECO logic"} {
  if {![dict exists $counts $class]} {
    puts [format "%-24s %8d %12.0f %10d" $class 0 0 0]
    continue
  }
  incr total_count [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
  incr total_nets [dict size [dict get $nets $class]]
  puts [format "%-24s %8d %12.0f %10d" $class [dict get $counts $class] [dict get $areas $class] \
    [dict size [dict get $nets $class]]]
}
puts [format "%-24s %8d %12.0f %10d" total $total_count $total_area $total_nets]

# List the register file root prefixes and the largest other roots
if {[dict exists $roots "register file selects"]} {
  set prefixes [dict create]
  dict for {name count} [dict get $roots "register file selects"] {
    regsub -all {\\\[[0-9]+\\\]} $name {[]} prefix
    regsub {\$.*$} $prefix {} prefix
    regsub {_[0-9]+_$} $prefix {_N_} prefix
    dict incr prefixes $prefix $count
  }
  puts "repair_nets: register file select root prefixes"
  foreach {prefix count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $prefixes] 0 19] {
    puts [format "  %6d  %s" $count $prefix]
  }
}
if {[dict exists $roots other]} {
  puts "repair_nets: top other roots"
  foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing [dict get $roots other]] 0 19] {
    set inst [$block findInst $name]
    puts [format "  %6d  %s%s" $count $name [expr {$inst eq "NULL" ? " (port)" : " ([[$inst getMaster] getName])"}]]
  }
}

if {$total_count != [llength $repair_cells]} {
  puts "repair_nets: FAIL classified $total_count of [llength $repair_cells] repair cells"
  exit 1
}
puts "repair_nets: done"

# Workload power estimate

proc fail {message} {
  puts "power_estimate: FAIL $message"
  exit 1
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

set out_dir $::env(POWER_DIR)
file mkdir $out_dir
set odb $::env(POWER_ODB)
set activity_file $::env(POWER_ACTIVITY)
foreach {what file} [list database $odb "activity table" $activity_file constraints $::env(POWER_SDC)] {
  if {![file isfile $file]} {
    fail "no $what $file"
  }
}

# Read the typical corner and the database
foreach lib $::env(LIBS_TYP) {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}

# Propagate the clocks once the tree is built
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
read_sdc $::env(POWER_SDC)
puts "power_estimate: [file tail $odb], $::env(POWER_SDC), clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"

# Set the wire model at nominal RC
# The flow's calibrated capacitances hold at the slow corner, where the extraction scales
# capacitance by SLOW_CAPACITANCE_SCALE; divide that scale out again for the typical corner.
set nominal [expr {1.0 / $::env(SLOW_CAPACITANCE_SCALE)}]
set extracted [dict create {*}$::env(EXTRACTED_LAYER_CAPACITANCE)]
foreach line [split [exec cat [file join $::env(PLATFORM_DIR) setRC.tcl]] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
    if {[dict exists $extracted $layer]} {
      set c [expr {[dict get $extracted $layer] * $nominal}]
    }
    set_layer_rc -layer $layer -resistance $r -capacitance $c
  } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind r c]} {
    set_wire_rc $kind -resistance $r -capacitance [expr {$c * $::env(SLOW_WIRE_CAP_SCALE) * $nominal}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via r]} {
    set_layer_rc -via $via -resistance $r
  }
}

# Estimate the parasitics
# A database with global route guides is estimated on them, any other on its placement.
set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "auto"} {
  set parasitics placement
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set parasitics global_routing
      break
    }
  }
}
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} elseif {[file isfile $parasitics]} {
  read_spef $parasitics
} else {
  fail "POWER_PARASITICS is $parasitics: neither placement, global_routing, auto nor a SPEF file"
}
puts "power_estimate: parasitics from $parasitics"

# Read the activity table
set activity [dict create]
set handle [open $activity_file]
gets $handle window
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name density duty
  if {$name ne "name"} {
    dict set activity $name [list $density $duty]
  }
}
close $handle
if {[dict size $activity] == 0} {
  fail "no activity in $activity_file"
}
puts "power_estimate: [dict size $activity] bits of activity, [string trimleft $window {# }]"

# Annotate input ports by name
set annotated_ports 0
foreach port [all_inputs] {
  set name [plain $port]
  if {[dict exists $activity $name] && ![sta::is_clock_src [sta::get_port_pin $port]]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
    incr annotated_ports
  }
}

# Annotate the cells whose names come from the RTL
# Synthesis names each register after its RTL bit with a suffix for its type, and keeps the names
# of the instantiated kit cells (clock gates, SRAMs), whose ports the simulation models carry too,
# inputs included. Any other output takes the activity of the RTL signal that its net is named after.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain $inst] 1
}
# Tie cells have no output function in the kit's Liberty, and the propagation would give their
# outputs the default input activity.
set ties [dict create]
foreach {setting level} [list $::env(TIEHI_CELL) 1 $::env(TIELO_CELL) 0] {
  dict set ties [lindex $setting 0] [list [lindex $setting 1] $level]
}
set registers_annotated 0
set annotated_pins 0
set clock_gates_annotated 0
foreach inst [sta::network_leaf_instances] {
  set inst_name [plain $inst]
  set name [string map {/ .} $inst_name]
  set register [regsub {\$_[A-Z0-9]+_[A-Z0-9_]*$} $name {}]
  set master [get_property $inst ref_name]
  if {[dict exists $ties $master]} {
    lassign [dict get $ties $master] port level
    set_power_activity -pins [$inst find_pin $port] -density 0 -duty $level
    continue
  }
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set port [$pin port_name]
    set invert 0
    if {![$pin is_driver]} {
      if {![dict exists $activity $name.$port]} {
        continue
      }
      set key $name.$port
    } elseif {$register ne $name && $port eq "Q"} {
      set key $register
    } elseif {$register ne $name && $port eq "Q_N"} {
      set key $register
      set invert 1
    } elseif {[dict exists $activity $name.$port]} {
      set key $name.$port
    } else {
      set net [$pin net]
      set key [expr {$net eq "NULL" ? "" : [string map {/ .} [plain $net]]}]
    }
    if {![dict exists $activity $key]} {
      continue
    }
    lassign [dict get $activity $key] density duty
    if {$invert} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -density $density -duty $duty
    incr annotated_pins
    if {[dict exists $registers $inst_name] && $port in {Q Q_N}} {
      incr registers_annotated
    }
    if {$port eq "GCLK"} {
      incr clock_gates_annotated
    }
  }
  $pins finish
}
set registers [dict size $registers]
set register_share [expr {$registers ? 100.0 * $registers_annotated / $registers : 0.0}]
puts [format "power_estimate: annotated %d input ports, %d cell pins, %d of %d register outputs (%.1f%%), %d clock gate outputs" \
  $annotated_ports $annotated_pins $registers_annotated $registers $register_share $clock_gates_annotated]
if {$annotated_pins == 0} {
  fail "no cell pin took its activity from the simulation"
}
if {$register_share < $::env(POWER_MIN_REGISTER_SHARE)} {
  fail "only [format %.1f $register_share]% of the register outputs took their activity from the simulation, below $::env(POWER_MIN_REGISTER_SHARE)%"
}

# Cap the propagated activity
# The propagation adds up the densities of a gate's inputs as if they switched independently, so
# the sums grow along adder and multiplier trees far past what a zero-delay simulation can show,
# one transition per cycle of the fastest clock. Cap every propagated output at POWER_ACTIVITY_CAP
# transitions per cycle. The activities are read in full before any is set, because each set
# starts the propagation anew.
set cap_per_cycle $::env(POWER_ACTIVITY_CAP)
set capped {}
if {$cap_per_cycle > 0} {
  set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
  set cap [expr {$cap_per_cycle / $period}]
  foreach inst [sta::network_leaf_instances] {
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver]} {
        lassign [get_property $pin activity] density duty origin
        if {$origin eq "propagated" && $density * 1e-9 > $cap} {
          lappend capped $pin $duty
        }
      }
    }
    $pins finish
  }
  foreach {pin duty} $capped {
    set_power_activity -pins $pin -density $cap -duty $duty
  }
}
puts "power_estimate: capped [expr {[llength $capped] / 2}] propagated outputs at $cap_per_cycle transitions per cycle"

# Report
set report [file join $out_dir power.rpt]
report_power > $report
report_activity_annotation >> $report
report_activity_annotation

# Write the instance table
set handle [open [file join $out_dir instances.tsv] w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $handle [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $handle

# Write the netlist for the sums by unit
write_verilog [file join $out_dir netlist.v]

# Print the groups
set groups [sta::design_power [sta::cmd_scene]]
set handle [open [file join $out_dir summary.txt] w]
foreach {label index} {total 0 clock 12 sequential 4 combinational 8 macro 16} {
  set line [format "power_estimate: %-14s %8.3f mW" $label [expr {[lindex $groups [expr {$index + 3}]] * 1e3}]]
  puts $line
  puts $handle $line
}
set line [format "power_estimate: %-14s %8.3f mW" leakage [expr {[lindex $groups 2] * 1e3}]]
puts $line
puts $handle $line
close $handle
puts "power_estimate: report, instance table and netlist in $out_dir"

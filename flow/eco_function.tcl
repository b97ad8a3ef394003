# Functional ECO

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib routing.tcl]
source [file join [file dirname [info script]] lib eco_repair.tcl]

set ::clock_tree_built 1
read_views 0
read_db $::env(ECO_START_ODB)
read_constraints
layout_log "loaded $::env(ECO_START_ODB)"
set block [ord::get_db_block]
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read the patch that scripts/eco_cones.py derived from the two synthesized netlists
source $::env(ECO_PATCH)
layout_log "patch: [llength $eco_cells] cells copied, [llength $eco_flops] flops added,\
  [llength $eco_reconnect] pins reconnected, [llength $eco_dead] cells to sweep"

# Record cells and connections, to find the nets that the patch touches
proc netlist_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  return [list $cells $nets]
}

remove_fillers
lassign [netlist_snapshot] cells_before nets_before

# The database escapes the brackets of names that the netlists write plainly
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    fail "no master $name"
  }
  return $found
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "net $name exists already"
  }
  return $net
}

# Create the copied cells and the new flops, each with a net on its output
set created {}
foreach entry $eco_cells {
  lassign $entry name cell_master pin connections
  set inst [odb::dbInst_create $block [master $cell_master] $name]
  if {$inst eq "NULL"} {
    fail "instance $name exists already"
  }
  [$inst findITerm $pin] connect [new_net ${name}_$pin]
  lappend created $inst
}
foreach entry $eco_flops {
  lassign $entry name cell_master connections siblings
  set inst [odb::dbInst_create $block [master $cell_master] [db_name $name]]
  if {$inst eq "NULL"} {
    fail "instance $name exists already"
  }
  [$inst findITerm Q] connect [new_net [db_name [regsub {\$_.*$} $name ""]]]
  lappend created $inst
}

# Resolve a reference of the patch to a net of the database
set tie_count 0
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    pin - new - copy {
      set inst [find_inst $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "no net on $name/$pin"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        fail "no port $name"
      }
      # Take the input buffer's output, as the release logic does
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm X] getNet]
        }
      }
      return $net
    }
    const {
      set cell [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [master $cell] eco_tie_$::tie_count]
      set net [new_net eco_tie_$::tie_count]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      incr ::tie_count
      lappend ::created $tie
      return $net
    }
  }
  fail "reference $reference of unknown kind"
}

# Connect the inputs of the copies and of the new flops' data and scan pins
foreach entry $eco_cells {
  lassign $entry name cell_master pin connections
  set inst [$block findInst $name]
  foreach connection $connections {
    lassign $connection input reference
    [$inst findITerm $input] connect [reference_net $reference]
  }
}
foreach entry $eco_flops {
  lassign $entry name cell_master connections siblings
  set inst [find_inst $name]
  foreach connection $connections {
    lassign $connection input reference
    [$inst findITerm $input] connect [reference_net $reference]
  }
}

# Move the changed registers' pins onto their new cones
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  set inst [find_inst $name]
  set net [reference_net $reference]
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Sweep the release logic that lost its last load
set swept 0
set dead_names [lmap name $eco_dead {db_name $name}]
foreach name $eco_dead {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst &&
            [lsearch -exact $dead_names [[$load getInst] getName]] < 0} {
          fail "$name is to be swept but drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  incr swept
}
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
layout_log "$swept cells swept, $emptied nets left without pins removed"

# Place each new cell where its connections lie, the copies first from their placed neighbours
proc neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set unplaced 0
  foreach inst $created {
    if {[$inst isPlaced] && $pass < 3} {
      continue
    }
    set centre [neighbour_centre $inst]
    if {[llength $centre] == 0} {
      incr unplaced
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
if {$unplaced > 0} {
  fail "$unplaced new cells have no placed neighbour"
}

# Clock, reset and scan enable of each new flop come from the nearest sibling whose net has room
# under the library's fanout limit of 8
proc net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
      incr count
    }
  }
  return $count
}
proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
proc nearest_sibling_net {inst siblings pin} {
  set block [ord::get_db_block]
  set best {}
  foreach name $siblings {
    set sibling [$block findInst [db_name $name]]
    if {$sibling eq "NULL"} {
      continue
    }
    set net [[$sibling findITerm $pin] getNet]
    if {$net eq "NULL" || [net_fanout $net] >= 8} {
      continue
    }
    set reach [distance $inst $sibling]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $net $sibling]
    }
  }
  if {$best eq ""} {
    fail "no sibling of [$inst getName] has room on its $pin net"
  }
  return [lrange $best 1 2]
}
set chains_file [file join $::env(ECO_START_REPORTS) scan_chains.txt]
set chains [split [string trimright [exec cat $chains_file] "\n"] "\n"]
set clock_nets {}
foreach entry $eco_flops {
  lassign $entry name cell_master connections siblings
  set inst [find_inst $name]
  foreach pin {CLK RESET_B SCE} {
    lassign [nearest_sibling_net $inst $siblings $pin] net sibling
    [$inst findITerm $pin] connect $net
    layout_log "[$inst getName]/$pin on [$net getName] with [$sibling getName]"
    if {$pin eq "CLK"} {
      lappend clock_nets [$net getName]
    }
  }

  # Insert the flop into a chain just ahead of its nearest sibling on one
  set best {}
  foreach sibling_name $siblings {
    set sibling [$block findInst [db_name $sibling_name]]
    if {$sibling eq "NULL"} {
      continue
    }
    set scan_in [$sibling findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set line [lsearch -exact $chains "  [$sibling getName]"]
    if {$line < 0} {
      continue
    }
    set reach [distance $inst $sibling]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $sibling $line]
    }
  }
  if {$best eq ""} {
    fail "no sibling of $name lies on a scan chain"
  }
  lassign $best - next line
  set scan_net [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_net
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  set chains [linsert $chains $line "  [$inst getName]"]
  layout_log "$name joins a scan chain ahead of [$next getName]"
}

# Write the chains with their new lengths
set header -1
set lines {}
set length 0
foreach line $chains {
  if {[regexp {^chain (\d+) clock (\S+) length \d+$} $line -> number clock]} {
    if {$header >= 0} {
      lset lines $header [regsub {length \d+$} [lindex $lines $header] "length $length"]
    }
    set header [llength $lines]
    set length 0
  } elseif {[string trim $line] ne ""} {
    incr length
  }
  lappend lines $line
}
lset lines $header [regsub {length \d+$} [lindex $lines $header] "length $length"]
set handle [open [report_file scan_chains.txt] w]
puts $handle [join $lines "\n"]
close $handle

# Legalize only the new cells, with every other cell locked
set locked 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $created $inst] < 0} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
layout_log "[llength $created] new cells placed, $locked cells locked for the legalizer"
legalize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Report the moves of the legalizer and the edit
set handle [open [report_file eco_cells.txt] w]
foreach inst $created {
  lassign [$inst getLocation] x y
  puts $handle [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $handle

# Destroy the wires of every net whose connections changed or that reaches a new cell
lassign [netlist_snapshot] cells_after nets_after
set touched [dict create]
dict for {name connections} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $connections} {
    dict set touched $name 1
  }
}
set moved 0
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne $cell} {
    incr moved
  }
}
if {$moved > 0} {
  fail "$moved cells of the release moved or changed master"
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set handle [open [report_file eco_nets.txt] w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
layout_log "[dict size $touched] nets touched, $destroyed wires destroyed"

# Route the touched nets
file delete [report_file 6_1_patch.congestion.rpt]
utl::teeStringBegin
set status [catch {global_route -allow_congestion -congestion_report_file [report_file 6_1_patch.congestion.rpt]} message]
set text [utl::teeStringEnd]
if {$status} {
  fail "global route of the touched nets stopped: $message"
}
check_touched_route $text [report_file 6_1_patch.congestion.rpt] $touched
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set violations [detailed_route_checked [report_file 6_1_patch.drc.rpt]]
if {$violations > 0} {
  fail "$violations routing violations after the ECO's route"
}
set antennas [repair_routed_antennas [report_file 6_1_patch.antennas.rpt] [report_file 6_1_patch.drc.rpt]]
if {$antennas > 0 || [drt::detailed_route_num_drvs] > 0} {
  fail "$antennas antenna nets and [drt::detailed_route_num_drvs] routing violations remain"
}

# Check the routed design
check_routed_nets
check_placement -verbose -report_file_name [report_file 6_1_patch.check_placement.rpt]
check_supply_pins
save_stage 6_1_patch

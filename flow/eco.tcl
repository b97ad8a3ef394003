# Routed ECO

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib routing.tcl]
source [file join [file dirname [info script]] lib eco_repair.tcl]

set ::clock_tree_built 1
# The stage runs in rounds: ECO_FROM names the database that it reads, ECO_TO the one it writes,
# and the reports carry ECO_TO's name. A round after the first judges the wires that the one
# before routed, on their own extracted parasitics: the first round of run P12 repaired to
# +0.491 ns on estimates for the nets it touched, and sign-off then read -3.311 ns on them.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_stage $from
set block [ord::get_db_block]
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extraction rewrites every wire and drops the router's patches (run P8 lost them and sign-off
# counted 9,534 minimum-area violations), so it runs in a session of its own that writes only the
# parasitics, and this session's wires stay as the router left them.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  extract_corners [file join $::layout_dir $from]
  exit
}
save_stage $to
if {$::env(ECO) eq "off"} {
  layout_log "no ECO (ECO=off), the routed database passes through"
  exit
}

# Judge the routed block on extracted parasitics
set spef_prefix [file join $::layout_dir $from]
file delete $spef_prefix.slow.spef $spef_prefix.fast.spef
set ::env(ECO_STEP) extract
exec openroad -no_init -no_splash -exit -threads $::env(LAYOUT_THREADS) [info script] \
  > [file join $::layout_dir logs ${to}_extract.log] 2>@1
unset ::env(ECO_STEP)
foreach scene {slow fast} {
  if {![file exists $spef_prefix.$scene.spef]} {
    fail "extraction wrote no $spef_prefix.$scene.spef (see logs/${to}_extract.log)"
  }
  read_spef -corner $scene $spef_prefix.$scene.spef
}
set figures [timing_summary "routed"]
set electrical [electrical_violations [report_file $to.electrical.rpt]]
layout_log "$electrical slew, capacitance and fanout violations"

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set failing [expr {[worst_slack $figures setup] < 0 || [worst_slack $figures hold] < 0 || $electrical > 0}]
if {$::env(ECO) eq "auto" && !$failing} {
  layout_log "no ECO (ECO=auto and nothing fails), the routed database passes through"
  exit
}


# The detailed router on a routed block can stop with DRT-1231 (a pin without an access point) on
# a net that the repair did not touch. Each such net's wires are destroyed and the route runs
# again, at most three times; any other stop, or a fourth, fails the stage. The antenna rounds
# below route through the same procedure.
#
# A global route with -allow_congestion marks the guides of the nets that it could not fit as
# congested, and the detailed router then stops on them (DRT-0352). The antenna round of run P14's
# first ECO round stopped so on 247 guides of 8 nets. Where ROUTE_ALLOW_OVERFLOW is 1, such guides
# are handed to the detailed router as plain guides. Overflow handed on so is a miss only where the
# detailed router then leaves violations, and the stage fails on those.
proc uncongest_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  return $count
}
set handed_overflow {}
rename detailed_route_checked detailed_route_once
proc detailed_route_checked {report} {
  set block [ord::get_db_block]
  set congested [uncongest_guides]
  if {$congested > 0} {
    if {$::env(ROUTE_ALLOW_OVERFLOW) ne "1"} {
      fail "$congested global route guides are congested"
    }
    layout_log "$congested congested global route guides handed to the detailed router as plain guides"
    lappend ::handed_overflow "$congested congested guides"
  }
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route_once $report} result]} {
      if {$result > 0 && [llength $::handed_overflow] > 0} {
        fail "$result routing violations remain after the detailed router took [join $::handed_overflow { and }] (see $report)"
      }
      return $result
    }
    if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $result -> pin]} {
      error $result
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "$result (no instance for $pin)"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [expr {$iterm eq "NULL" || $iterm eq "" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || $net eq "" || [$net getWire] eq "NULL"} {
      error "$result (no routed net on $pin)"
    }
    layout_log "detailed route stopped on $pin without an access point; net [$net getName] unrouted, attempt [expr {$attempt + 1}]"
    odb::dbWire_destroy [$net getWire]
  }
}

# Record cells and connections, so the nets that the repair touches can be found afterwards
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

# Take the fill out, so the repair and the legalizer have free sites
remove_fillers
lassign [netlist_snapshot] cells_before nets_before

# The global router leaves every net that has wires alone, so on the routed block it gives no
# estimates (a global route here routed no net, and estimating from it stopped with EST-0104 on
# run P8's routed database). The nets that the repair changes are estimated from placement, and
# every other net keeps its extracted parasitics. The estimate comes after the fill is taken
# out: the resizer refuses to start while edits are pending (EST-0104 in repair_design).
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $spef_prefix.$scene.spef
}
# No incremental global route is opened: it starts from the database's route guides, and the
# antenna diodes that the route stage added have pins that no guide covers (GRT-0703 on run P12,
# after 83 diodes). The touched nets are routed globally below by a global route of its own.

# ECO_REPAIR names the round's repair. "resizer": the resizer's repairs, on estimates for the
# nets that they change. "extracted": resizing and buffering judged on the extraction (see
# lib/eco_repair.tcl), which the last round uses to clear what the resizer's estimates missed.
if {$::env(ECO_REPAIR) eq "extracted"} {
  repair_on_extraction $setup_margin $hold_margin [string map {. _} eco_$to]
  timing_summary "after the repair on the extraction"
  set electrical [electrical_violations [report_file $to.electrical_repaired.rpt]]
  layout_log "$electrical slew, capacitance and fanout violations after the repair on the extraction"
} elseif {$::env(ECO_REPAIR) ne "resizer"} {
  fail "ECO_REPAIR is $::env(ECO_REPAIR), not resizer or extracted"
} else {
  # The routed register file's nets come out longer than any estimate: run P14's first round
  # repaired to +0.053 ns on its estimates and read -1.406 ns on its own route. Two of its moves did
  # most of that: a fanout buffer that repair_design sized as sg13g2_buf_1 drove 238 fF once routed,
  # and a buffer that repair_timing removed left read_select[118] driving 223 fF from its flop
  # (1.157 ns of slew). So the ECO's repair_design sizes for ECO_DESIGN_MARGIN percent more load and
  # slew, and its repair_timing keeps the buffers that are there.
  if {$electrical > 0} {
    repair_design -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
  }
  if {[worst_slack $figures setup] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
    set removed [remove_rebuffer_chains]
    layout_log "$removed chained rebuffer cells removed after setup repair"
    if {$removed > 0} {
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
    }
  }
  # Hold repair keeps setup: the SRAM capture paths have little setup slack to give
  if {[worst_slack $figures hold] < $hold_margin} {
    # The resizer legalizes its own hold buffers and can fail on one that it puts over an SRAM;
    # the legalization below moves such cells off the column
    if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
      layout_log "MISS: hold repair stopped: $message"
    }
  }
}
# Cells on SRAM bus nets that lie outside their channel move in before the lock below, so that
# the legalizer places them and their nets are routed again: run P15's floorplan check found two
# buffers of the placement's repair 1.76 um west of the SRAM column, which no later stage moved.
bring_bus_cells_into_channels
# Only new and resized cells may move: the legalizer otherwise shifted 19,300 cells of run P8's
# routed database around 1,000 repaired ones, and their 33,449 wires had to be routed again.
# Every cell that the repair left as it was is locked while it runs.
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
layout_log "$locked unchanged cells locked for the legalizer"
bring_members_into_fences
bring_bus_cells_into_channels
legalize
# The legalizer can put a bus cell back outside its channel, onto the nearest free site west of
# the SRAM column, when the channel's first sites are taken: run P16's first round moved two
# buffers 2 um into the history channel, onto the locked buffers of the same bus, and the
# legalizer returned them to where they were. Such cells move deeper into the channel, 10 um a
# try, with every other cell locked.
proc bus_cells_outside_channels {} {
  set block [ord::get_db_block]
  set allowed [dict create]
  foreach entry [sram_channels] {
    lassign $entry name fence insts
    foreach inst $insts {
      foreach net [sram_signal_nets $inst] {
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          if {[[$cell getMaster] isBlock] || [[$iterm getMTerm] getName] in {SCD SCE}} {
            continue
          }
          dict lappend allowed [$cell getName] $fence
        }
      }
    }
  }
  set outside {}
  dict for {name fences} $allowed {
    set cell [$block findInst $name]
    lassign [$cell getLocation] x y
    set inside 0
    foreach fence [lsort -unique $fences] {
      lassign $fence left bottom right top
      if {$x >= $left && $y >= $bottom && $y <= $top} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend outside [list $cell [lindex [lsort -unique $fences] 0]]
    }
  }
  return $outside
}
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  set outside [bus_cells_outside_channels]
  if {[llength $outside] == 0} {
    break
  }
  set moving [lmap entry $outside {[lindex $entry 0] getName}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moving} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach entry $outside {
    lassign $entry cell fence
    lassign $fence left bottom right top
    $cell setPlacementStatus PLACED
    lassign [$cell getLocation] x y
    set inside_y [expr {min(max($y, $bottom + [dbu 3.78]), $top - [[$cell getMaster] getHeight] - [dbu 3.78])}]
    $cell setLocation [expr {$left + [dbu [expr {10.0 * $attempt}]]}] $inside_y
  }
  layout_log "[llength $outside] bus cells outside their channels after legalizing, moved [expr {10 * $attempt}] um into them"
  legalize
}
if {[llength [bus_cells_outside_channels]] > 0} {
  layout_log "MISS: [llength [bus_cells_outside_channels]] bus cells stay outside their channels"
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Destroy the wires of every net whose connections changed or that reaches a moved,
# resized or new cell, so the detailed router routes it again
lassign [netlist_snapshot] cells_after nets_after
set touched [dict create]
dict for {name connections} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $connections} {
    dict set touched $name 1
  }
}
set changed 0
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} {
    continue
  }
  incr changed
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
layout_log "$changed cells added, moved or resized, [dict size $touched] nets touched, $destroyed wires destroyed"

# Time the repair before the global route below, with the touched nets on placement estimates and
# every other net on the extraction. The route leaves no wire parasitics on the nets that it does
# not route, extracted or not, so timing after it sees pin loads alone: run P17's second round
# read hold -0.255 / -0.435 ns on 507 endpoints there, where its extraction then read +0.164 /
# +0.035 ns. The resizer also estimates nets that it tried and left as they were (request_address[2]
# and [5] in that round), so the extraction is read again and only the touched nets are estimated.
# The extraction still names the old connections of the touched nets, hence the warnings held back.
suppress_message STA 1651
foreach scene {slow fast} {
  read_spef -corner $scene $spef_prefix.$scene.spef
}
unsuppress_message STA 1651
foreach name [dict keys $touched] {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    fail "touched net $name is not in the timing graph"
  }
  est::estimate_parasitic_net $net
}
timing_summary "after the repair, touched nets estimated"

# Route the touched nets globally. A global route on the routed block routes only the nets without
# wires, that is the touched ones.
file delete [report_file $to.congestion.rpt]
utl::teeStringBegin
set status [catch {global_route -allow_congestion -congestion_report_file [report_file $to.congestion.rpt]} message]
set text [utl::teeStringEnd]
if {$status} {
  fail "global route of the touched nets stopped: $message"
}
set overflowing [check_touched_route $text [report_file $to.congestion.rpt] $touched]
if {[llength $overflowing] > 0} {
  lappend handed_overflow "the overflow of [llength $overflowing] nets"
}

# Fill again and route the touched nets
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route_checked [report_file $to.drc.rpt]
repair_routed_antennas [report_file $to.antennas.rpt] [report_file $to.drc.rpt]

# Check the routed design
check_routed_nets
check_placement -verbose -report_file_name [report_file $to.check_placement.rpt]
check_supply_pins
save_stage $to

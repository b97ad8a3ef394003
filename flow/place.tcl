# Placement

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib picture.tcl]

# Global placement takes no padding per instance (only the legalizer does), so give it the
# register file's cells as wider copies of their masters: each copy is the kit's cell with
# REGISTER_FILE_INFLATION - 1 of its width added as empty sites, half on each side, and its pins
# where they were. The copies are written from the kit's LEF into the build folder, read as a
# library of their own, swapped in for global placement, swapped out again at the same place,
# and the library is destroyed.
proc inflate_register_file {factor} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set site_um [microns $site]
  set insts {}
  set names {}
  foreach inst [$block getInsts] {
    if {[string match "u_register_file/*" [$inst getName]]} {
      lappend insts $inst
      dict set names [[$inst getMaster] getName] 1
    }
  }
  # Pad sites of each master, left and right
  set pads [dict create]
  foreach name [dict keys $names] {
    set master [[ord::get_db] findMaster $name]
    set sites [expr {[$master getWidth] / $site}]
    set total [expr {max(1, round(($factor - 1.0) * $sites))}]
    dict set pads $name [list [expr {$total / 2}] [expr {$total - $total / 2}]]
  }
  # Write the wider copies
  set in [open $::env(SC_LEF)]
  set text [read $in]
  close $in
  set lef [file join $::layout_dir register_file_inflated.lef]
  set out [open $lef w]
  puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  dict for {name pad} $pads {
    lassign $pad left right
    if {![regexp "\nMACRO $name\n(.*?)\nEND $name\n" $text -> body]} {
      fail "no LEF macro $name in $::env(SC_LEF)"
    }
    set shift [expr {$left * $site_um}]
    set lines {}
    foreach line [split $body \n] {
      if {[regexp {^(\s*)SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> indent w h]} {
        set line [format "%sSIZE %.3f BY %s ;" $indent [expr {$w + ($left + $right) * $site_um}] $h]
      } elseif {[regexp {^(\s*)FOREIGN } $line -> indent]} {
        set line "${indent}FOREIGN ${name}_inflated 0 0 ;"
      } elseif {[regexp {^(\s*)(RECT|POLYGON)(( MASK [0-9]+)?) ([-0-9. ]+);} $line -> indent kind mask - coords]} {
        set moved {}
        foreach {x y} $coords {
          lappend moved [format "%.3f" [expr {$x + $shift}]] $y
        }
        set line "${indent}${kind}${mask} [join $moved] ;"
      }
      lappend lines $line
    }
    puts $out "MACRO ${name}_inflated\n[join $lines \n]\nEND ${name}_inflated\n"
  }
  puts $out "END LIBRARY"
  close $out
  read_lef -library $lef
  set lib [[ord::get_db] findLib [file rootname [file tail $lef]]]
  if {$lib eq "NULL"} {
    fail "library of $lef not found after reading it"
  }
  set swapped {}
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    set wide [$lib findMaster ${name}_inflated]
    if {$wide eq "NULL" || ![$inst swapMaster $wide]} {
      fail "cannot swap [$inst getName] to ${name}_inflated"
    }
    lappend swapped $inst $name
  }
  layout_log [format "register file: %d cells placed as copies %.2f times as wide (%s)" \
    [llength $insts] $factor [file tail $lef]]
  return [list $lib $swapped $pads]
}

# Swap the register file's cells back to the kit's masters, each centred where its copy was
proc deflate_register_file {inflated} {
  lassign $inflated lib swapped pads
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  foreach {inst name} $swapped {
    lassign [$inst getLocation] x y
    if {![$inst swapMaster [[ord::get_db] findMaster $name]]} {
      fail "cannot swap [$inst getName] back to $name"
    }
    $inst setLocation [expr {$x + [lindex [dict get $pads $name] 0] * $site}] $y
  }
  odb::dbLib_destroy $lib
}

if {$::env(PLACE_STEP) eq "global"} {
  # Global placement is not timing-driven, so this step reads no Liberty: the timing graph would
  # need Liberty cells for the register file's wider copies below
  read_db [file join $::layout_dir 1_floorplan.odb]
  layout_log "loaded 1_floorplan.odb without timing views"

  # The register file's read crossbar needs more wire than its cells' area gives room for: run
  # P11's detailed route left 92% of its violations on register file nets, in its band, which
  # global placement had packed as densely as the logic around it. Padding (below, in
  # legalization) comes after global placement, so place its cells as wider copies here, so that
  # it takes more room than its cells (REGISTER_FILE_INFLATION; 1 places the cells themselves).
  if {$::env(REGISTER_FILE_INFLATION) > 1} {
    set inflated [inflate_register_file $::env(REGISTER_FILE_INFLATION)]
  }

  # Place routability-driven. Timing-driven placement is left off, because the scan pins are
  # still open here and its virtual repair would weight nets that stitching changes next.
  global_placement {*}$::env(PLACE_ROUTABILITY) -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
  if {$::env(REGISTER_FILE_INFLATION) > 1} {
    deflate_register_file $inflated
  }

  # Open the channels, fence each channel's bus cells into it, and start each cell at the mean
  # position of the SRAM pins on its bus nets
  set block [ord::get_db_block]
  set channels [sram_channels]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      foreach channel $channels {
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [lindex $channel 1]} {
          odb::dbBlockage_destroy $blockage
          break
        }
      }
    }
  }
  foreach channel $channels {
    lassign $channel name fence insts
    lassign $fence x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set cells [sram_bus_cells $insts]
    set bus_nets {}
    foreach inst $insts {
      lappend bus_nets {*}[sram_signal_nets $inst]
    }
    foreach cell $cells {
      # A cell that serves two channels stays in the first
      if {[$cell getGroup] ne "NULL"} {
        continue
      }
      $group addInst $cell
      set xs {}
      set ys {}
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ni $bus_nets} {
          continue
        }
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] isBlock]} {
            lassign [$other getAvgXY] - x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set master [$cell getMaster]
      set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
      set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
      $cell setLocation $x $y
    }
    layout_log "[llength $cells] bus cells fenced into $name"
  }

  # Place the spare groups for a later metal-only ECO among the placed registers. A group that
  # lands in a channel joins its fence at the first legalization.
  source [file join [file dirname [info script]] lib spares.tcl]
  lassign [place_spare_groups] groups cells area
  layout_log [format "spare cells: %d in %d groups, %.0f um2" $cells $groups $area]

  check_macros
  save_stage 2_1_global
  exit
}

load_stage 2_2_stitched
set block [ord::get_db_block]
set_dont_use $::env(LAYOUT_DONT_USE)

# Note where the spare groups were placed. The first legalization moved the groups in the gain
# channel up to 330 um east, out of reach of the channel's registers (trial S4).
set spare_sites {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_sites $inst [$inst getLocation]
  }
}

# Drive the unused reset pins and other constant inputs from shared ties, up to eight pins in a
# square of TIE_SQUARE um to a tie. One tie per pin (4,320 ties) made a tenth of the placed cells,
# and 20 um squares still left 2,006 ties, most of them among the register file's entries, which
# have no reset.
lassign [share_tie_cells sg13g2_tiehi L_HI 8 $::env(TIE_SQUARE)] old_high new_high
lassign [share_tie_cells sg13g2_tielo L_LO 8 $::env(TIE_SQUARE)] old_low new_low
layout_log "ties shared: $old_high tie-high cells replaced by $new_high, $old_low tie-low by $new_low"
estimate_parasitics -placement

# Buffer every port, so each port that switches has a buffer of its own
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Build the scan enable and reset trees. Left to repair_design, the scan enable took 1,124
# buffers and the resets 361 in run R2, the resets from sg13g2_buf_1 (7 ns to the far RESET_B
# pins at global route) until every one was swapped to sg13g2_buf_8.
source [file join [file dirname [info script]] lib trees.tcl]
set trees {}
foreach {pin cells} [list SCE $::env(SCAN_ENABLE_TREE_BUFFERS) RESET_B $::env(RESET_TREE_BUFFERS)] {
  dict for {net sinks} [tree_sinks $pin] {
    if {[llength $sinks] <= $::env(TREE_CLUSTER_SIZE)} {
      continue
    }
    if {$pin eq "SCE"} {
      set prefix scan_enable_tree
    } else {
      set prefix reset_[sink_clock [[lindex $sinks 0] getInst]]_tree
    }
    while {$prefix in $trees} {
      append prefix _
    }
    lassign [build_tree $net $sinks $prefix $cells] buffers levels
    lappend trees $prefix
    layout_log "$prefix: [llength $sinks] $pin pins of $net, $buffers buffers in $levels levels"
  }
}
estimate_parasitics -placement

# Pad the register file's cells once the ties are shared. The legalizer keeps padding by instance,
# and a tie destroyed after its padding was set crashed it (signal 11 in checkPadding, trial S2).
set_placement_padding -instances [get_cells u_register_file/*] \
  -left $::env(REGISTER_FILE_PAD) -right $::env(REGISTER_FILE_PAD)

# Repair slew, capacitance and fanout, then legalize
repair_design -slew_margin 10 -cap_margin 10
legalize
estimate_parasitics -placement

# Repair setup across both corners with the SDC's derates and uncertainty, with a margin for the
# routed wires, which read several tenths of a ns slower at global route than these estimates
repair_setup $::env(PLACE_SETUP_MARGIN)

# Put the spares back where they were placed, and legalize them among the legal cells around
set restored 0
foreach {inst site} $spare_sites {
  lassign $site x y
  lassign [$inst getLocation] now_x now_y
  if {abs($now_x - $x) + abs($now_y - $y) > [dbu 10.0]} {
    $inst setLocation $x $y
    incr restored
  }
}
layout_log "$restored spare cells put back at their sites"
legalize
optimize_mirroring

# Connect the supply pins of the new cells
global_connect

# Check the legal placement
check_placement -verbose -report_file_name [report_file place.check_placement.rpt]
check_macros
check_supply_pins
check_supply_grid
estimate_parasitics -placement
check_constraints place

# Report the trees' latency at the slow corner and the worst slack of their sinks
foreach prefix $trees {
  lassign [tree_figures $prefix] shortest longest setup hold
  layout_log [format "%s: latency %.3f to %.3f ns, worst setup or recovery slack %.3f ns, hold or removal %.3f ns" \
    $prefix $shortest $longest $setup $hold]
}

# Release the trees to the later stages, which add only what a violation calls for: antenna
# diodes, which the route's repair cannot connect to a dont_touch net (ODB-0373 at trial S2's
# global route), and hold delay at the reset trees' far ends (design review P11)
set released 0
foreach inst [$block getInsts] {
  foreach prefix $trees {
    if {[string match ${prefix}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      [[$inst findITerm X] getNet] setDoNotTouch 0
      incr released
      break
    }
  }
}
layout_log "$released tree buffers and their nets released to the later repairs"

# Estimate static drop on each rail at the fast corner, where the cells draw the most current,
# fed over the whole TopMetal1 pins as sign-off feeds them. Use a flat toggle rate of 20%: the
# activities that STA propagates from the inputs exceed 1 in the XOR trees and put hot spots of
# several W/mm2 on single rails, which no workload draws.
set limit 3.0
set_power_activity -global -activity 0.2 -duty 0.5
foreach {net voltage} {VDD 1.32 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage -corner fast
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -corner fast -source_type FULL \
    -voltage_file [report_file place.ir.$net.csv]
  set text [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop: +([-0-9.e]+) V} $text -> drop]} {
    fail "no IR drop figure for $net"
  }
  set percent [expr {100.0 * $drop / 1.32}]
  layout_log [format "static drop on %s %.2f mV (%.2f%% of 1.32 V)" $net [expr {1000 * $drop}] $percent]
  if {$percent > $limit} {
    fail "static drop on $net is over $limit%"
  }
}

# Report timing at the slow corner
write_report place.timing.rpt {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
  report_tns -max
  report_worst_slack -max
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
layout_log [format "worst setup slack %.3f ns, TNS %.2f ns" $worst $tns]
layout_log "worst path from $start to $end"

# Count cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
layout_log [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
layout_log [format "%d cells, %.0f um2 of cells, %.0f um2 of SRAM, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set summary [open [report_file place.summary.txt] w]
puts $summary [format "cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f" $cells $cell_area $macro_area]
puts $summary [format "utilization_pct %.1f\nsetup_slack_ns %.3f\ntns_ns %.2f" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $worst $tns]
puts $summary "worst_start $start\nworst_end $end"
close $summary

save_stage 2_place
write_def [file join $::layout_dir 2_place.def]
write_picture [file join $::layout_dir 2_place.def] [report_file place.png]



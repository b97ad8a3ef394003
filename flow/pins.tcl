# Pin placement

source [file join [file dirname [info script]] lib common.tcl]

load_stage 1_1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die_top [microns [$die yMax]]

# Find the west edge of the SRAM column from the widest macro master
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_width [expr {max($macro_width, [microns [$master getWidth]])}]
  }
}
set column_left [expr {$core_right - $macro_width}]

# List the ports of a group in table order, each bus from bit 0 up
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      set base $name
      set index -1
      regexp {^(.*?)\\?\[([0-9]+)\\?\]$} $name -> base index
      if {$base eq $pattern} {
        lappend matched [list $index $name]
      }
    }
    if {[llength $matched] == 0} {
      fail "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Place a group along an edge from a start coordinate, one pitch apart, on the layer's tracks
proc place_group {edge start pitch patterns} {
  global die_top
  set position $start
  foreach name [group_ports $patterns] {
    switch $edge {
      west {
        set y [expr {round($position / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list 0.36 $y] -pin_size {0.72 0.2}
      }
      north {
        set x [expr {round($position / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$die_top - 0.36}]] \
          -pin_size {0.2 0.72}
      }
      south {
        set x [expr {round($position / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $x 0.36] -pin_size {0.2 0.72}
      }
    }
    set position [expr {$position + ($edge eq "west" ? -$pitch : $pitch)}]
  }
  return $position
}

# Size a group's span from its port count
proc group_span {pitch patterns} {
  return [expr {[llength [group_ports $patterns]] * $pitch}]
}

# RF feedback, west edge, north to south around the middle of the core
set rf_inputs {rf_sample_valid rf_sample_cavity rf_probe_i rf_probe_q rf_forward_i rf_forward_q}
set rf_outputs {rf_drive_valid rf_drive_cavity rf_drive_i rf_drive_q}
set west_pitch 3.36
set west_gap 20.0
set west_span [expr {[group_span $west_pitch $rf_inputs] + $west_gap \
  + [group_span $west_pitch $rf_outputs]}]
set position [expr {($core_bottom + $core_top + $west_span) / 2}]
set position [place_group west $position $west_pitch $rf_inputs]
place_group west [expr {$position - $west_gap}] $west_pitch $rf_outputs

# Resonance controller, north edge, centred on the logic west of the SRAM column
set rc_ports {rc_valid rc_ready rc_cavity rc_detune}
set north_pitch 3.84
set position [expr {($core_left + $column_left - [group_span $north_pitch $rc_ports]) / 2}]
place_group north $position $north_pitch $rc_ports

# AXI4-Lite from the south-west corner, one interface channel after another
set south_pitch 2.88
set south_gap 15.36
set axil_channels {
  {s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_awprot}
  {s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb}
  {s_axil_bvalid s_axil_bready s_axil_bresp}
  {s_axil_arvalid s_axil_arready s_axil_araddr s_axil_arprot}
  {s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp}
}
set position [expr {$core_left + 2 * $south_gap}]
foreach channel $axil_channels {
  set position [expr {[place_group south $position $south_pitch $channel] + $south_gap}]
}
set axil_end $position

# AXI4-Stream ending at the mouth of the history channel
set stream_ports {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdata}
set stream_start [expr {$column_left - 2 * $south_gap - [group_span $south_pitch $stream_ports]}]
place_group south $stream_start $south_pitch $stream_ports

# Clocks, resets and scan between the two
set control_ports {scan_in scan_en scan_mode rst_n clk aclk aresetn scan_out}
set control_span [group_span $south_pitch $control_ports]
if {$axil_end + $control_span > $stream_start} {
  fail "south edge is too short for its pins"
}
place_group south [expr {($axil_end + $stream_start - $control_span) / 2}] $south_pitch $control_ports

# Check that every port is placed on its own edge
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  switch -glob $name {
    rf_* {
      set side west
      set ok [expr {[$box xMin] == [$die xMin]}]
    }
    rc_* {
      set side north
      set ok [expr {[$box yMax] == [$die yMax]}]
    }
    default {
      set side south
      set ok [expr {[$box yMin] == [$die yMin]}]
    }
  }
  if {[llength [$bterm getBPins]] == 0 || !$ok} {
    incr misplaced
    puts "  $name is not on the $side edge"
  }
}
if {$misplaced > 0} {
  fail "$misplaced ports are off their edge"
}
layout_log "[llength [$block getBTerms]] ports placed on their edges"

write_pin_placement [report_file pins.tcl]
save_stage 1_2_pins

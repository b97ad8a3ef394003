# SRAM placement

source [file join [file dirname [info script]] lib common.tcl]

load_stage 1_2_pins
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set depth $::env(CHANNEL_DEPTH)

set macros [sram_instances]

# Pick the orientation that turns the pin edge north or south
proc orientation {master facing} {
  set edge [pin_edge $master]
  if {($facing eq "south") == ($edge eq "bottom")} {
    return R0
  }
  return MX
}

proc snap_up {value} {
  global row_height core_bottom
  return [expr {$core_bottom + ceil(($value - $core_bottom) / $row_height - 1e-6) * $row_height}]
}

proc height {role} {
  global macros
  return [microns [[[dict get $macros $role] getMaster] getHeight]]
}

# Stack the column from the south, each pin edge on a row boundary.
# From north to south: gain I facing south and gain Q facing north across one channel, the
# state memory facing north into its own channel, and the history pair facing each other.
set shared_depth [expr {ceil(2 * $depth / $row_height) * $row_height}]
set single_depth [expr {ceil($depth / $row_height) * $row_height}]
set gap [expr {2 * $::env(MACRO_HALO)}]

set pin_y [snap_up [expr {$core_bottom + [height history_1]}]]
dict set place history_1 [list [expr {$pin_y - [height history_1]}] north]
set pin_y [expr {$pin_y + $shared_depth}]
dict set place history_0 [list $pin_y south]
set pin_y [snap_up [expr {$pin_y + [height history_0] + $gap + [height state]}]]
dict set place state [list [expr {$pin_y - [height state]}] north]
set pin_y [snap_up [expr {$pin_y + $single_depth + [height gain_q]}]]
dict set place gain_q [list [expr {$pin_y - [height gain_q]}] north]
set pin_y [expr {$pin_y + $shared_depth}]
dict set place gain_i [list $pin_y south]
set column_top [expr {$pin_y + [height gain_i]}]
if {$column_top > $core_top} {
  fail [format "SRAM column needs %.2f um, core is %.2f um high" \
    [expr {$column_top - $core_bottom}] [expr {$core_top - $core_bottom}]]
}
layout_log [format "SRAM column %.2f um high, %.2f um left above it" \
  [expr {$column_top - $core_bottom}] [expr {$core_top - $column_top}]]

# Place each SRAM flush with the east edge of the core
dict for {role entry} $place {
  lassign $entry y facing
  set inst [dict get $macros $role]
  set master [$inst getMaster]
  set x [expr {$core_right - [microns [$master getWidth]]}]
  set orient [orientation $master $facing]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  layout_log [format "%-9s %s at (%.2f, %.2f) %s, pins face %s" \
    $role [$inst getName] $x $y $orient $facing]
}

# Remove rows under the SRAMs and keep a halo around them
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Thin out placement in the channels and their mouths so the SRAM buses can leave westward.
# The blockages are soft, so the global placer keeps to their density while legalization,
# repair and the clock tree may still put cells there.
set column_left [expr {$core_right - [microns [[[dict get $macros gain_i] getMaster] getWidth]]}]
proc channel {lower upper} {
  global block column_left core_right depth
  set box [list [expr {$column_left - 2 * $depth}] $lower $core_right $upper]
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {dbu $value}]]
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
  $blockage setSoft
  return $box
}
set channels [list \
  [channel [expr {[lindex [dict get $place history_1] 0] + [height history_1]}] \
    [lindex [dict get $place history_0] 0]] \
  [channel [expr {[lindex [dict get $place state] 0] + [height state]}] \
    [lindex [dict get $place gain_q] 0]] \
  [channel [expr {[lindex [dict get $place gain_q] 0] + [height gain_q]}] \
    [lindex [dict get $place gain_i] 0]]]
foreach box $channels {
  layout_log [format "channel %.2f to %.2f (%.2f um deep)" [lindex $box 1] [lindex $box 3] \
    [expr {[lindex $box 3] - [lindex $box 1]}]]
}

# Block the strip between the back edges of the state and history memories
set strip [list $column_left [expr {[lindex [dict get $place history_0] 0] + [height history_0]}] \
  $core_right [lindex [dict get $place state] 0]]
create_blockage -region $strip
layout_log [format "strip %.2f to %.2f blocked" [lindex $strip 1] [lindex $strip 3]]

check_macros

save_stage 1_3_macros

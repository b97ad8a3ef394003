# Spare cells

# Registers that the spare groups serve: every flop but the spares, as {x y reach region} in
# database units. Registers whose names start with one of SPARE_DENSE_PREFIXES take the shorter
# SPARE_DENSE_REACH.
proc spare_registers {column bottoms} {
  set reach [dbu $::env(SPARE_REACH)]
  set dense_reach [dbu $::env(SPARE_DENSE_REACH)]
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [string match *lgcp* [$master getName]]
        || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set own $reach
    foreach prefix $::env(SPARE_DENSE_PREFIXES) {
      if {[string first $prefix [$inst getName]] == 0} {
        set own $dense_reach
        break
      }
    }
    lappend registers [list $x $y $own [spare_region $x $y $column $bottoms]]
  }
  return $registers
}

# Region of a point: west of the SRAM column, or the channel that it lies in, counted from the
# south by the SRAM bottoms below it
proc spare_region {x y column bottoms} {
  if {$x < $column} {
    return west
  }
  set index 0
  foreach bottom $bottoms {
    if {$y >= $bottom} {
      incr index
    }
  }
  return $index
}

# Choose group sites so that every register lies within its reach (straight line) of a site. Each bin
# of SPARE_BIN um that holds registers gives a candidate at their centre of gravity, a greedy set
# cover picks candidates, and sites whose registers all lie within reach of another are dropped.
# A site in a channel serves only its own channel and the west, since the SRAMs between channels
# block the lower layers. Returns a list of {x y}.
proc spare_sites {registers column bottoms} {
  set bin [dbu $::env(SPARE_BIN)]
  set bins [dict create]
  set index 0
  foreach register $registers {
    lassign $register x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $index
    incr index
  }

  # Place one candidate at each bin's centre of gravity
  set candidates {}
  dict for {key members} $bins {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [lindex $registers $member] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    lappend candidates [list $x $y [spare_region $x $y $column $bottoms]]
  }

  # List the registers in reach of each candidate, and the candidates in reach of each register
  set longest [tcl::mathfunc::max {*}[lmap register $registers {lindex $register 2}]]
  set span [expr {$longest / $bin + 1}]
  set covers {}
  set reached [lrepeat [llength $registers] {}]
  set candidate 0
  foreach entry $candidates {
    lassign $entry cx cy region
    set bx [expr {$cx / $bin}]
    set by [expr {$cy / $bin}]
    set members {}
    for {set i -$span} {$i <= $span} {incr i} {
      for {set j -$span} {$j <= $span} {incr j} {
        set key [list [expr {$bx + $i}] [expr {$by + $j}]]
        if {![dict exists $bins $key]} {
          continue
        }
        foreach member [dict get $bins $key] {
          lassign [lindex $registers $member] x y reach own
          if {($x - $cx) ** 2 + ($y - $cy) ** 2 <= $reach ** 2 && ($region eq "west" || $region eq $own)} {
            lappend members $member
            lset reached $member end+1 $candidate
          }
        }
      }
    }
    lappend covers $members
    incr candidate
  }

  # Pick the candidate that reaches the most open registers until none is left
  set counts [lmap members $covers {llength $members}]
  set served [lrepeat [llength $registers] 0]
  set open [llength $registers]
  set picked {}
  while {$open > 0} {
    set best -1
    set most 0
    set candidate 0
    foreach count $counts {
      if {$count > $most} {
        set most $count
        set best $candidate
      }
      incr candidate
    }
    if {$best < 0} {
      fail "$open registers lie out of reach of every spare site"
    }
    lappend picked $best
    foreach member [lindex $covers $best] {
      if {[lindex $served $member] > 0} {
        continue
      }
      lset served $member 1
      incr open -1
      foreach other [lindex $reached $member] {
        lset counts $other [expr {[lindex $counts $other] - 1}]
      }
    }
  }

  # Drop the sites that others make redundant, the last picked first
  set served [lrepeat [llength $registers] 0]
  foreach site $picked {
    foreach member [lindex $covers $site] {
      lset served $member [expr {[lindex $served $member] + 1}]
    }
  }
  set kept {}
  foreach site [lreverse $picked] {
    set needed 0
    foreach member [lindex $covers $site] {
      if {[lindex $served $member] == 1} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $site
    } else {
      foreach member [lindex $covers $site] {
        lset served $member [expr {[lindex $served $member] - 1}]
      }
    }
  }
  return [lmap site [lsort -integer $kept] {lrange [lindex $candidates $site] 0 1}]
}

# Create one group at a site: the cells of SPARE_CELLS in two rows around it, every input on the
# group's tie cells but the flop's clock (SPARE_CLOCK) and scan pins, which the stitch connects
proc create_spare_group {group x y box} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cells {}
  set kinds [dict create]
  foreach name $::env(SPARE_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      fail "no spare master $name"
    }
    regsub {^sg13g2_} $name {} kind
    regsub {_[0-9]+$} $kind {} kind
    set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    dict set kinds $kind [expr {$count + 1}]
    lappend cells [odb::dbInst_create $block $master spare_g${group}_${kind}_$count]
  }

  # Tie the inputs to the group's tie cells, at most SPARE_TIE_LOADS pins on each, since the
  # kit's Liberty allows 8 loads a net
  set ties {}
  foreach inst $cells {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs == 0} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          $iterm connect $net
        }
      }
      lappend ties $net
    }
  }
  if {[llength $ties] == 0} {
    fail "SPARE_CELLS names no tie cell"
  }
  set loads 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" || [$mterm getName] in {SCD SCE}} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock
        continue
      }
      set tie [expr {$loads / $::env(SPARE_TIE_LOADS)}]
      if {$tie >= [llength $ties]} {
        fail "spare group $group needs more than [llength $ties] tie cells of $::env(SPARE_TIE_LOADS) loads"
      }
      $iterm connect [lindex $ties $tie]
      incr loads
    }
  }

  # Set the cells in two rows of about equal width, centred on the site and kept inside the box
  set rows {{} {}}
  set widths {0 0}
  set widest [lsort -integer -decreasing -index 0 [lmap inst $cells {list [[$inst getMaster] getWidth] $inst}]]
  foreach inst [lmap entry $widest {lindex $entry 1}] {
    set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows $row end+1 $inst
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
  }
  lassign $box x0 y0 x1 y1
  foreach row {0 1} {
    set left [expr {min(max($x - [lindex $widths $row] / 2, $x0), $x1 - [lindex $widths $row])}]
    set bottom [expr {min(max($y + ($row - 1) * $row_height, $y0), $y1 - $row_height)}]
    foreach inst [lindex $rows $row] {
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
  return $cells
}

# Place the spare groups; returns {groups cells area}
proc place_spare_groups {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set channels [sram_channels]
  set column [$core xMax]
  set bottoms {}
  foreach entry $channels {
    lassign [lindex $entry 1] x0 y0 x1 y1
    set column [expr {min($column, $x0)}]
  }
  dict for {role inst} [sram_instances] {
    lappend bottoms [[$inst getBBox] yMin]
  }
  set bottoms [lsort -integer $bottoms]

  set registers [spare_registers $column $bottoms]
  set sites [spare_sites $registers $column $bottoms]

  set group 0
  set spares {}
  set area 0.0
  foreach site $sites {
    lassign $site x y
    # Keep a group west of the column, or inside the fence of its channel
    set box [list [$core xMin] [$core yMin] $column [$core yMax]]
    foreach entry $channels {
      lassign [lindex $entry 1] x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set box [lindex $entry 1]
      }
    }
    foreach inst [create_spare_group $group $x $y $box] {
      lappend spares $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    incr group
  }

  # Mark every cell but the flops, and the tie nets, dont_touch once the supplies are connected,
  # since global_connect refuses a dont_touch cell. The flops stay free, because the tree builder
  # stops on a dont_touch flop (ODB-0370).
  global_connect
  foreach inst $spares {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  return [list $group [llength $spares] $area]
}

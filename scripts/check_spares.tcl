# Spare cell check

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {$odb eq "" || ![file readable $odb]} {
  puts "check_spares: FAIL no readable database (ODB=$odb)"
  exit 1
}
foreach {name default} {SPARE_MIN_CELLS 320 SPARE_MIN_GROUPS 40 SPARE_GROUP_CELLS 8 SPARE_LIMIT 150} {
  set $name [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
puts "check_spares: reading $odb"
if {[catch {read_db $odb} message] || [ord::get_db_block] eq "NULL"} {
  puts "check_spares: FAIL cannot read $odb: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc problem {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "  $message"
  }
}

# Kinds that every group holds, by master, with the count each group needs (0 for one or more)
set kinds {
  tie        {^sg13g2_tie(hi|lo)$}       0
  diode      {^sg13g2_antennanp$}        1
  inverter   {^sg13g2_inv_[12]$}         0
  nand2      {^sg13g2_nand2_1$}          0
  nor2       {^sg13g2_nor2_1$}           0
  and-or     {^sg13g2_a2[12]oi_1$}       0
  mux        {^sg13g2_mux2_1$}           0
  buffer     {^sg13g2_buf_[24]$}         0
  scan_flop  {^sg13g2_sdfrbpq_[12]$}     0
}

proc kind_of {master_name} {
  foreach {kind pattern count} $::kinds {
    if {[regexp $pattern $master_name]} {
      return $kind
    }
  }
  return other
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Gather the spares by group
set groups [dict create]
set area 0.0
set mix [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  dict lappend groups $group $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr mix [kind_of [$master getName]]
}
set count [tcl::mathop::+ 0 {*}[lmap {group cells} $groups {llength $cells}]]
puts "check_spares: $count spare cells in [dict size $groups] groups, [format %.0f $area] um2"
set parts {}
foreach kind [concat [lmap {kind pattern need} $kinds {set kind}] other] {
  if {[dict exists $mix $kind] || $kind ne "other"} {
    lappend parts "$kind [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]"
  }
}
puts "check_spares: mix [join $parts {, }]"
if {$count < $SPARE_MIN_CELLS} {
  problem "$count spare cells, fewer than $SPARE_MIN_CELLS"
}
if {[dict size $groups] < $SPARE_MIN_GROUPS} {
  problem "[dict size $groups] spare groups, fewer than $SPARE_MIN_GROUPS"
}

# Check each group: size, mix, ties, open outputs, dont_touch and the flop's clock and scan pins
puts "check_spares: checking each group"
set centres {}
dict for {group cells} $groups {
  set name spare_g$group
  if {[llength $cells] < $SPARE_GROUP_CELLS} {
    problem "$name has [llength $cells] cells, fewer than $SPARE_GROUP_CELLS"
  }
  set found [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set kind [kind_of [[$inst getMaster] getName]]
    dict lappend found $kind $inst
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [list $name [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  foreach {kind pattern need} $kinds {
    set have [expr {[dict exists $found $kind] ? [llength [dict get $found $kind]] : 0}]
    if {$have == 0 || ($need > 0 && $have != $need)} {
      problem "$name has $have of kind $kind, needs [expr {$need > 0 ? "exactly $need" : "one or more"}]"
    }
  }
  set ties {}
  set tie_nets {}
  if {[dict exists $found tie]} {
    set ties [dict get $found tie]
    foreach tie $ties {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          lappend tie_nets $net
          set loads [expr {[llength [$net getITerms]] - 1}]
          if {$loads > 8} {
            problem "[$tie getName] drives $loads pins, more than 8"
          }
        }
      }
    }
  }
  if {[llength $tie_nets] == 0} {
    problem "$name has no tie net"
  }
  foreach inst $cells {
    set sequential [[$inst getMaster] isSequential]
    if {!$sequential && ![$inst isDoNotTouch]} {
      problem "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {!$sequential && $inst ni $ties && $net ne "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          problem "[$inst getName]/$pin drives a load"
        }
      } elseif {$pin in {CLK SCD SCE}} {
        if {$net eq "NULL"} {
          problem "[$inst getName]/$pin is open"
        }
      } elseif {$net eq "NULL" || $net ni $tie_nets} {
        problem "[$inst getName]/$pin is not on the group's tie"
      }
    }
  }
}

# Find every register's nearest group centre
puts "check_spares: measuring every register's distance to a group (straight line)"
set registers 0
set worst -1.0
set worst_name none
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [string match *lgcp* [$master getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  lassign [centre $inst] x y
  set nearest 1e18
  foreach entry $centres {
    lassign $entry - cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  set nearest [expr {$nearest / $dbu}]
  if {$nearest > $SPARE_LIMIT} {
    incr beyond
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
if {[llength $centres] == 0} {
  puts "check_spares: $registers registers, no group to measure from"
} else {
  puts [format "check_spares: %d registers, largest distance %.1f um at %s" $registers $worst $worst_name]
}
if {$beyond > 0 || [llength $centres] == 0} {
  problem "[expr {[llength $centres] == 0 ? $registers : $beyond}] registers lie further than $SPARE_LIMIT um from every group"
}

# The list of the spares for a metal-only ECO, when SPARE_LIST names a file: each cell's group,
# name, master, kind and lower-left corner in um, group by group
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set list [open $::env(SPARE_LIST) w]
  puts $list "# Spare cells of [file tail $odb], written by scripts/check_spares.tcl (make spare-list)"
  puts $list "# group\tinstance\tmaster\tkind\tx_um\ty_um\torientation"
  foreach group [lsort -integer [dict keys $groups]] {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]] {
      lassign [$inst getLocation] x y
      puts $list [join [list spare_g$group [$inst getName] [[$inst getMaster] getName] \
        [kind_of [[$inst getMaster] getName]] [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient]] "\t"]
    }
  }
  close $list
  puts "check_spares: wrote $::env(SPARE_LIST)"
}

if {$failures > 0} {
  puts "check_spares: FAIL ($failures problems)"
  exit 1
}
puts "check_spares: PASS"

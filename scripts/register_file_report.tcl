# Register file report

foreach variable {ODB LIBS_SLOW FLOW_SDC PLATFORM_DIR SYNTH_NETLIST} {
    if {![info exists ::env($variable)]} {
        puts "register_file_report: FAIL $variable is not set"
        exit 1
    }
}
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/register_file/register_file.rst"}]
set instance u_register_file
set_thread_count 2

proc stop {message} {
    puts "register_file_report: FAIL $message"
    exit 1
}

proc progress {message} {
    puts "register_file_report: $message"
}

# Escape the brackets of a name for a query
proc literal {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

# Open the database at the slow corner
if {![file exists $::env(ODB)]} {
    stop "no database $::env(ODB)"
}
if {[catch {
    foreach liberty $::env(LIBS_SLOW) {
        read_liberty $liberty
    }
    read_db $::env(ODB)
} message]} {
    stop $message
}
set block [ord::get_db_block]
progress "[llength [$block getInsts]] instances in $::env(ODB)"

# Decide whether the clocks are propagated
# Without a tree thousands of clock pins share one net behind the port and its buffer.
set queue [list [[$block findBTerm clk] getNet]]
set widest 0
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } else {
            incr sinks
        }
    }
    set widest [expr {max($widest, $sinks)}]
}
set ::clock_tree_built [expr {$widest <= 64}]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
progress "at most $widest clock pins on one clk net, clocks $clocks"

# Read the flow constraints and parasitics
if {[catch {
    read_sdc $::env(FLOW_SDC)
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        set parasitics "extracted ([file tail $::env(SPEF)])"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
} message]} {
    stop $message
}
progress "parasitics $parasitics"

# Sum the cell area, the register file by its module
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc is_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        return 0
    }
    return [expr {![regexp {^sg13g2_(fill|decap)_} [$master getName]]}]
}

set module_inst ""
foreach mod_inst [$block getModInsts] {
    if {[$mod_inst getName] eq $instance} {
        set module_inst $mod_inst
    }
}
if {$module_inst ne ""} {
    set members [[$module_inst getMaster] getInsts]
    set membership "module [[$module_inst getMaster] getName]"
} else {
    set members {}
    foreach inst [$block getInsts] {
        if {[string match $instance/* [$inst getName]]} {
            lappend members $inst
        }
    }
    set membership "name prefix $instance/"
}
set file_area 0.0
set file_cells 0
foreach inst $members {
    if {[is_logic_cell $inst]} {
        set file_area [expr {$file_area + [cell_area $inst]}]
        incr file_cells
    }
}
set total_area 0.0
set total_cells 0
foreach inst [$block getInsts] {
    if {[is_logic_cell $inst]} {
        set total_area [expr {$total_area + [cell_area $inst]}]
        incr total_cells
    }
}
if {$file_cells == 0} {
    stop "no cell of $instance found"
}
set share [expr {100.0 * $file_area / $total_area}]
progress [format "%s: %d cells, %.0f um2 of %.0f um2 standard-cell area (%.1f%%), by %s" \
    $instance $file_cells $file_area $total_area $share $membership]

# Find the nets on each port of the file
# The flat database keeps no hierarchical pins, so the synthesized netlist names the net on every
# bit of each port of the instance.
proc port_nets {netlist instance} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    if {![regexp -indices "kf_register_file\\s+$instance\\s*\\(" $text match]} {
        stop "no kf_register_file $instance in $netlist"
    }
    set first [expr {[lindex $match 1] + 1}]
    set body [string range $text $first [expr {[string first ");" $text $first] - 1}]]
    set ports [dict create]
    foreach {- port value} [regexp -all -inline {\.(\w+)\(((?:[^()]|\([^()]*\))*)\)} $body] {
        set bits {}
        foreach bit [regexp -all -inline {\\\S+|[A-Za-z_][\w.$]*(?:\[\d+\])?|\d+'[hbd][0-9a-fA-FxzXZ]+} \
                [string trim $value " {}"]] {
            lappend bits [string trimleft $bit \\]
        }
        # Number the bits from the least significant, as the concatenation lists them from the most
        dict set ports $port [lreverse $bits]
    }
    return $ports
}

set ports [port_nets $::env(SYNTH_NETLIST) $instance]
foreach port {read_address read_data write_enable write_address write_data} {
    if {![dict exists $ports $port]} {
        stop "port $port of $instance is not connected in $::env(SYNTH_NETLIST)"
    }
}
set read_ports [expr {[llength [dict get $ports read_address]] / 5}]
set write_ports [llength [dict get $ports write_enable]]
if {$read_ports * 32 != [llength [dict get $ports read_data]] ||
    $write_ports * 32 != [llength [dict get $ports write_data]] ||
    $write_ports * 5 != [llength [dict get $ports write_address]]} {
    stop "port widths of $instance do not fit $read_ports read and $write_ports write ports"
}
progress "$read_ports read ports and $write_ports write ports in $::env(SYNTH_NETLIST)"

# Follow a net through buffers and inverters, forward or backward, until a cell of the file
proc reaches_file {net direction} {
    global instance
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set output [$iterm isOutputSignal]
            if {($direction eq "forward") == $output} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match $instance/* [$inst getName]]} {
                return 1
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] != $output && [$other getNet] ne "NULL" &&
                        [$other getSigType] eq "SIGNAL"} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return 0
}

# Look up the nets of some bits of a port, and check that each still meets the file
proc bit_nets {port first count direction} {
    global ports block
    set nets {}
    foreach name [lrange [dict get $ports $port] $first [expr {$first + $count - 1}]] {
        if {[regexp {^\d+'} $name]} {
            continue
        }
        set net [$block findNet [literal $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
            stop "net $name on $port is not in the database"
        }
        if {![reaches_file $net $direction]} {
            stop "net $name on $port no longer meets the register file"
        }
        lappend nets [get_nets [$net getName]]
    }
    return $nets
}

# Collect the write endpoints: entry flop inputs and clock gate enables
set entry_pins {}
foreach cell [get_cells -quiet [literal $instance]/*] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_*lgcp* $master]} {
        lappend entry_pins [get_pins [literal $name]/GATE]
    } elseif {[string match *entry* $name] && [string match sg13g2_*df* $master]} {
        lappend entry_pins [get_pins [literal $name]/D]
    }
}
progress "[llength $entry_pins] entry and clock gate inputs inside $instance"
if {[llength $entry_pins] == 0} {
    stop "no entry flop or clock gate inside $instance"
}

# Find the worst setup path of one port
proc worst_path {label args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        stop "no constrained path through $label"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    progress [format "%-16s slack %7.3f ns  %s -> %s" $label $slack $start $end]
    return [list $label [format %.3f $slack] $start $end]
}

set rows {}
for {set port 0} {$port < $read_ports} {incr port} {
    set data [bit_nets read_data [expr {32 * $port}] 32 backward]
    bit_nets read_address [expr {5 * $port}] 5 forward
    lappend rows [worst_path "read port $port" -through $data]
}
for {set port 0} {$port < $write_ports} {incr port} {
    set nets [concat [bit_nets write_data [expr {32 * $port}] 32 forward] \
        [bit_nets write_address [expr {5 * $port}] 5 forward] [bit_nets write_enable $port 1 forward]]
    lappend rows [worst_path "write port $port" -through $nets -to $entry_pins]
}

# Name the run
set stamp [file rootname $::env(ODB)].inputs
if {[file exists $stamp]} {
    set handle [open $stamp]
    set stage_hash [string range [read $handle] 0 11]
    close $handle
} else {
    set stage_hash "none"
}
# Leave out runs/, where the sign-off run's record and these reports are written during the run
if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit "unknown"
} elseif {[catch {exec git status --porcelain --untracked-files=no -- . :!runs} changes]} {
    append commit " (local changes unknown)"
} elseif {$changes ne ""} {
    append commit " with local changes"
}
set written [clock format [file mtime $::env(ODB)] -format "%Y-%m-%d %H:%M" -gmt 1]

# Write a reStructuredText table
proc table {header rows} {
    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    lappend lines [string trimright [join [lmap column $header width $widths {format "%-*s" $width $column}] "  "]]
    lappend lines $rule
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

set text "Register file report\n====================\n\n"
append text "Database [file tail $::env(ODB)] (written $written UTC), layout stage stamp $stage_hash, "
append text "repository $commit. Slow corner (1.08 V, 125 C), flow constraints with their derates, "
append text "clocks $clocks, parasitics $parasitics.\n\n"
append text [table {Cells "Area (um2)" "Share of standard-cell area"} \
    [list [list "$instance ($file_cells of $total_cells cells)" [format %.0f $file_area] [format "%.1f %%" $share]]]]
append text "\n\nRead ports are timed through their read data, so the address, entry and write-through paths "
append text "all count. Write ports are timed through their data, address and enable into the entries and "
append text "their clock gates.\n\n"
append text [table {Port "Worst setup slack (ns)" Startpoint Endpoint} $rows]
append text "\n"

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle ".. Generated by make register-file-report (scripts/register_file_report.tcl); do not edit.\n"
puts -nonewline $handle $text
close $handle
puts ""
puts $text
set worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
puts "register_file_report: PASS report of [llength $rows] ports written to $report (worst port slack $worst ns)"

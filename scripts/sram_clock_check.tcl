# SRAM clock lead and clock balance check

set corners {slow fast}
set balance_limit 0.3

proc progress {message} {
    puts "sram_clock_check: $message"
}

proc stop {message} {
    puts "sram_clock_check: FAIL $message"
    exit 1
}

foreach variable {ODB LIBS_SLOW LIBS_FAST FLOW_SDC PLATFORM_DIR SRAM_CLOCK_LEAD} {
    if {![info exists ::env($variable)]} {
        stop "$variable is not set"
    }
}
if {![file exists $::env(ODB)]} {
    stop "no database $::env(ODB)"
}
lassign $::env(SRAM_CLOCK_LEAD) lead_slow lead_fast
set lead_limits [dict create slow $lead_slow fast $lead_fast]

# Run each corner in a session of its own, then judge both
# The corner session is this script again, with SRAM_CLOCK_CORNER set.
if {![info exists ::env(SRAM_CLOCK_CORNER)]} {
    set failures 0
    foreach corner $corners {
        progress "$corner corner on $::env(ODB)"
        set ::env(SRAM_CLOCK_CORNER) $corner
        set status [catch {exec timeout 900 openroad -no_init -no_splash -exit -threads 2 [info script] 2>@1} output]
        unset ::env(SRAM_CLOCK_CORNER)
        set verdict ""
        foreach line [split $output \n] {
            if {[string match "sram_clock_check:*" $line]} {
                puts "  $line"
            }
            regexp "^sram_clock_check: $corner (PASS|FAIL)" $line -> verdict
        }
        if {$verdict eq ""} {
            foreach line [lrange [split $output \n] end-5 end] {
                puts "  $line"
            }
        }
        if {$status != 0 || $verdict ne "PASS"} {
            puts "sram_clock_check: FAIL at the $corner corner"
            incr failures
        }
    }
    if {$failures > 0} {
        stop "$failures of [llength $corners] corners failed on $::env(ODB)"
    }
    progress "PASS SRAM lead and clock balance met at both corners on $::env(ODB)"
    exit 0
}

# Open the database at one corner with propagated clocks
set corner $::env(SRAM_CLOCK_CORNER)
set_thread_count 2
set libraries [expr {$corner eq "slow" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}]
set spef_variable [expr {$corner eq "slow" ? "SPEF_SLOW" : "SPEF_FAST"}]
if {[catch {
    foreach liberty $libraries {
        read_liberty $liberty
    }
    read_db $::env(ODB)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
        read_spef $::env($spef_variable)
        set parasitics "extracted"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
} message]} {
    stop "$corner $message"
}
set block [ord::get_db_block]
set problems {}

# Look for a built tree
# Without one, thousands of clock pins share one net behind the port.
foreach port {clk aclk} {
    set queue [list [[$block findBTerm $port] getNet]]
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
    progress "$corner $port: at most $widest clock pins on one net, parasitics $parasitics"
    if {$widest > 64} {
        lappend problems "$port has no clock tree ($widest pins on one net)"
    }
}

# Measure the register arrivals, midway between early and late
proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $master] || [string match *lgcp* $master]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late ne "" && $early ne ""} {
            lappend arrivals [expr {($late + $early) / 2.0}]
        }
    }
    return $arrivals
}

set means [dict create]
foreach clock {clk aclk} {
    set arrivals [register_arrivals $clock]
    if {[llength $arrivals] == 0} {
        stop "$corner no register of $clock has a clock arrival"
    }
    set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $clock $mean
    progress [format "%s %s: %d registers, arrival mean %.3f ns, earliest %.3f ns, latest %.3f ns" \
        $corner $clock [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Measure the SRAM clock pins, the latest of them against the clk registers
set latest ""
foreach pin [get_pins -hierarchical */A_CLK] {
    set late [get_property $pin arrival_max_rise]
    progress [format "%s SRAM %s: arrival %.3f ns" $corner [get_full_name $pin] $late]
    if {$latest eq "" || $late > $latest} {
        set latest $late
    }
}
if {$latest eq ""} {
    stop "$corner no SRAM clock pin found"
}
set lead [expr {[dict get $means clk] - $latest}]
set limit [dict get $lead_limits $corner]
progress [format "%s SRAM lead %.3f ns, at least %.2f ns needed" $corner $lead $limit]
if {$lead < $limit} {
    lappend problems [format "SRAM lead %.3f ns is under %.2f ns" $lead $limit]
}

# Compare the two register trees
set offset [expr {[dict get $means aclk] - [dict get $means clk]}]
progress [format "%s aclk minus clk %.3f ns, at most %.2f ns allowed" $corner $offset $balance_limit]
if {abs($offset) > $balance_limit} {
    lappend problems [format "clk and aclk are %.3f ns apart" $offset]
}

if {[llength $problems] > 0} {
    puts "sram_clock_check: $corner FAIL [join $problems {; }]"
    exit 1
}
puts "sram_clock_check: $corner PASS"

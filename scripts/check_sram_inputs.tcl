# SRAM input register check

foreach variable {NETLIST LIBERTY DESIGN_NAME} {
    if {![info exists ::env($variable)]} {
        puts "FAIL: $variable is not set"
        exit 1
    }
}

# Read the netlist
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
puts "check_sram_inputs: [llength $macros] SRAMs in $::env(NETLIST)"
if {[llength $macros] == 0} {
    puts "FAIL: no SRAM found"
    exit 1
}

# Find the registers behind each macro's inputs
# A register counts as reset-free when its RESET_B and SET_B pins are held high by a tie cell. Any other
# driver, or none, fails the check, because an asynchronous reset would move the macro's inputs
# inside its setup and hold window.
set failures 0
set checked 0
foreach macro $macros {
    set macro_name [get_full_name $macro]
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_name $pin] ni {A_CLK A_BIST_CLK}} {
            lappend inputs $pin
        }
    }
    set registers [get_fanin -to $inputs -flat -startpoints_only -only_cells]
    set count 0
    foreach register $registers {
        set register_name [get_full_name $register]
        foreach reset_pin {RESET_B SET_B} {
            set pin [get_pins -quiet $register_name/$reset_pin]
            if {[llength $pin] == 0} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver]} {
                set source "cell [get_property [get_cells -of_objects $driver] ref_name]"
            } elseif {[llength [get_ports -quiet -of_objects $net]]} {
                set source "port [get_full_name [get_ports -of_objects $net]]"
            } else {
                set source "nothing"
            }
            if {$source ne "cell sg13g2_tiehi"} {
                puts "FAIL: $register_name drives $macro_name and its $reset_pin is driven by $source"
                incr failures
            }
        }
        incr count
    }
    puts "  $macro_name: [llength $inputs] input pins, $count registers"
    incr checked $count
}

# Report
if {$checked == 0} {
    puts "FAIL: no register drives an SRAM input"
    exit 1
}
if {$failures > 0} {
    puts "FAIL: $failures reset pins of SRAM input registers are not tied inactive"
    exit 1
}
puts "PASS: $checked SRAM input registers, none with an asynchronous reset"

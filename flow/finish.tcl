# Finish

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib routing.tcl]
source [file join [file dirname [info script]] lib clocks.tcl]
source [file join [file dirname [info script]] lib picture.tcl]

set ::clock_tree_built 1
# A functional ECO finishes its own last round in a layout folder of its own
if {[info exists ::env(FINISH_FROM)]} {
  load_stage $::env(FINISH_FROM)
} else {
  load_stage 4_4_eco
}
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)

# Check the routed block
global_connect
check_placement -verbose -report_file_name [report_file finish.check_placement.rpt]
check_macros
check_supply_pins
check_supply_grid
check_routed_nets
set antennas [antenna_violations [report_file finish.antennas.rpt]]
if {$antennas > 0} {
  layout_log "MISS: $antennas nets break antenna rules (see [report_file finish.antennas.rpt])"
} else {
  layout_log "no antenna violations"
}

# Write the database, DEF and netlist before extraction, which drops the router's patches
set stream_dir [file join $::layout_dir stream]
file mkdir $stream_dir
set def [file join $::layout_dir 5_final.def]
save_stage 5_final
write_def $def

# Leave fill and well taps out of the netlist. The antenna diodes stay in: they load their nets,
# the SPEF names their pins, and the hand-off views' timing check stopped on STA's warnings when
# the netlist left them out (run P12)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $::layout_dir 5_final.v]
layout_log "wrote 5_final.def and 5_final.v"

# Stream the GDS. The technology's LEF paths must be relative to the DEF's folder, or the
# vias are lost with only a warning, so a run-time copy of the .lyt names them that way.
set platform $::env(PLATFORM_DIR)
set lyt [file join $stream_dir $design.lyt]
exec $::env(PYTHON_EXE) [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
  --template [file join $platform sg13g2.lyt] --output $lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS) \
  --reference-dir [file dirname $def] --map-files [file join $platform sg13g2.map] 2>@1
set gds [file join $::layout_dir $design.gds]
set stream_log [report_file finish.stream.log]
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=$def \
    -rd in_files=[join [list $::env(SC_GDS) {*}$::env(MACRO_GDS)]] -rd seal_file= \
    -rd layer_map=[file join $platform sg13g2.map] -rd out_file=$gds -rd tech_file=$lyt \
    -r [file join $::env(FLOW_HOME) util def2stream.py] >& $stream_log}]} {
  fail "streaming failed (see $stream_log)"
}
if {[regexp -nocase {\[ERROR\]|warning[^\n]*via} [exec cat $stream_log]]} {
  fail "streaming reported errors (see $stream_log)"
}

# Check the GDS for vias and for a pin shape and a label on every port
set ports [file join $stream_dir ports.txt]
set handle [open $ports w]
foreach bterm [$block getBTerms] {
  puts $handle [$bterm getName]
}
close $handle
set check {
import sys
import klayout.db as db

gds_file, top_name, ports_file = sys.argv[1:4]
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
vias = {19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4", 125: "TopVia1"}
metals = {8, 10, 30, 50, 67, 126, 134}
problems = []
for number, name in vias.items():
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        problems.append(f"no {name} shapes")
labels = {}
for number in metals:
    index = layout.find_layer(number, 25)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append(shape.text)
pins = 0
for number in metals:
    index = layout.find_layer(number, 2)
    if index is not None:
        pins += top.shapes(index).size()
ports = [line.strip() for line in open(ports_file) if line.strip()]
missing = [port for port in ports if port not in labels]
if missing:
    problems.append(f"{len(missing)} ports have no label, such as {', '.join(missing[:5])}")
if pins < len(ports):
    problems.append(f"{pins} pin shapes for {len(ports)} ports")
print(f"{len(ports)} ports labelled, {pins} pin shapes, {top.child_instances()} instances")
for problem in problems:
    print(f"problem: {problem}")
sys.exit(1 if problems else 0)
}
if {[catch {exec $::env(PYTHON_EXE) -c $check $gds $design $ports 2>@1} result]} {
  fail "GDS check: $result"
}
layout_log "wrote $gds: $result"
write_picture $def [report_file final.png]

# Extract parasitics and write one SPEF a corner
extract_corners [file join $::layout_dir 5_final]
layout_log "wrote 5_final.slow.spef and 5_final.fast.spef"

# Report timing on the extracted parasitics at both corners
write_report finish.timing.rpt {
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end
  report_checks -path_delay max -scenes fast -group_path_count 5 -format end
  report_checks -path_delay min -scenes slow -group_path_count 5 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3
  report_design_area
}
set figures [timing_summary "extracted"]
set electrical [electrical_violations [report_file finish.electrical.rpt]]
layout_log "$electrical slew, capacitance and fanout violations"
set problems [clock_report [report_file finish.clocks.rpt]]
puts [exec cat [report_file finish.clocks.rpt]]

# Count cells and wire
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ni $physical} {
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
# The wire length is the detailed router's, in the route stage's log: dbWire's length comes to Tcl
# as a pointer, not a number
set summary [open [report_file finish.summary.txt] w]
puts $summary [format "cells %d\ncell_area_um2 %.0f" $cells $cell_area]
foreach scene {slow fast} {
  foreach check {setup hold} {
    lassign [dict get $figures $scene $check] worst total
    puts $summary [format "%s_%s_wns_ns %.3f\n%s_%s_tns_ns %.3f" $check $scene $worst $check $scene $total]
  }
}
puts $summary [format "setup_failing_endpoints %d\nhold_failing_endpoints %d\nelectrical_violations %d" \
  [dict get $figures setup count] [dict get $figures hold count] $electrical]
close $summary
layout_log [format "%d cells, %.0f um2 of cells" $cells $cell_area]
# Clock misses are reported here and judged by the SRAM clock check and the sign-off run
if {[llength $problems] > 0} {
  layout_log "MISS: clock tree: [join $problems {; }]"
}

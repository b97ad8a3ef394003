# Finish

source [file join [file dirname [info script]] lib common.tcl]
source [file join [file dirname [info script]] lib clocks.tcl]
source [file join [file dirname [info script]] lib picture.tcl]

set ::clock_tree_built 1
load_stage 4_route
set block [ord::get_db_block]
global_connect
check_placement -verbose
check_macros
check_supply_pins
check_supply_grid

# Write the database, DEF and netlist before extraction, which drops the router's patches
set stream_dir [file join $::layout_dir stream]
file mkdir $stream_dir
set def [file join $stream_dir 5_final.def]
save_stage 5_final
write_def $def
file copy -force $def [file join $::layout_dir 5_final.def]
write_verilog -remove_cells $::env(FILL_CELLS) [file join $::layout_dir 5_final.v]

# Stream the GDS with the platform's KLayout technology where it lies. That technology reads
# the LEFs found beside the DEF, so copy them there; without them the vias are lost with only
# a warning.
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
  file copy -force $lef $stream_dir
}
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set gds [file join $::layout_dir $::env(DESIGN_NAME).gds]
set log [exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$def \
  -rd in_files=[join [list $::env(SC_GDS) {*}$::env(MACRO_GDS)]] -rd seal_file= -rd layer_map= \
  -rd out_file=$gds -rd tech_file=[file join $::env(PLATFORM_DIR) sg13g2.lyt] \
  -rm [file join $::env(FLOW_HOME) util def2stream.py] 2>@1]
set handle [open [report_file finish.stream.log] w]
puts $handle $log
close $handle
if {[regexp -nocase {warning[^\n]*via} $log]} {
  fail "streaming lost vias (see [report_file finish.stream.log])"
}
layout_log "wrote $gds"
write_picture $def [report_file final.png]

# Report timing on extracted parasitics at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_report finish.timing.rpt {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
  report_tns -max
  report_tns -min
  report_design_area
}
set problems [clock_report [report_file finish.clocks.rpt]]
puts [exec cat [report_file finish.clocks.rpt]]
layout_log [format "setup slack %.3f ns, hold slack %.3f ns on extracted parasitics" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {[llength $problems] > 0} {
  fail "clock tree: [join $problems {; }]"
}

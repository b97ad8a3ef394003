# Routing

source [file join [file dirname [info script]] lib common.tcl]

set ::clock_tree_built 1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

if {$::env(ROUTE_STEP) eq "global"} {
  load_stage 3_cts
  set_dont_use $::env(LAYOUT_DONT_USE)
  route_adjustments

  # Route globally; global_route stops on overflow
  global_route -congestion_report_file [report_file route.congestion.rpt] -verbose
  estimate_parasitics -global_routing

  # Repair with global route parasitics, rerouting only what changed
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file route.congestion_repair.rpt]
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.05 -allow_setup_violations
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [report_file route.congestion_timing.rpt]

  # Repair antennas with diodes, with margin, before the detailed router
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  check_placement -verbose -report_file_name [report_file route.check_placement.rpt]
  check_supply_pins

  estimate_parasitics -global_routing
  write_report route.global_timing.rpt {
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end
    report_tns -max
    report_tns -min
  }
  layout_log [format "setup slack %.3f ns, hold slack %.3f ns at global route" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  write_guides [file join $::layout_dir 4_1_global_route.guide]
  save_stage 4_1_global_route
  exit
}

load_stage 4_1_global_route
read_guides [file join $::layout_dir 4_1_global_route.guide]

# Fill the rows before detailed routing, with plain fill cells only: decap cells break Metal1 spacing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route in detail, then repair antennas that remain and route again
detailed_route -output_drc [report_file route.drc.rpt] -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1
  global_connect
  detailed_route -output_drc [report_file route.drc.rpt] -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 -verbose 1
}

# Check the routed design
set antennas [check_antennas -report_file [report_file route.antennas.rpt]]
if {$antennas > 0} {
  fail "$antennas nets break antenna rules"
}
set drc 0
set handle [open [report_file route.drc.rpt]]
foreach line [split [read $handle] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr drc
  }
}
close $handle
if {$drc > 0} {
  fail "$drc routing violations"
}
check_supply_pins
layout_log "routed without violations"
save_stage 4_route

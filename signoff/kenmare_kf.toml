# kenmare_kf sign-off configuration

include = "signoff/kenmare_kf.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/kenmare_kf.v"
odb = "build/layout/5_final.odb"
gds = "build/layout/kenmare_kf.gds"

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kenmare_kf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kenmare_kf.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, while the RTL only declares the scan ports and ties scan_out low"

# AXI4-Lite bits without use
[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the register map has no privileged or secure space, so the AXI4-Lite protection bits select nothing"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, and both codes have a low bit of 0"

# Reset ports
# In shift both resets are held inactive, so only the functional mode has these crossings.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
stages = 2
reason = "asynchronous reset ports, each sampled on its own clock by the two synchronizer stages of kf_reset_sync"

# Project faults
# An asynchronous reset on a register in front of an SRAM must stop the netlist check.
[[fault]]
patch = "signoff/faults/sram_address_reset.patch"
build = "make synth"
command = "make check-sram-inputs"
says = "not tied inactive"

# A timing model written with another corner's parasitics must stop the view check, which then
# prints "model ... ns against flat ... ns"; its heading says "against flat" on a clean copy too,
# as the release run on run P16's database found. The build makes the views again with -o, so
# that make leaves the layout stages behind the final database.
[[fault]]
patch = "signoff/faults/model_fast_parasitics.patch"
build = "make -o build/layout/5_final.odb views"
command = "make check-views"
says = "ns against flat"
release = true
needs = ["build/layout/5_final.v", "build/layout/5_final.slow.spef", "build/layout/5_final.fast.spef",
  "build/views/kenmare_kf.v", "build/views/kenmare_kf_slow.spef", "build/views/kenmare_kf_typ.spef",
  "build/views/kenmare_kf_fast.spef"]

# Release 2.1 goals
# Power 93% of release 2.0's (run R2) at one energy per cycle, and no more cell area, with the
# spares and the new clock gates included
[[goal]]
figure = "power_mw"
max = 44.4

[[goal]]
figure = "cell_area_um2"
max = 832073

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.02

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.02

# Power
# Measure over the eight back-to-back rounds of the workload run, between the figures it prints.
# The chip feeds the block where its TopMetal2 straps cross the TopMetal1 pins. Those straps are taken
# to run east-west, one VDD and one VSS strap every 151.2 um. Only pins west of x = 1700 um are fed, so
# every point stays on metal while the outline moves by up to one strap pitch.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [
  ["TopMetal1", 71.56, 75.6], ["TopMetal1", 147.16, 75.6], ["TopMetal1", 222.76, 75.6], ["TopMetal1", 298.36, 75.6], ["TopMetal1", 373.96, 75.6], ["TopMetal1", 449.56, 75.6],
  ["TopMetal1", 525.16, 75.6], ["TopMetal1", 600.76, 75.6], ["TopMetal1", 676.36, 75.6], ["TopMetal1", 751.96, 75.6], ["TopMetal1", 827.56, 75.6], ["TopMetal1", 903.16, 75.6],
  ["TopMetal1", 978.76, 75.6], ["TopMetal1", 1054.36, 75.6], ["TopMetal1", 1129.96, 75.6], ["TopMetal1", 1205.56, 75.6], ["TopMetal1", 1281.16, 75.6], ["TopMetal1", 1356.76, 75.6],
  ["TopMetal1", 1432.36, 75.6], ["TopMetal1", 1507.96, 75.6], ["TopMetal1", 1583.56, 75.6], ["TopMetal1", 1659.16, 75.6],
  ["TopMetal1", 71.56, 226.8], ["TopMetal1", 147.16, 226.8], ["TopMetal1", 222.76, 226.8], ["TopMetal1", 298.36, 226.8], ["TopMetal1", 373.96, 226.8], ["TopMetal1", 449.56, 226.8],
  ["TopMetal1", 525.16, 226.8], ["TopMetal1", 600.76, 226.8], ["TopMetal1", 676.36, 226.8], ["TopMetal1", 751.96, 226.8], ["TopMetal1", 827.56, 226.8], ["TopMetal1", 903.16, 226.8],
  ["TopMetal1", 978.76, 226.8], ["TopMetal1", 1054.36, 226.8], ["TopMetal1", 1129.96, 226.8], ["TopMetal1", 1205.56, 226.8], ["TopMetal1", 1281.16, 226.8], ["TopMetal1", 1356.76, 226.8],
  ["TopMetal1", 1432.36, 226.8], ["TopMetal1", 1507.96, 226.8], ["TopMetal1", 1583.56, 226.8], ["TopMetal1", 1659.16, 226.8],
  ["TopMetal1", 71.56, 378.0], ["TopMetal1", 147.16, 378.0], ["TopMetal1", 222.76, 378.0], ["TopMetal1", 298.36, 378.0], ["TopMetal1", 373.96, 378.0], ["TopMetal1", 449.56, 378.0],
  ["TopMetal1", 525.16, 378.0], ["TopMetal1", 600.76, 378.0], ["TopMetal1", 676.36, 378.0], ["TopMetal1", 751.96, 378.0], ["TopMetal1", 827.56, 378.0], ["TopMetal1", 903.16, 378.0],
  ["TopMetal1", 978.76, 378.0], ["TopMetal1", 1054.36, 378.0], ["TopMetal1", 1129.96, 378.0], ["TopMetal1", 1205.56, 378.0], ["TopMetal1", 1281.16, 378.0], ["TopMetal1", 1356.76, 378.0],
  ["TopMetal1", 1432.36, 378.0], ["TopMetal1", 1507.96, 378.0], ["TopMetal1", 1583.56, 378.0], ["TopMetal1", 1659.16, 378.0],
  ["TopMetal1", 71.56, 529.2], ["TopMetal1", 147.16, 529.2], ["TopMetal1", 222.76, 529.2], ["TopMetal1", 298.36, 529.2], ["TopMetal1", 373.96, 529.2], ["TopMetal1", 449.56, 529.2],
  ["TopMetal1", 525.16, 529.2], ["TopMetal1", 600.76, 529.2], ["TopMetal1", 676.36, 529.2], ["TopMetal1", 751.96, 529.2], ["TopMetal1", 827.56, 529.2], ["TopMetal1", 903.16, 529.2],
  ["TopMetal1", 978.76, 529.2], ["TopMetal1", 1054.36, 529.2], ["TopMetal1", 1129.96, 529.2], ["TopMetal1", 1205.56, 529.2], ["TopMetal1", 1281.16, 529.2], ["TopMetal1", 1356.76, 529.2],
  ["TopMetal1", 1432.36, 529.2], ["TopMetal1", 1507.96, 529.2], ["TopMetal1", 1583.56, 529.2], ["TopMetal1", 1659.16, 529.2],
  ["TopMetal1", 71.56, 680.4], ["TopMetal1", 147.16, 680.4], ["TopMetal1", 222.76, 680.4], ["TopMetal1", 298.36, 680.4], ["TopMetal1", 373.96, 680.4], ["TopMetal1", 449.56, 680.4],
  ["TopMetal1", 525.16, 680.4], ["TopMetal1", 600.76, 680.4], ["TopMetal1", 676.36, 680.4], ["TopMetal1", 751.96, 680.4], ["TopMetal1", 827.56, 680.4], ["TopMetal1", 903.16, 680.4],
  ["TopMetal1", 978.76, 680.4], ["TopMetal1", 1054.36, 680.4], ["TopMetal1", 1129.96, 680.4], ["TopMetal1", 1205.56, 680.4], ["TopMetal1", 1281.16, 680.4], ["TopMetal1", 1356.76, 680.4],
  ["TopMetal1", 1432.36, 680.4], ["TopMetal1", 1507.96, 680.4], ["TopMetal1", 1583.56, 680.4], ["TopMetal1", 1659.16, 680.4],
  ["TopMetal1", 71.56, 831.6], ["TopMetal1", 147.16, 831.6], ["TopMetal1", 222.76, 831.6], ["TopMetal1", 298.36, 831.6], ["TopMetal1", 373.96, 831.6], ["TopMetal1", 449.56, 831.6],
  ["TopMetal1", 525.16, 831.6], ["TopMetal1", 600.76, 831.6], ["TopMetal1", 676.36, 831.6], ["TopMetal1", 751.96, 831.6], ["TopMetal1", 827.56, 831.6], ["TopMetal1", 903.16, 831.6],
  ["TopMetal1", 978.76, 831.6], ["TopMetal1", 1054.36, 831.6], ["TopMetal1", 1129.96, 831.6], ["TopMetal1", 1205.56, 831.6], ["TopMetal1", 1281.16, 831.6], ["TopMetal1", 1356.76, 831.6],
  ["TopMetal1", 1432.36, 831.6], ["TopMetal1", 1507.96, 831.6], ["TopMetal1", 1583.56, 831.6], ["TopMetal1", 1659.16, 831.6],
  ["TopMetal1", 71.56, 982.8], ["TopMetal1", 147.16, 982.8], ["TopMetal1", 222.76, 982.8], ["TopMetal1", 298.36, 982.8], ["TopMetal1", 373.96, 982.8], ["TopMetal1", 449.56, 982.8],
  ["TopMetal1", 525.16, 982.8], ["TopMetal1", 600.76, 982.8], ["TopMetal1", 676.36, 982.8], ["TopMetal1", 751.96, 982.8], ["TopMetal1", 827.56, 982.8], ["TopMetal1", 903.16, 982.8],
  ["TopMetal1", 978.76, 982.8], ["TopMetal1", 1054.36, 982.8], ["TopMetal1", 1129.96, 982.8], ["TopMetal1", 1205.56, 982.8], ["TopMetal1", 1281.16, 982.8], ["TopMetal1", 1356.76, 982.8],
  ["TopMetal1", 1432.36, 982.8], ["TopMetal1", 1507.96, 982.8], ["TopMetal1", 1583.56, 982.8], ["TopMetal1", 1659.16, 982.8],
  ["TopMetal1", 71.56, 1134.0], ["TopMetal1", 147.16, 1134.0], ["TopMetal1", 222.76, 1134.0], ["TopMetal1", 298.36, 1134.0], ["TopMetal1", 373.96, 1134.0], ["TopMetal1", 449.56, 1134.0],
  ["TopMetal1", 525.16, 1134.0], ["TopMetal1", 600.76, 1134.0], ["TopMetal1", 676.36, 1134.0], ["TopMetal1", 751.96, 1134.0], ["TopMetal1", 827.56, 1134.0], ["TopMetal1", 903.16, 1134.0],
  ["TopMetal1", 978.76, 1134.0], ["TopMetal1", 1054.36, 1134.0], ["TopMetal1", 1129.96, 1134.0], ["TopMetal1", 1205.56, 1134.0], ["TopMetal1", 1281.16, 1134.0], ["TopMetal1", 1356.76, 1134.0],
  ["TopMetal1", 1432.36, 1134.0], ["TopMetal1", 1507.96, 1134.0], ["TopMetal1", 1583.56, 1134.0], ["TopMetal1", 1659.16, 1134.0]
]
sources.VSS = [
  ["TopMetal1", 33.76, 151.2], ["TopMetal1", 109.36, 151.2], ["TopMetal1", 184.96, 151.2], ["TopMetal1", 260.56, 151.2], ["TopMetal1", 336.16, 151.2], ["TopMetal1", 411.76, 151.2],
  ["TopMetal1", 487.36, 151.2], ["TopMetal1", 562.96, 151.2], ["TopMetal1", 638.56, 151.2], ["TopMetal1", 714.16, 151.2], ["TopMetal1", 789.76, 151.2], ["TopMetal1", 865.36, 151.2],
  ["TopMetal1", 940.96, 151.2], ["TopMetal1", 1016.56, 151.2], ["TopMetal1", 1092.16, 151.2], ["TopMetal1", 1167.76, 151.2], ["TopMetal1", 1243.36, 151.2], ["TopMetal1", 1318.96, 151.2],
  ["TopMetal1", 1394.56, 151.2], ["TopMetal1", 1470.16, 151.2], ["TopMetal1", 1545.76, 151.2], ["TopMetal1", 1621.36, 151.2], ["TopMetal1", 1696.96, 151.2],
  ["TopMetal1", 33.76, 302.4], ["TopMetal1", 109.36, 302.4], ["TopMetal1", 184.96, 302.4], ["TopMetal1", 260.56, 302.4], ["TopMetal1", 336.16, 302.4], ["TopMetal1", 411.76, 302.4],
  ["TopMetal1", 487.36, 302.4], ["TopMetal1", 562.96, 302.4], ["TopMetal1", 638.56, 302.4], ["TopMetal1", 714.16, 302.4], ["TopMetal1", 789.76, 302.4], ["TopMetal1", 865.36, 302.4],
  ["TopMetal1", 940.96, 302.4], ["TopMetal1", 1016.56, 302.4], ["TopMetal1", 1092.16, 302.4], ["TopMetal1", 1167.76, 302.4], ["TopMetal1", 1243.36, 302.4], ["TopMetal1", 1318.96, 302.4],
  ["TopMetal1", 1394.56, 302.4], ["TopMetal1", 1470.16, 302.4], ["TopMetal1", 1545.76, 302.4], ["TopMetal1", 1621.36, 302.4], ["TopMetal1", 1696.96, 302.4],
  ["TopMetal1", 33.76, 453.6], ["TopMetal1", 109.36, 453.6], ["TopMetal1", 184.96, 453.6], ["TopMetal1", 260.56, 453.6], ["TopMetal1", 336.16, 453.6], ["TopMetal1", 411.76, 453.6],
  ["TopMetal1", 487.36, 453.6], ["TopMetal1", 562.96, 453.6], ["TopMetal1", 638.56, 453.6], ["TopMetal1", 714.16, 453.6], ["TopMetal1", 789.76, 453.6], ["TopMetal1", 865.36, 453.6],
  ["TopMetal1", 940.96, 453.6], ["TopMetal1", 1016.56, 453.6], ["TopMetal1", 1092.16, 453.6], ["TopMetal1", 1167.76, 453.6], ["TopMetal1", 1243.36, 453.6], ["TopMetal1", 1318.96, 453.6],
  ["TopMetal1", 1394.56, 453.6], ["TopMetal1", 1470.16, 453.6], ["TopMetal1", 1545.76, 453.6], ["TopMetal1", 1621.36, 453.6], ["TopMetal1", 1696.96, 453.6],
  ["TopMetal1", 33.76, 604.8], ["TopMetal1", 109.36, 604.8], ["TopMetal1", 184.96, 604.8], ["TopMetal1", 260.56, 604.8], ["TopMetal1", 336.16, 604.8], ["TopMetal1", 411.76, 604.8],
  ["TopMetal1", 487.36, 604.8], ["TopMetal1", 562.96, 604.8], ["TopMetal1", 638.56, 604.8], ["TopMetal1", 714.16, 604.8], ["TopMetal1", 789.76, 604.8], ["TopMetal1", 865.36, 604.8],
  ["TopMetal1", 940.96, 604.8], ["TopMetal1", 1016.56, 604.8], ["TopMetal1", 1092.16, 604.8], ["TopMetal1", 1167.76, 604.8], ["TopMetal1", 1243.36, 604.8], ["TopMetal1", 1318.96, 604.8],
  ["TopMetal1", 1394.56, 604.8], ["TopMetal1", 1470.16, 604.8], ["TopMetal1", 1545.76, 604.8], ["TopMetal1", 1621.36, 604.8], ["TopMetal1", 1696.96, 604.8],
  ["TopMetal1", 33.76, 756.0], ["TopMetal1", 109.36, 756.0], ["TopMetal1", 184.96, 756.0], ["TopMetal1", 260.56, 756.0], ["TopMetal1", 336.16, 756.0], ["TopMetal1", 411.76, 756.0],
  ["TopMetal1", 487.36, 756.0], ["TopMetal1", 562.96, 756.0], ["TopMetal1", 638.56, 756.0], ["TopMetal1", 714.16, 756.0], ["TopMetal1", 789.76, 756.0], ["TopMetal1", 865.36, 756.0],
  ["TopMetal1", 940.96, 756.0], ["TopMetal1", 1016.56, 756.0], ["TopMetal1", 1092.16, 756.0], ["TopMetal1", 1167.76, 756.0], ["TopMetal1", 1243.36, 756.0], ["TopMetal1", 1318.96, 756.0],
  ["TopMetal1", 1394.56, 756.0], ["TopMetal1", 1470.16, 756.0], ["TopMetal1", 1545.76, 756.0], ["TopMetal1", 1621.36, 756.0], ["TopMetal1", 1696.96, 756.0],
  ["TopMetal1", 33.76, 907.2], ["TopMetal1", 109.36, 907.2], ["TopMetal1", 184.96, 907.2], ["TopMetal1", 260.56, 907.2], ["TopMetal1", 336.16, 907.2], ["TopMetal1", 411.76, 907.2],
  ["TopMetal1", 487.36, 907.2], ["TopMetal1", 562.96, 907.2], ["TopMetal1", 638.56, 907.2], ["TopMetal1", 714.16, 907.2], ["TopMetal1", 789.76, 907.2], ["TopMetal1", 865.36, 907.2],
  ["TopMetal1", 940.96, 907.2], ["TopMetal1", 1016.56, 907.2], ["TopMetal1", 1092.16, 907.2], ["TopMetal1", 1167.76, 907.2], ["TopMetal1", 1243.36, 907.2], ["TopMetal1", 1318.96, 907.2],
  ["TopMetal1", 1394.56, 907.2], ["TopMetal1", 1470.16, 907.2], ["TopMetal1", 1545.76, 907.2], ["TopMetal1", 1621.36, 907.2], ["TopMetal1", 1696.96, 907.2],
  ["TopMetal1", 33.76, 1058.4], ["TopMetal1", 109.36, 1058.4], ["TopMetal1", 184.96, 1058.4], ["TopMetal1", 260.56, 1058.4], ["TopMetal1", 336.16, 1058.4], ["TopMetal1", 411.76, 1058.4],
  ["TopMetal1", 487.36, 1058.4], ["TopMetal1", 562.96, 1058.4], ["TopMetal1", 638.56, 1058.4], ["TopMetal1", 714.16, 1058.4], ["TopMetal1", 789.76, 1058.4], ["TopMetal1", 865.36, 1058.4],
  ["TopMetal1", 940.96, 1058.4], ["TopMetal1", 1016.56, 1058.4], ["TopMetal1", 1092.16, 1058.4], ["TopMetal1", 1167.76, 1058.4], ["TopMetal1", 1243.36, 1058.4], ["TopMetal1", 1318.96, 1058.4],
  ["TopMetal1", 1394.56, 1058.4], ["TopMetal1", 1470.16, 1058.4], ["TopMetal1", 1545.76, 1058.4], ["TopMetal1", 1621.36, 1058.4], ["TopMetal1", 1696.96, 1058.4],
  ["TopMetal1", 33.76, 1209.6], ["TopMetal1", 109.36, 1209.6], ["TopMetal1", 184.96, 1209.6], ["TopMetal1", 260.56, 1209.6], ["TopMetal1", 336.16, 1209.6], ["TopMetal1", 411.76, 1209.6],
  ["TopMetal1", 487.36, 1209.6], ["TopMetal1", 562.96, 1209.6], ["TopMetal1", 638.56, 1209.6], ["TopMetal1", 714.16, 1209.6], ["TopMetal1", 789.76, 1209.6], ["TopMetal1", 865.36, 1209.6],
  ["TopMetal1", 940.96, 1209.6], ["TopMetal1", 1016.56, 1209.6], ["TopMetal1", 1092.16, 1209.6], ["TopMetal1", 1167.76, 1209.6], ["TopMetal1", 1243.36, 1209.6], ["TopMetal1", 1318.96, 1209.6],
  ["TopMetal1", 1394.56, 1209.6], ["TopMetal1", 1470.16, 1209.6], ["TopMetal1", 1545.76, 1209.6], ["TopMetal1", 1621.36, 1209.6], ["TopMetal1", 1696.96, 1209.6]
]

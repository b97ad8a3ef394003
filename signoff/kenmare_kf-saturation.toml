# kenmare_kf release 1.1 sign-off configuration

# Release 1.1 adds the drive saturation bits of STATUS by a functional ECO on release 1.0's final
# database. Apart from the design, the files, the frozen table and the ECO's goals, every entry
# repeats release 1.0's configuration, since an included file can't be overridden.

include = "signoff/kenmare_kf.limits.toml"
name = "kenmare_kf-saturation"
design = "build/eco/design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eco/synth/kenmare_kf.v"
odb = "build/eco/layout/5_final.odb"
gds = "build/eco/layout/kenmare_kf.gds"

# ECO against release 1.0
[frozen]
start = "build/layout/5_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # the release logic that the patch leaves without a load, swept (build/eco/patch.rpt)
  "_31223_", "_31225_", "_31226_", "_31227_", "_31229_",
  "_31232_", "_31233_", "_31234_", "_31235_", "_31236_", "_31237_",
  "_31239_", "_31240_", "_31241_", "_31242_", "_31243_", "_31244_",
  "_31247_", "_31248_", "_31249_", "_31251_", "_31253_", "_31256_",
  "_31257_", "_31258_", "_31259_", "_31260_", "_31261_", "_31262_",
  "_31264_", "_31265_", "_31266_", "_31267_", "_31268_", "_31269_",
  "_31271_", "_31272_", "_31273_", "_31274_", "_31275_", "_31276_",
  "_31277_", "_31279_", "_31280_", "_31281_", "_31282_", "_31283_",
  "_31284_", "_31285_", "_31287_", "fanout9288", "wire5340", "wire5341",
  "wire5342", "wire5343", "wire5344", "wire5345", "wire5346", "wire5347",
  "wire5348", "wire5349", "wire5350", "wire5351", "wire5352", "wire5353",
  "wire5354",
  # two cells that the resizer round after the patch resized, moved by the legalizer
  "_21604_", "_29522_",
  # the patch's eleven new flops, new sinks of the clock tree
  "drive_saturated$_DFFE_PN0P_", "u_control_registers.read_word[336]$_DFF_PN0_", "u_control_registers.read_word[337]$_DFF_PN0_", "u_control_registers.read_word[338]$_DFF_PN0_", "u_control_registers.read_word[339]$_DFF_PN0_", "u_control_registers.read_word[340]$_DFF_PN0_",
  "u_control_registers.read_word[341]$_DFF_PN0_", "u_control_registers.read_word[342]$_DFF_PN0_", "u_control_registers.read_word[343]$_DFF_PN0_", "u_sample_port.drive_hold_saturated_i$_DFFE_PN0P_", "u_sample_port.drive_hold_saturated_q$_DFFE_PN0P_",
]
reason = """The patch sweeps the 66 release cells that only fed the eight changed read data registers, and an antenna diode that the check does not count; the resizer round after the patch resizes two drivers, which the legalizer then moves by up to 22.7 um; and the eleven flops of the change join the clock tree as new sinks on leaf nets that had room under the fanout limit of 8."""

# Size of the ECO, from the patch: 188 copied cells and 11 flops added, 67 cells swept and 382 nets
# touched, with room for the repair rounds' buffers and resizes and for the neighbours that the
# detailed router moves
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 67

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 1150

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

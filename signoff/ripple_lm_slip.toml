include = ["signoff/ripple_lm.limits.toml", "signoff/power_sources.toml"]
design = "build/ripple_lm/slip/design.json"

[files]
synth = "build/ripple_lm/slip/src/build/ripple_lm/synth/ripple_lm.v"
odb = "build/ripple_lm/slip_eco/ripple_lm.odb"
gds = "build/ripple_lm/slip_eco/ripple_lm.gds"

# The slip ECO carries the patched check units into the notch ECO's
# database. Placement of every existing cell, the clock tree, the pins and
# the supply wiring stay as they are.
[frozen]
start = "build/ripple_lm/notch_eco/ripple_lm.odb"
keep = ["netlist", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  # The patch's own cells and nets, and the fill that fills the gaps round them
  "slip_eco_*", "SLIP_FILL_*",
  # The slip registers, whose D inputs move to the patch
  "u_check[*].u_unit.slip_reg",
  # The gates that drove the old D inputs, left without a load, and their nets
  "u_check[0].u_unit._2368_", "u_check[1].u_unit._2332_", "u_check[2].u_unit._2372_", "u_check[3].u_unit._2372_",
  "u_check[4].u_unit._2372_", "u_check[5].u_unit._2372_", "u_check[6].u_unit._2372_", "u_check[7].u_unit._2372_",
  "u_check[*].u_unit._0308_",
  # Nets that gain a load in the patch, routed again
  "lane_map[6]", "lane_map[7]", "lane_map[8]", "rx_wdata[6]",
  "rx_wdata[7]", "rx_wdata[8]", "u_check[0].u_unit._0315_", "u_check[0].u_unit._0728_",
  "u_check[0].u_unit._0732_", "u_check[1].u_unit._0315_", "u_check[1].u_unit._0691_", "u_check[1].u_unit._0695_",
  "u_check[2].u_unit._0315_", "u_check[2].u_unit._0755_", "u_check[2].u_unit._0758_", "u_check[3].u_unit._0315_",
  "u_check[3].u_unit._0755_", "u_check[3].u_unit._0758_", "u_check[4].u_unit._0315_", "u_check[4].u_unit._0755_",
  "u_check[4].u_unit._0758_", "u_check[5].u_unit._0315_", "u_check[5].u_unit._0755_", "u_check[5].u_unit._0758_",
  "u_check[6].u_unit._0315_", "u_check[6].u_unit._0755_", "u_check[6].u_unit._0758_", "u_check[7].u_unit._0315_",
  "u_check[7].u_unit._0755_", "u_check[7].u_unit._0758_", "u_permute._1941_", "u_permute._1946_",
  "u_permute._1989_", "u_rx_bridge._050_", "u_rx_bridge._051_", "u_rx_bridge._052_",
  "u_rx_regs._0569_", "u_rx_regs._0723_", "u_rx_regs._0734_", "u_rx_regs._0745_",
  "u_rx_regs._0756_", "u_rx_regs._0774_", "u_rx_regs._0783_", "u_rx_regs._2218_",
  # Neighbours that the router moved to clear its own violations against the new wires
  "locked[2]", "u_check[1].u_unit._0772_", "u_check[5].u_unit._0003_", "u_check[6].u_unit._0033_",
  "u_check[7].u_unit._0749_",
  # Fill taken out under the new cells
  "FILLER_249_1123", "FILLER_249_1125", "FILLER_249_1127", "FILLER_249_1129",
  "FILLER_249_1131", "FILLER_271_1098", "FILLER_271_1100", "FILLER_271_1102",
  "FILLER_271_1104", "FILLER_271_1106", "FILLER_271_1108", "FILLER_305_1141",
  "FILLER_305_1143", "FILLER_305_1145", "FILLER_305_1147", "FILLER_313_1155",
  "FILLER_313_1157", "FILLER_313_1159", "FILLER_322_1107", "FILLER_322_1109",
  "FILLER_322_1111", "FILLER_322_1113", "FILLER_322_1115", "FILLER_322_1133",
  "FILLER_322_1135", "FILLER_327_1111", "FILLER_327_1113", "FILLER_328_1200",
  "FILLER_328_1202", "FILLER_328_1288", "FILLER_328_1290", "FILLER_331_1248",
  "FILLER_331_1250", "FILLER_333_1221", "FILLER_333_1223", "FILLER_334_1140",
  "FILLER_334_1142", "FILLER_334_1144", "FILLER_334_1146", "FILLER_335_1269",
  "FILLER_335_1271", "FILLER_345_1418", "FILLER_345_1420", "FILLER_345_1422",
  "FILLER_345_1424", "FILLER_345_1426", "FILLER_346_1320", "FILLER_346_1322",
  "FILLER_346_1324", "FILLER_346_1326", "FILLER_349_1225", "FILLER_349_1227",
  "FILLER_349_1229", "FILLER_349_1231", "FILLER_350_1311", "FILLER_350_1313",
  "FILLER_354_1442", "FILLER_354_1444", "FILLER_354_1446", "FILLER_354_1448",
  "FILLER_354_1450", "FILLER_356_1362", "FILLER_356_1364", "FILLER_356_1366",
  "FILLER_356_1368", "FILLER_365_1410", "FILLER_365_1412", "FILLER_365_1414",
  "FILLER_365_1416", "FILLER_409_1575", "FILLER_409_1577", "FILLER_409_1579",
  "FILLER_409_1581",
]
reason = "functional ECO on the check units' slip logic: the patch's cells and fill, the slip registers' D inputs, the dead gates, the nets whose pins changed and the five neighbours that the router moved may differ; every other cell, net and wire stays"

# ECO SIZE
# The bounds are what the patch needs. Each lane's slip register takes an
# OA211 and an inverter (16 cells), and the move terms of lanes 2 and 3,
# which the old netlist has no equal for, take 5 more. Each lane loses the
# OA21 that drove the old D input. The rerouted nets are the 21 new ones, the
# 8 removed, the 44 whose pins changed and the 5 that the router moved.
[[goal]]
figure = "cells_added"
max = 21

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 78

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/ripple_lm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ripple_lm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ripple_lm_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, test_capture = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["test_capture"]
to = ["u_occ_rx.u_capture_sync.stage1_reg", "u_occ_sys.u_capture_sync.stage1_reg"]
reason = "the tester's capture trigger is asynchronous to both fast clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo[*].commit_ptr[*]_reg", "u_fifo[*].read_gray[*]_reg", "u_fifo[*].write_gray[*]_reg", "u_rx_bridge.acknowledge_toggle_reg", "u_rx_bridge.request_toggle_reg", "u_sys_bridge.acknowledge_toggle_reg", "u_sys_bridge.request_toggle_reg"]
reason = "Gray-coded FIFO pointers and the register bridges' request and acknowledge toggles"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_sys_n"]
to = ["u_rst_sys.stage1_reg", "u_rst_sys.synchronized_reg"]
reason = "sys reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_rst_rx.stage1_reg", "u_rst_rx.synchronized_reg"]
reason = "rx reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_rst_ring.stage1_reg", "u_rst_ring.synchronized_reg"]
reason = "ring reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_ring.synchronized_reg", "u_rst_rx.synchronized_reg", "u_rst_sys.synchronized_reg", "u_rx_bridge.u_far_reset_sync.data_out_reg", "u_sys_bridge.u_far_reset_sync.data_out_reg"]
reason = "each domain's synchronized reset is synchronized again into the other side of every FIFO and bridge, so that both halves are reset together"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write_reg", "u_ring.access_wdata[*]_reg", "u_ring.access_addr[*]_reg"]
to = ["u_rx_bridge.far_write_reg", "u_sys_bridge.far_write_reg", "u_rx_bridge.far_wdata[*]_reg", "u_sys_bridge.far_wdata[*]_reg", "u_rx_bridge.far_addr[*]_reg", "u_sys_bridge.far_addr[*]_reg"]
reason = "request fields held from the request toggle to done, loaded on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_rx_bridge.rdata_hold[*]_reg", "u_rx_bridge.error_hold_reg", "u_sys_bridge.rdata_hold[*]_reg", "u_sys_bridge.error_hold_reg"]
to = ["u_rx_bridge.rdata[*]_reg", "u_rx_bridge.error_reg", "u_sys_bridge.rdata[*]_reg", "u_sys_bridge.error_reg"]
reason = "read data held by the far side until the acknowledge toggle, captured on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_fifo[*].entry[*]_reg"]
reason = "FIFO storage, read only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from = ["u_ring.test_capture_select[*]_reg"]
to = ["u_occ_rx.window[*]_reg", "u_occ_sys.window[*]_reg"]
reason = "TEST_CAPTURE is loaded by the scan shift or a ring write and holds still while test_capture is synchronized; in func the OCC ignores it"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_ring_n", "rst_rx_n", "rst_sys_n"]
reason = "in test modes the reset pins drive the resets through the synchronizers' bypass, and the tester holds them high"

# OWN CHECKS ON BAD INPUTS
# Each patch plants its fault in the project's RTL, and make slip-src carries
# it into the patched copy, which the reset and unit checks then read. The OCC
# check reads its four units from rtl/, which the ECO's patch leaves alone.
[[fault]]
name = "occ_plain_and_gate"
patch = "tests/faults/occ_plain_and_gate.patch"
command = "tests/occ_check/run.sh"
says = "OCC CHECK FAIL"

[[fault]]
name = "ring_node_state_no_reset"
patch = "tests/faults/ring_node_state_no_reset.patch"
build = "make slip-src"
command = "env RESET_X_SRC=build/ripple_lm/slip/src RESET_X_OUT=build/ripple_lm/slip/reset_x tests/reset_x/run.sh"
says = "RESET X CHECK FAIL"

[[fault]]
name = "rx_capture_half_swap"
patch = "tests/faults/rx_capture_half_swap.patch"
build = "make slip-src"
command = "env RX_CAPTURE=build/ripple_lm/slip/src/rtl/rx_capture.sv tests/unit/run.sh"
says = "is no {B(k-1), A(k)} pair"

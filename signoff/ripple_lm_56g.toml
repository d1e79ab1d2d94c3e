include = ["signoff/ripple_lm_56g.limits.toml", "signoff/power_sources_56g.toml"]
design = "build/ripple_lm_56g/design.json"

[files]
synth = "build/ripple_lm_56g/synth/ripple_lm.v"
odb = "build/ripple_lm_56g/phy_window/ripple_lm.odb"
gds = "build/ripple_lm_56g/phy_window/ripple_lm.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"

# MODES
# The constraint files take the grade's clk_rx period, PHY window and
# crossing bound from these variables, and the flow reads them from here.
[[mode]]
name = "func"
sdc = ["constraints/ripple_lm_func.sdc"]
vars = { RX_PERIOD_PS = "853", PHY_WINDOW_PS = "28 189", CROSSING_BOUND_PS = "850" }

[[mode]]
name = "shift"
sdc = ["constraints/ripple_lm_shift.sdc"]
vars = { RX_PERIOD_PS = "853", PHY_WINDOW_PS = "28 189", CROSSING_BOUND_PS = "850" }

[[mode]]
name = "capture"
sdc = ["constraints/ripple_lm_capture.sdc"]
vars = { RX_PERIOD_PS = "853", PHY_WINDOW_PS = "28 189", CROSSING_BOUND_PS = "850" }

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
# Each patch plants its fault in the project's RTL, which the grade shares.
# The OCC and reset checks run at the grade's period.
[[fault]]
name = "occ_plain_and_gate"
patch = "tests/faults/occ_plain_and_gate.patch"
command = "env RX_PERIOD_PS=853 tests/occ_check/run.sh"
says = "OCC CHECK FAIL"

[[fault]]
name = "ring_node_state_no_reset"
patch = "tests/faults/ring_node_state_no_reset.patch"
command = "env RX_PERIOD_PS=853 RESET_X_OUT=build/ripple_lm_56g/reset_x tests/reset_x/run.sh"
says = "RESET X CHECK FAIL"

[[fault]]
name = "rx_capture_half_swap"
patch = "tests/faults/rx_capture_half_swap.patch"
command = "tests/unit/run.sh"
says = "is no {B(k-1), A(k)} pair"

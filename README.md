# RIPPLE-LM

RIPPLE-LM is the eight-lane dual-edge lane merger and error logger of a bit-error-ratio tester ASIC. It
captures each 53.125 Gb/s PAM4 lane as two 24-bit half-words per clk_rx cycle, deskews and aligns the
lanes, puts them in logical order and checks 384 bits every cycle against self-synchronizing PRBS7 to
PRBS31 references. Errors are counted per lane and logged as 64-bit records in a 1,024-record log that is
read out over AXI4-Stream. Configuration goes over a byte-wide register ring. The block is one flat level,
`ripple_lm`, in ASAP7 at 1.107 GHz (clk_rx), with clk_sys at 1.0 GHz, clk_ring at 200 MHz and clk_scan at
100 MHz, in the modes func, shift and capture.

![Placement of run place-r7](runs/place_r7.png)

Sign-off passes on the routed layout of run route-r8: `signoff run signoff/ripple_lm.toml` gives
**SIGNOFF PASS** (signoff-8), with nothing pending, and every own script passes on the same layout. The
one step left is `make signoff` as one command from a clean checkout, which has not run yet.

The RTL is frozen at commit 07673d5. Changes after it are in the constraints, the flow and the documents.

## Targets and results

Figures name the run in [runs/runs.rst](runs/runs.rst) and the commit of its flow. Slack rests on
typical-only RAM views with a 10% derate and is an estimate.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| compared bits per clk_rx cycle | 384 | 384 | bench workload, signoff-7 | met |
| size | about 50,000 cells | 50,047 logic cells (54,900 with buffers and ties) | synthesis of route-r5 to route-r8, 07673d5 | met |
| RECORDS_PER_CYCLE | 2 to 4 | 2 | synthesis of route-r5 to route-r8, 07673d5 | met |
| setup, func, SS / TT / FF | slack >= 0 | +18.0 / +90.9 / +125.5 ps | signoff-7 on route-r8, 9ee3636 | met |
| hold, func, SS / TT / FF | slack >= 0 | +14.8 / +9.0 / +5.6 ps | signoff-7 on route-r8, 9ee3636 | met |
| setup and hold, shift | slack >= 0 | setup +40.9 ps, hold +15.3 / +8.7 / +3.2 ps (SS / TT / FF) | signoff-7 on route-r8, 9ee3636 | met |
| setup and hold, capture | slack >= 0 | setup +18.0 ps, hold +14.8 / +9.0 / +5.6 ps | signoff-7 on route-r8, 9ee3636 | met |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in the SDC of every mode; sdc check passes | signoff-7 on route-r8, 9ee3636 | met |
| skew per domain | 80 ps | at most 51.9 ps in every mode and corner, extracted | scripts/check_clocks.tcl on route-r8, 9ee3636 | met |
| insertion delay clk_rx, clk_sys | 350 ps within 5% | 338.1 and 365.9 ps at SS, extracted | scripts/check_clocks.tcl on route-r8, 9ee3636 | met |
| starting utilization over the L | 53% | 52.99% | place-r7, fb27263 | met |
| region density at placement | at most 65% | 60.0% (deskew columns) | scripts/check_floorplan.tcl on place-r7, fb27263 | met |
| SLVT share | at most 28% of cells | 3.94% | scripts/check_cells.tcl on route-r8, 9ee3636 | met |
| signal layers | M1 to M7 | routing check passes, 0 router violations | signoff-7 on route-r8, 9ee3636 | met |
| static IR drop | 3% per rail at SS | 2.22% (14.0 mV) at the bump landing points | signoff-7 on route-r8, 9ee3636 | met |
| OCC check | two pulses per trigger, no short pulse | passes (696 triggers per OCC) | tests/occ_check, 07673d5 | met in RTL simulation |
| reset four-state check | no unknown control output | passes | tests/reset_x, 07673d5 | met in RTL simulation |
| coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | signoff-7, 07673d5 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff-7, 07673d5 | met |
| scan chains | 16, none crossing a domain | 16 (14 clk_rx, 1 clk_sys, 1 ring); shift simulation through every chain of the final netlist passes | tests/scan_shift on route-r8, 9ee3636 | met |
| DRC, LVS | clean | 0 DRC violations (58 of 289 windows), LVS passes | signoff-7 on route-r8, 9ee3636 | met |
| clock-domain crossings | every crossing listed and of its scheme | passes (15 of 15 items) | signoff-7 on route-r8, 9ee3636 | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | make views; views check passes | scripts/check_views.py on route-r8, 9ee3636 | met |
| every mode passes sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, nothing pending | signoff-8 on route-r8, 9ee3636 | met |

## Closed and open

Closed: every check of the sign-off run on route-r8 (func, shift and capture at SS, TT and FF, crossings,
IR drop at the bump landing points, DRC, LVS, gate-level simulation, equivalence, coverage, mutants and the
planted faults of the own checks), and the own scripts: clock insertion and skew, floorplan and region
density, SLVT share, scan shift on the final netlist, the OCC check, the four-state reset check, the power
sources check and the views check.

The last changes that the runs called for are recorded in runs/06 to runs/08. The RTL changed once (the
output valid gates), the shift trees are balanced by a chain ahead of the ring clock mux, hold is repaired
in the test modes after the tree and by the ECO stage on the extracted layout, and rx_data is bounded as an
asynchronous input in shift.

Open: `make signoff` from a clean checkout, which rebuilds every stage and runs the same checks.

Weaknesses:

- `make signoff` has not run as one command from a clean checkout. The stages of route-r8 were built by
  make in one checkout as their inputs changed: synthesis to the power grid at commits whose inputs for
  those stages are unchanged since, placement to routing at fb27263, the ECO and final stages at 9ee3636.
- The LEF abstract can't describe the L, so the notch is obstructed on every layer, and the Liberty views
  cover func mode only.
- The ECO stage routes every signal net again (about 25 minutes), because routing only the changed nets
  failed on this database (runs/08).
- Shift hold at FF is +3.2 ps, and func hold at FF +5.6 ps, on typical-only RAM views.
- Equivalence rests on random cycles for 12 merge register bits, and two mutants survive (the timestamp's
  bit-36 carry and one seed restart window).

The scan shift simulation models the scan flops and the clock gates itself, because Verilator updates the
kit's models at the clock edge in an order that broke shifting behind a clock gate. The block is flat, so a
flat timing run across a hierarchy does not apply. The SDC sets no clock-path transition limit, so no
clock-tree slew script applies; sign-off's clock slew figure is 17.9 ps.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `build/` is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, own checks, synthesis, placement, floorplan check, early sign-off |
| `make synth` | synthesis to `build/ripple_lm/synth/ripple_lm.v` |
| `make place` | floorplan, scan swap, power grid and placement, a database per stage |
| `make final` | clock trees with the test-mode sessions, routing, the ECO stage, fill, extraction and GDS |
| `make views` | LEF, Liberty per corner, SDC per mode, netlists and SPEF in `build/ripple_lm/views` |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make scan-shift-final` | shifts a pattern through every chain of the final netlist |
| `make power-sources` | writes the bump landing points of the final layout to `signoff/power_sources.toml` |
| `make signoff` | rebuilds to the GDS, runs the whole `signoff` run and every own check; passes only on SIGNOFF PASS |
| `make bench` | `signoff run signoff/ripple_lm.toml --only lock,design,bench` |

Each stage is redone when the content of its inputs changes. The thread count is pinned at 8 (`THREADS`),
since results repeat exactly only at one count.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, records, ring protocol, resets and test modes
- [doc/plan.rst](doc/plan.rst): units, pipeline, floorplan, clocking and budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes, supplies and bump array, and the views

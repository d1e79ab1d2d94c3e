# RIPPLE-LM

RIPPLE-LM is the eight-lane dual-edge lane merger and error logger of a bit-error-ratio tester ASIC. It
captures each 53.125 Gb/s PAM4 lane as two 24-bit half-words per clk_rx cycle, deskews and aligns the
lanes, puts them in logical order and checks 384 bits every cycle against self-synchronizing PRBS7 to
PRBS31 references. Errors are counted per lane and logged as 64-bit records in a 1,024-record log that is
read out over AXI4-Stream. Configuration goes over a byte-wide register ring. The block is one flat level,
`ripple_lm`, in ASAP7 at 1.107 GHz (clk_rx), with clk_sys at 1.0 GHz, clk_ring at 200 MHz and clk_scan at
100 MHz, in the modes func, shift and capture. The 56G grade is the same block for 56.25 Gb/s lanes, with
clk_rx at 1.172 GHz (853 ps), laid out in the same outline and pins.

![1.107 GHz layout, notch ECO database of run route-r17](runs/route_r17_layout.png)

The picture is the 1.107 GHz block's layout, the signed-off database of run route-r17 (its notch ECO
stage): the L outline with the PLL's notch and its keep-out (hatched), the twelve RAMs in grey, the cells
coloured by unit, and the clk_rx, clk_sys and ring/scan clock trees drawn over them. The 56G grade's
layout of run g56-r10 is runs/g56_r10_layout.png.

## Release 1.4 and release 2.2

Release 2.2 (the 56G grade) is release 2.1's layout with a PHY window stage after the input trim, which
brings each side of the PHY capture window back over the plan's 5 ps at SS and FF in func and capture.
Release 2.1 (g56-r8) kept +1.0 ps of setup and +1.3 ps of hold at SS and +3.2 ps of hold at FF
([runs/19_phy_window.rst](runs/19_phy_window.rst) gives the cause and the runs).

- The stage (`make GRADE=56g phy-window`, flow/grade_56g/phy_window.tcl) times every PHY capture flop as
  sign-off does, one corner and one mode a session, so that the rx_data budgets come from the register
  that sign-off picks at each corner. On g56-r8 these sessions gave sign-off's slack of all 384 flops to
  within 0.001 ps. It changes the flavour of the lane bits' buffers, or a BUFx2 into the HB2xp67 of the same
  width, and routes again the nets of the cells whose pins moved.
- Run g56-r10 ran it on g56-r8's input trim database: 55 cell changes, 21 of them into HB2xp67,
  40 nets routed again with 0 router violations. `signoff run signoff/ripple_lm_56g.toml --release` gave
  SIGNOFF PASS (30 checks, nothing pending), and `--record` after it SIGNOFF PASS (29 checks), which wrote
  g56-r10's figures to runs/signoff.csv. The PHY window keeps +6.18 ps of setup and +6.58 ps of hold at SS and +6.02 ps
  of hold at FF, the same in func and capture.
- `make check-phy-window` (scripts/check_phy_window.py) reads sign-off's timing tables of func and capture
  at SS and FF and fails where a PHY capture flop keeps under 5 ps of setup or hold. It fails on g56-r8's
  sign-off (60 flop sides under 5 ps) and passes on g56-r10's and on route-r17's. `make signoff` runs it
  for both configurations, and CI runs its bad-input cases.
- Every layout check of the grade passed on g56-r10's database: scan shift, the OCC gate check with SDF,
  floorplan, routed floorplan, clocks (clk_rx 361.1 ps and clk_sys 344.9 ps at SS, skew at most 58.8 ps),
  cells (SLVT 4.52%), power sources, views, the pin comparison with route-r17 and the notch table.
- Release 1.4 (1.107 GHz, route-r17) is unchanged: `signoff run signoff/ripple_lm.toml --release` gave
  SIGNOFF PASS (31 checks) again at commit dfc5f85.
- No stage or patch became unneeded: the PHY trim stage before the input trim stays in the grade's chain.
- CI (`.ci/run`) passed at a1945b1, 23 of 23 steps (the PHY window check's bad-input cases among them), in
  38 min while the grade's recording sign-off and layout checks ran beside it.

## Targets and results

Release 1.4's figures are from run route-r17 at commit e0c78d1, from `signoff run signoff/ripple_lm.toml`
with `--record` and with `--release`, and the own checks on its notch ECO database. Release 2.2's are from
run g56-r10 (g56-r8's layout with the PHY window stage of commit ef09790), from `signoff run
signoff/ripple_lm_56g.toml --release` and the own checks on its PHY window database. The grade's specification differs in clk_rx (853 ps), the PHY window and the crossings'
bound; every other target is the same. Slack rests on typical-only RAM views with a 10% derate and is an
estimate.

| target | specification | release 1.4 (route-r17) | release 2.2, 56G grade (g56-r10) | state (1.4 / 2.2) |
|---|---|---|---|---|
| compared bits per clk_rx cycle | 384 | 384 (bench workload) | 384 (bench at 853 ps) | met / met |
| size | about 50,000 cells | 50,062 logic cells (54,878 with buffers and ties) | the same netlist | met / met |
| RECORDS_PER_CYCLE | 2 to 4 | built at 2; the bench passes at 3 and 4 (`make bench-records`) | the bench passes at 3 and 4 at 853 ps (`make 56g-bench-records`) | met / met |
| die area | at most 27,440 um2 (goal) | 27,429 um2 (168.75 x 162.54 um, L-shaped) | 27,429 um2, the same die | met / met |
| setup, func and capture, SS / TT / FF | slack >= 0 | +19.9 / +88.9 / +121.4 ps in func; capture +16.3 ps at SS (rst_sys_n into a log RAM) | +6.2 / +74.3 / +104.6 ps (PHY capture flops at SS) | met / met |
| hold, func and capture, SS / TT / FF | slack >= 0 | +11.3 / +7.7 / +4.6 ps | +6.6 / +9.6 / +6.0 ps (PHY capture flops at SS and FF) | met / met |
| PHY capture window, func and capture, SS and FF | each side at least 5 ps (plan, Speed grade 56G) | least +19.9 ps setup at SS, +11.3 ps hold at SS, +10.2 ps hold at FF (`make check-phy-window`) | +6.18 ps setup at SS, +6.58 ps hold at SS, +6.02 ps hold at FF (`make 56g-check-phy-window`) | met / met |
| setup and hold, shift | slack >= 0 | setup +16.3 ps, hold +11.8 / +7.7 / +4.6 ps (SS / TT / FF) | setup +110.6 ps, hold +29.3 / +16.9 / +7.0 ps | met / met |
| setup uncertainty, hold uncertainty | 3% of period, 8 ps | in the SDC of every mode; sdc check passes | 25.6 ps and 8 ps; sdc check passes | met / met |
| insertion delay clk_rx, clk_sys | 350 ps within 5% | 360.9 and 346.9 ps at SS, extracted (+10.9 and -3.1 ps from 350) (`make signoff` step clocks) | 361.1 and 344.9 ps at SS (+11.1 and -5.1 ps) (`make 56g-stage-check-clocks`) | met / met |
| skew per domain | 80 ps | at most 47.6 ps in every mode and corner, extracted | at most 58.8 ps | met / met |
| starting utilization over the L | 53% | 52.99% (`make check-floorplan`) | 52.99% (`make 56g-check-floorplan`) | met / met |
| region density at placement | at most 65% | 60.3% (deskew columns), 58.9% (west strip) | 60.3%, 59.0% | met / met |
| SLVT share | at most 28% of cells | 3.70% (`make stage-check-cells`) | 4.52% | met / met |
| notch keep-out | no cells within 4 um, no pins on the notch edges | 0 instances within 4 um; views check passes on the notch ECO database (`make check-views`) | 0 instances within 4 um; views check passes on the PHY window database (`make 56g-stage-check-views`) | met / met |
| static IR drop | 3% per rail at SS | 2.18% VSS (13.7 mV), 2.06% VDD | 2.27% VSS (14.3 mV), 2.16% VDD | met / met |
| OCC check | two functional-period pulses per trigger, no short pulse | RTL: passes (696 triggers); notch ECO netlist with SDF at SS and FF: passes, 0 SDF errors | RTL at 853 ps passes; PHY window netlist with SDF at SS and FF passes | met / met |
| reset four-state check | no unknown control output | passes (`tests/reset_x`) | passes at 853 ps | met / met |
| coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | 99.5% of lines, 99.1% of branches | met / met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; the survivor (timestamp carry into bit 36) is caught only by `make bench-carry` | 29 of 30, 20 of 20 | met / met |
| scan chains | 16, none crossing a domain | 16; Icarus on the kit's models shifts every chain of the final netlist (`make scan-shift-final`) | 16, every chain shifts on the PHY window netlist (`make 56g-stage-scan-shift`) | met / met |
| DRC, LVS | clean | 0 DRC violations, LVS passes | 0 DRC violations, LVS passes | met / met |
| clock-domain crossings | every crossing listed and of its scheme | passes (15 of 15 items) | passes (15 of 15 items) | met / met |
| hand-off views | GDS, LEF, DEF, Liberty per mode and corner, netlist, SPEF, SDC per mode, pin table | written from the notch ECO database; views check passes | written from the PHY window database; views check passes; DEF pins, die and rows equal the 1.107 GHz block's (`make 56g-check-pin-table`) | met / met |
| metal-only notch ECO | no cell changed, only the supply wiring | cells added, removed, resized, moved 0; `[frozen]` passes against the input trim database | not an ECO: the grid stops at the strip by itself | met / - |
| every mode passes sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` (31 checks) and with `--record` (30 checks) | SIGNOFF PASS with `--release` (30 checks) and with `--record` (29 checks) | met / met |

## Closed and open

Closed in releases 1.4 and 2.2: the grade's PHY capture window keeps at least 5 ps on each side at SS and
FF in func and capture at sign-off (+6.18 ps of setup at SS, +6.58 ps of hold at SS, +6.02 ps of hold at
FF), more than the 4.9 ps move of release 1.2's reference register (design review GR-1 and GR-3). Release
2.0 had kept +3.5, +7.9 and +6.2 ps, and release 2.1 +1.0, +1.3 and +3.2 ps. The die is the outline of
RTL freeze in both grades, and the four RTL faults of release 1.3 stay closed in both, each with a bench
test that fails on the old RTL.

Open:

- `make signoff` was not run end to end as one command in this session. The PHY window stage ran by its
  make target, sign-off by `signoff run` for each configuration, and the grade's layout checks by the
  same commands that `make signoff` runs. The grade's RTL checks (at 853 ps) and the
  1.107 GHz block's own checks were not run again in this session: their inputs did not change since
  release 1.4 and 2.1, whose runs passed them.
- CI takes 33 min on its own (e18bdf9) against the aim of about 20 minutes, since it places both
  configurations.

The limits' outline comment gives the bounding box as 168.804 x 162.54 um, one placement site (0.054 um)
wider than the die that every release has had since RTL freeze. The goal that the limits set, the die area,
is met either way. No limit of either locked limits file was found to misstate the requirements.

Weaknesses:

- The input trim's slew buffer is always a BUFx4 at the driver, which takes every load. On g56-r8 one of the
  four nets (u_rx_regs/net3971, 60 loads) had a BUFx6f driver, so the new buffer is weaker than the cell
  before it. The net's slew passes after routing and extraction, but the stage does not size the buffer.
- The input trim makes cells faster by flavour only, so the SLVT share can rise on short paths, and it gains
  only what the next flavour gives. It leaves the PHY capture paths alone, because their delay cells share
  each window between setup and hold.
- The input trim reports capture hold after its changes but does not undo a change that costs hold. On
  g56-r8 its worst capture hold (+3.62 ps in its own timing) is the PHY window's, which it does not touch; the PHY window stage after it shares that window.
- The grade's PHY trim stage, before the input trim, still judges with both corners loaded. The PHY window
  stage after the input trim judges as sign-off does and decides the window that is signed off.
- The PHY window stage uses HB2xp67 cells, which the flow's synthesis and repair do not use (the platform's
  *xp* dont-use pattern). The stage corrects its own two-corner timing by each flop's difference to the
  judge, measured before its changes, which holds only while no clock arrival moves; the judge times the
  result again, and the stage stops at 6 ps, so the least side keeps about 1 ps over the plan's 5 ps.
- The PHY window check reads the worst path of each flop from sign-off's tables and knows the capture
  flops by their names; it fails if the count of flops is not 8 lanes x 24 bits x 2.
- The flow's own timing drops every register and RAM behind a functional clock gate in shift, because the
  kit's ICG passes no rising edge in OpenSTA with SE held at 1. The grade's shift repair leaves the gates'
  SE free; the 1.107 GHz flow does not, and its sign-off passes those paths as built.
- Resizing on a routed database crashed OpenROAD in the global router's callbacks, so the grade's PHY
  window sharing edits the database directly. Such an edit must drop the routed wires of the nets it
  touches (g56-r7's first try crashed in the SPEF writer on a removed buffer's terminal).
- The relock bench accepts relocks of 1 to 9 cycles and counts gaps other than 7 only in a note, so it does
  not enforce the specification's exactly 7 cycles of the grade.
- The OCC check at 853 ps reads the shortest functional rx phase under the 95% of the half period that it
  reports but does not judge (design review GR-8).
- Signal wiring runs inside the 4 um notch strip on M2 to M6. The requirements do not forbid it and the deck
  passes it (integration notes, Notch).
- Sign-off's DRC deck samples windows of the layout. The V7 sliver of route-r16 sits on the grid, which the
  stages before the notch ECO draw the same way in every 1.107 GHz layout, so earlier releases may hold it
  in windows that were never drawn.
- The grid script still draws the straps to the edges, and the notch ECO cuts them afterwards.
- The hold ECO stage routes every signal net again, about an hour of a run at 8 threads in route-r16.
- Survivor 16 of sign-off's mutants (the timestamp's carry into bit 36) is caught only by `make
  bench-carry`, which presets the counter by a force in a wrapper, because sign-off's bench may not reach
  inside the design and no run from reset reaches 2^36 cycles.
- The new bench parts have limits of their own: RECORDS_PER_CYCLE is measured from the lost-record count,
  not read; the read-out part sets no bound at RECORDS_PER_CYCLE 4, where the rule allows a stall; the
  SNAPSHOT|CLEAR part bursts errors on one lane only; the reset part releases rst_rx_n only 50 to 250 ps
  after a clk_rx edge and at skew 0, and does not check the SKEW[p] + 8 bound; and no trial sends a request
  from a unit left in place whose source a lower lane has just been moved onto.
- The map_slip trials run inside the idle_loss run after a second reset, because sign-off allows the bench
  twelve runs, and the four new parts sit in the workload, relock, stream and resets runs for the same
  reason.
- Equivalence rests on random cycles for 12 merge register bits.
- The gate-level OCC check simulates a cut of the netlist (both OCCs, their fan-in and the rx and sys
  trees) with ideal input clocks and no timing checks.
- The scan shift simulation has no timing, and a zero-delay race can only make it fail, never pass.
- The LEF abstract can state only the bounding box, so it obstructs the notch on every layer. The DEF and
  the GDS carry the L.

The block is flat, so a flat timing run across a hierarchy does not apply.

## Earlier releases

Each earlier release rebuilds from its own commit, and the commands and files named below are those of
that commit. Releases 1.0 to 1.2 and 2.0 were built from the RTL before the four repairs of release 1.3.
### Release 1.4 (route-r17) and release 2.1 (g56-r8)

Release 2.1 is commit 552483f, signed off in run g56-r8. Release 1.4, run route-r17, was signed off at the
same commit and is still the 1.107 GHz release; its layout has not changed since.

Release 1.4 (1.107 GHz) is release 1.3's RTL and flow on the die of RTL freeze. The floorplan used to scale
the die to 53% over the L from the synthesized area, so release 1.3's repaired netlist gave a die one row
lower (168.75 x 162.27 um) than the die of RTL freeze (168.75 x 162.54 um, releases 1.0 to 1.2), whose
height the specification's limits record and which the 56G grade keeps. Its north edge and its west and east pins then differed from the grade's, and a chip
floorplan made for one grade would not take the other. The floorplan now fixes the die at 168.75 x 162.54 um
for both grades and still reports the utilization (52.99%).

Release 2.1 (the 56G grade) carries the same four RTL repairs as release 1.3 and is now signed off. Its
first layout (g56-r7) failed because the input trim stage read a path's pins in the wrong order and made
the launch clock tree cells of the record merge paths faster. The stage now finds the data cells of a path
in either pin order, takes every cell of every short path, and repairs slew at SS by flavour and then by a
buffer at the driver ([runs/18_frozen_die.rst](runs/18_frozen_die.rst)).

- Run route-r17 laid out the 1.107 GHz block from an empty build/ folder (commit 23ae2f9 with the input
  trim of e0c78d1). The input trim found no short path and no slow net and changed nothing.
  `signoff run signoff/ripple_lm.toml --record` gave SIGNOFF PASS (30 checks), and `--release` gave SIGNOFF
  PASS (31 checks, nothing pending). Release 1.4 is signed off.
- Run g56-r8 laid out the grade beside it from the same commits. The input trim made 107 cells one flavour
  faster and added 4 slew buffers (0 router violations). The recording sign-off failed only the pending row
  of g56-r7's shift hold miss, which no longer failed (+7.0 ps at FF), so the row was removed, and
  `signoff run signoff/ripple_lm_56g.toml --release` gave SIGNOFF PASS (30 checks, nothing pending).
  Release 2.1 is signed off. clk_rx insertion is back at 361.1 ps at SS.
- The gate-level OCC check failed on route-r17's netlist because Icarus's SDF reader took the escaped '.'
  in a clock tree delay buffer's name as a level of hierarchy (4 SDF errors at each corner). The check's cut
  now gives such cells plain names, and it passes.
- Every own check of both configurations passed on these databases (the list is in the run record).
  `make signoff` as one command was not run end to end in this session: the stages ran by their make
  targets, and sign-off and the own checks by the same commands that it runs, several at a time.
- The figures of both release runs side by side are in
  [runs/18_grade_compare.rst](runs/18_grade_compare.rst), written by `make grade-compare`.
- CI (`.ci/run`) passed at 23ae2f9, 22 of 22 steps, in 55 min while both layout chains ran beside it, and
  at e18bdf9, 22 of 22 steps, in 33 min on its own.

### Release 1.3 (route-r16) and the first layout of release 2.1 (g56-r7)

Release 1.3 is commit 593ce35, signed off in run route-r16. Its die was 168.75 x 162.27 um, one row lower than the outline of RTL freeze, which release 1.4 restores. Release 2.1's first layout, g56-r7, was not signed off, and g56-r8 replaces it.

Release 1.3 (1.107 GHz) and release 2.1 (the 56G grade) repair four faults of the RTL that releases 1.2
and 2.0 were built from, and lay out both configurations anew from the repaired RTL
([runs/17_rtl_repairs.rst](runs/17_rtl_repairs.rst)):

- Two logical lanes on one physical lane knocked each other out of lock for ever, because each one's slip
  moved the other's words. A physical lane now takes the slips of the lowest logical lane that LANE_MAP
  routes it to.
- Read-out stopped for a whole burst of records at RECORDS_PER_CYCLE 2 and 3, although the read bank was
  not written. It now waits only when the next record's bank is written in the cycle.
- SNAPSHOT with CLEAR lost the compare of the write's cycle. The cleared counters now start with it.
- The words formed in the first two cycles out of an rx reset, which hold half-words sampled in reset,
  reached the check units. The deskew now starts counting and delivering two cycles later.

The interface specification states the repaired rules, and rules left unstated before: the read-out rate
while the log is written, RECORDS_PER_CYCLE as built (2), leaving test mode, TIME_SNAP, CHECK writes,
read-only registers, packets after a PACKET write, LOG_LEVEL against LOG_WRITTEN, the ring's timing and
fragments, and accesses cut by a reset. Each repair has a test in the top-level bench that fails on the
old RTL and passes on the new one, at RECORDS_PER_CYCLE 2, 3 and 4.

rtl/, model/ and tb/ now hold release 1.2's slip change, so both configurations build from rtl/ itself.
The notch ECO stays in the 1.107 GHz flow, as the metal-only stage that cuts the supply wiring back from
the notch, now on the database of the new input trim stage, and the grade's grid stops at the notch strip by itself. The slip ECO is
no longer needed: its stage, patches, configuration and checks stay in the tree, outside the build and CI,
and run at commit 9c843d1.

- Run route-r16 laid out the 1.107 GHz block from an empty build/ folder. Its first recording sign-off
  failed test-mode setup from rst_sys_n into the log RAMs (-21.1 ps at SS) and 7 DRC cuts of a grid via
  sliver, so the flow gained an input trim stage before the notch ECO, and the notch ECO takes out supply
  vias whose cuts reach past their metal. `signoff run signoff/ripple_lm.toml --record` then gave SIGNOFF
  PASS (30 checks), and `--release` gave SIGNOFF PASS (31 checks, nothing pending). Release 1.3 is signed off.
- Run g56-r7 laid out the grade beside it. Its ECO stage crashed once in the SPEF writer on a removed PHY
  buffer's terminal, so the PHY window edits now drop the wires of the nets they touch. Its final stage
  then read -54.66 ps of setup in the record merge after the shift session's hold buffers, and the grade
  runs the input trim stage after its PHY window trim on every short path in capture (48 cells made faster,
  the rst_sys_n paths at 850 ps among them). `signoff run signoff/ripple_lm_56g.toml --record` then gave **SIGNOFF FAIL**: shift hold at FF is -1.5 ps at 2 endpoints, and 5 pins of the record merge have 354 to 382 ps of slew against 320 ps. The grade's clock check fails too: clk_rx insertion at SS fell to 325.2 ps, because the input trim took the launch clock's tree cells of the record merge paths faster along with the data path. Release 2.1 is not signed off. The input trim now leaves the clock tree and the launching register alone, and ran again on g56-r7's trim database at the end of this session, without a sign-off run after it.
- The own checks of both configurations ran on those databases: on route-r16 the RTL checks, scan shift on the final netlist, the OCC check on the netlist with SDF, floorplan, clocks, cells, power sources and views passed, and the routed floorplan check and the notch table check were still running at the landing, and of the grade's, the RTL checks at 853 ps, scan shift, the OCC gate check, cells and power sources passed on the first input trim database, the clock check failed, and the views, notch table, pin comparison and floorplan checks were stopped when that database was rebuilt. `make signoff` as one command was not run end to end in this session: the stages ran by their make targets, and sign-off and the own checks by the same commands that it runs, several at a time, with the logs kept outside the repository.
- CI (`.ci/run`, which calls `make ci`) now places both configurations side by side. It was not run in full before this landing. Its new parts ran one by one on this machine: the grade's bench sign-off, the size and early sign-off runs of the 1.107 GHz placement, and the RTL checks at both clk_rx periods, all passing.


### Release 2.0 (56G grade), signed off in runs g56-r6 and route-r15

The 56G grade runs clk_rx at 853 ps for 56.25 Gb/s lanes. Everything else is release 1.2's: the function
(rtl/ with the slip patch), the die, rows, pins and pin order, the twelve RAMs, the other clocks, the modes
and every target. Its limits are signoff/ripple_lm_56g.limits.toml, and signoff/ripple_lm_56g.toml sets
the clk_rx period, the PHY window (28 to 189 ps after each edge) and the 850 ps bound of the crossings as
mode variables, which the same constraint files read. `make GRADE=56g TARGET` (or `make 56g-TARGET`)
builds it in build/ripple_lm_56g, at 7 threads, from a patched copy of the RTL. Each stage takes its grade
settings from flow/grade_56g/, which release 1.x never reads.

- Retiming release 1.2's layout at 853 ps failed 28 setup endpoints, all at SS, and no hold
  ([runs/13_grade_retime.rst](runs/13_grade_retime.rst)). The plan (Speed grade 56G) derives the PHY
  capture window at SS and FF and how it is shared, and the design review has rows GR-1 to GR-9.
- The grid blocks the 4 um strip along both notch edges on the layers whose straps run along it while it
  is drawn, and every routing and cut layer is blocked there for the router. No shape of any layer lies
  in the strip, the supply pins end on the 4 um line and equal release 1.2's, and there is no ECO cut.
- The rx tree's root chain is built of inverter pairs, and its last inverter is sized so that the capture
  flops see the rise and the fall together. The ECO stage shares each PHY capture flop's window between
  setup and hold with the delay cells of its own lane bit, and repairs shift hold behind the clock gates
  and at the scan and ring inputs as sign-off times them. A trim stage after the final one changes buffer
  flavours where a PHY flop is still a few picoseconds short
  ([runs/14_grade_layout.rst](runs/14_grade_layout.rst),
  [runs/15_grade_closure.rst](runs/15_grade_closure.rst)).
- `signoff run signoff/ripple_lm_56g.toml --release` on run g56-r6 gave **SIGNOFF PASS** (30 checks),
  after a recording run (`--record`, SIGNOFF PASS, 29 checks) wrote the grade's figures to
  runs/signoff.csv. Static IR drop is 2.27% on VSS, since the row under the notch's south edge keeps its
  rail vias again (14.98% in g56-r2). The PHY window keeps +3.5 ps of setup at SS and +6.2 ps of hold at
  FF, and shift hold +2.2 ps at FF. Every own check passes on the trim database.
- Clean run route-r15: one `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean checkout of
  03a4659, with `build/` linked to an empty folder, built release 1.0 with its notch ECO, the slip ECO and
  the grade (at 7 threads beside release 1.x's 8), and gave SIGNOFF PASS with `--release` in all three
  configurations, 43 of 43 steps, in 4 h 55 min (25.4 GB peak in use on the 48 GB machine). Every
  database of the grade equals g56-r6's, and every release 1.x database route-r13's, byte for byte
  ([runs/16_clean_signoff.rst](runs/16_clean_signoff.rst)). The grade's RTL checks (unit, OCC, reset,
  bench carry and bench at RECORDS_PER_CYCLE 3 and 4, at 853 ps) ran there too. signoff/pending is empty.
- Release 1.2 against the grade ([runs/15_grade_compare.rst](runs/15_grade_compare.rst), generated by
  `make grade-compare` from route-r13's release 1.2 sign-off and g56-r6's sign-off, clock and cell checks):

| figure | release 1.2 (route-r13) | 56G grade (g56-r6) |
|---|---|---|
| setup, func and capture, SS / TT / FF (ps) | +18.1 / +89.3 / +123.5 | +3.5 / +73.2 / +104.4 |
| hold, func and capture, SS / TT / FF (ps) | +7.9 / +10.4 / +5.7 | +7.9 / +8.9 / +6.2 |
| setup, shift, SS / TT / FF (ps) | +38.9 / +288.8 / +430.3 | +22.4 / +267.2 / +400.7 |
| hold, shift, SS / TT / FF (ps) | +14.0 / +8.3 / +2.1 | +10.8 / +4.9 / +2.2 |
| rx tree insertion at SS / worst skew (ps) | 354.5 / 37.4 | 356.0 / 56.2 |
| sys tree insertion at SS / worst skew (ps) | 344.1 / 52.6 | 360.0 / 26.3 |
| standard cells / SLVT share | 59,415 / 4.01% | 62,832 / 3.83% |
| cell area (um2) | 8,777.9 | 9,034.1 |
| signal wire length (um) | 341,082 | 346,199 |
| total power at SS (mW) | 127.5 | 133.1 |
| static IR drop, worst rail at SS | 2.22% (14.0 mV) | 2.27% (14.3 mV) |

- Release 1.0 to 1.2 build as before: route-r14 rebuilt every stage of release 1.x from a clean checkout
  (8344b3a) beside the grade's chain, and each database equals route-r13's byte for byte.
  `signoff run signoff/ripple_lm_slip.toml --release` on it gave SIGNOFF PASS (31 checks). route-r15 rebuilt
  them once more at 03a4659, again equal to route-r13's, and both release configurations passed there.
- CI (`.ci/run`, which calls `make ci`) passed at dbb065f, at 594f82c and at 9298ad8, 21 of 21 steps in about
  20 to 32 minutes (32 min at 9298ad8, above the aim of about 20). With 594f82c's files, `signoff run signoff/ripple_lm_slip.toml --release` on slip-r2's database
  still gives SIGNOFF PASS (31 checks).

### Release 1.2

Release 1.2 closes the last open finding of the design review (RV-5). A slip request that a check unit
sent in the first cycle of a LANE_MAP write that moved it went through the new map and moved the new
source, so a locked unit reading that source lost lock. The interface specification now rules on every
cycle round a map write (Lane processing, Slip requests across a map write): the request of a moved unit's
last compare before the write is dropped, and the CHECK-write rule stands as it was.

The change is a functional ECO on release 1.1's routed database, as the requirements set it out
([runs/12_slip_eco.rst](runs/12_slip_eco.rst)). The RTL, model and bench stay frozen, and eco/slip/ holds
the change as patches that `make slip-eco` applies to a copy.

- The RTL patch adds no flop: rx_regs forms a move term for each lane, and lane_check registers its slip
  only without it. The bench patch adds the map_slip trials (moves onto and off a locked lane's source, a
  duplicate entry and a CHECK write, each swept over the cycles round the slip) and aims the restart trial
  at the slip cycle too. Release 1.1's RTL fails them (eco/slip/release_1_1_bench.txt), the patched RTL
  passes every run.
- The ECO stage finds the changed register inputs by simulation and proves every other one unchanged with
  z3 (8 slip registers changed, 23,404 inputs proved equal). It adds 21 cells and removes 8, places the new
  ones in fill near their cones without moving any other cell, and routes only the changed nets. The router
  moved 5 other nets, which are listed, and the clock trunks keep their wires.
- signoff/ripple_lm_slip.toml includes the locked limits, and its `[frozen]` table against release 1.1's
  database passes with cells added 21, removed 8, resized 0, moved 0 and nets rerouted 78, the bounds of
  its own goals. Equivalence of the ECO netlist with the patched RTL's synthesis passes.
- `make signoff` now judges both releases, each with its configuration, and runs every own check a second
  time on the ECO's database and the patched RTL.

Release 1.2 is commit 57b6fb3. Run slip-r2 is the slip ECO on notch-r1's database: `signoff run
signoff/ripple_lm_slip.toml --release` gave SIGNOFF PASS (31 checks, nothing pending), and a `--record`
run gave SIGNOFF PASS (30 checks). `make signoff THREADS=8 SIGNOFF_ARGS=--release` then ran once, end to
end, from a clean checkout of 57b6fb3 with `build/` linked to an empty folder (run route-r13, 3 h 26 min on
8 threads). It built release 1.0's stages, the notch ECO and the slip ECO, and gave **SIGNOFF PASS** with
`--release` in both configurations (31 checks each, nothing pending), and all 27 steps of the target
passed, the 25 own checks on both databases among them. Its databases equal route-r12's up to the notch
ECO, and its slip ECO database equals slip-r2's byte for byte. CI passed at 9508c75 and at 17ccba2 (18 of 18 steps, 19 minutes). The
commits after 57b6fb3 change the README, the run records, the generated tables and the scripts that
generate them.

### Release 1.1

Release 1.1 is commit 21b50bf. It takes the supply grid and its pins out of the 4 um keep-out along the
notch edges, which the requirements keep free of pins because of the PLL's supply noise. In release 1.0 the
M8 and M9 straps and the VDD and VSS pins on them ran to 0.53 um of the edges, and supply wiring on M2 to
M7 came within 4 um as well.

The change is a metal-only ECO on release 1.0's final database, as make rebuilds it: the notch ECO stage
(`make notch-eco`, flow/notch_eco.tcl) removes every supply via in the band 4 um outside both edges and
shortens every supply wire and pin box that reaches into it, 818 shapes in all
([runs/11_notch_eco.rst](runs/11_notch_eco.rst)). No cell, signal wire or stage before it changes, so
release 1.0 still rebuilds from its commit. Sign-off, the views and the own checks now read this stage.

- Sign-off's `[frozen]` check against release 1.0's final database passes, keeping the netlist, placement,
  base layers, clock tree, ports, pins, pin order, outline and every layer's wiring but the two supply
  nets: cells added, removed, resized and moved 0, nets rerouted 2 (VDD and VSS).
- Supply pins and straps now end exactly 4.000 um from the notch, and no supply shape of any layer is
  nearer (integration notes, Notch).
- Static IR drop is unchanged at 2.065% (VDD) and 2.218% (VSS) at SS, with the bump landing points
  derived again (216 VSS points under 14 bumps, from 238 under 15).
- Setup and hold slack are unchanged in every digit that sign-off prints, in every mode and corner (table
  below).
- `signoff run --record` on run notch-r1 gave SIGNOFF PASS (30 checks, 14 minutes), and a separate
  `--release` run on the same build gave SIGNOFF PASS (31 checks, the record among them) with nothing
  pending.
- `make signoff THREADS=8 SIGNOFF_ARGS=--release` ran once, end to end, from a clean checkout of 21b50bf with
  `build/` linked to an empty folder (run route-r12, 2 h 13 min on 8 threads, 12.9 GB peak). It built
  release 1.0's stages, the notch ECO stage and the views, and gave **SIGNOFF PASS** with `--release`
  (31 checks passed, nothing pending), and all 14 steps of the target passed, the 13 own scripts among
  them. Every database of route-r12 up to the final stage is byte-identical to route-r11's, and its notch
  ECO database, DEF and cut list to notch-r1's. CI passed at 21b50bf (13 of 13 steps).

The integration notes gain a Notch table with the nearest shapes of each kind and the signal wiring left in
the strip, a table of the duty cycle at each tree's leaves at SS and FF, and the rise and fall arrivals along
the clock path of the worst setup endpoint, all generated from route-r12. The fall edge reaches the rx
leaves 19.9 ps after the rise at SS (a 52.2% high phase). The tree is unchanged. Pictures of the notch
corner before and after the cut are in the run record.

### Release 1.0

Release 1.0 is commit 14bc535. `make signoff THREADS=8 SIGNOFF_ARGS=--release` ran once, end to end, from a
clean checkout of that commit with `build/` linked to an empty folder, in 1 h 58 min on 8 threads (12.9 GB
peak). Sign-off gave **SIGNOFF PASS** at ripple_lm with `--release` (30 checks passed, the lock, the record
and the die_area_um2 goal among them, nothing pending), and all 14 steps of the target passed, the 13 own
scripts among them. That run is route-r11, recorded with the run before it in
[runs/10_clean_signoff.rst](runs/10_clean_signoff.rst).

The run before it, route-r10 at commit a881cf2, built every stage from a clean checkout in 1 h 51 min and
passed every own script, but its sign-off step stopped at once, because a release run cannot also record.
The figures were then recorded by `signoff run --record` on route-r10's layout (signoff-10, SIGNOFF PASS,
29 checks). Commit 14bc535 differs from a881cf2 only in documents, and every database of route-r11 is
byte-identical to route-r10's, so the figures of route-r10 and signoff-10 are route-r11's too. The commits after 14bc535 change only the README, the documents and the run records, runs/signoff.csv
among them, which sign-off's --record run wrote. CI passed at a881cf2 (13 of 13 steps, 18.5 minutes).

Release 1.0's RTL was frozen at commit 07673d5, and releases 1.1 and 1.2 left rtl/ as it was.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog 13 and KLayout, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `build/` is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench of both configurations, coverage and mutants of the 1.107 GHz one, the own checks on the RTL (at both clk_rx periods where it matters), and synthesis, placement, floorplan check, size, early sign-off and scan shift on the placed netlist of both |
| `make synth` | synthesis to `build/ripple_lm/synth/ripple_lm.v` |
| `make place` | floorplan, scan swap, power grid and placement, a database per stage |
| `make final` | clock trees with the test-mode sessions, routing, the ECO stage, fill, extraction and GDS |
| `make input-trim` | on the final database (the grade's PHY trim database, before its PHY window stage), makes every cell of each path in capture that is short of 10 ps of setup at SS one flavour faster (the paths from the inputs, or every path in the grade), then gives each net over 288 ps of slew at SS a faster driver and, if it is still over, a buffer at the driver, routing only the nets it splits |
| `make notch-eco` | the metal-only stage that cuts the supply wiring back from the notch and takes out supply vias whose cuts reach past their metal, on the input trim's database; sign-off and the views read it |
| `make signoff` | rebuilds the 1.107 GHz block and the grade side by side, runs the whole `signoff` run of both configurations (the grade's in the background) and every own check on each database; passes only on SIGNOFF PASS of both (`SIGNOFF_ARGS=--release` passes options to the runs; `--record` needs a run of its own) |
| `make views` | LEF, DEF, pin table, Liberty per mode and corner, SDC per mode, netlists and SPEF in `build/ripple_lm/views` |
| `make check-views` | checks every view against the RTL ports and the notch ECO database, with the notch keep-out for every pin and supply shape |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make scan-shift-final` | shifts a pattern through every chain of the final netlist (Icarus, kit models) |
| `make occ-check-final` | the OCC check on the final netlist with SDF at SS and FF |
| `make bench-records` | the whole top-level bench at RECORDS_PER_CYCLE 3 and 4 |
| `make bench-carry` | the timestamp's carry into bit 36, from a preset count |
| `make stage-check-floorplan` | the floorplan check on a later stage's database (`CHECK_STAGE`, the notch ECO's by default; also `stage-check-clocks`, `stage-check-cells`, `stage-check-power-sources`, `stage-scan-shift`, `stage-occ-gate`, `stage-check-views`, `stage-notch-table`) |
| `make doc-tables RUN=name` | the scan chain and clock tables of the integration notes, from the final database and the clock check |
| `make layout-picture` | the picture of the signed-off layout (`PICTURE_DB` names another database) |
| `make notch-picture` | the upper supply layers at the notch corner (`NOTCH_STAGE=final` for the grid before the cut) |
| `make notch-table RUN=name` | the Notch table of the integration notes, from the notch ECO database |
| `make clock-phases RUN=name` | the duty-cycle tables of the integration notes, at SS and FF |
| `make power-sources` | writes the bump landing points of the notch ECO database to `signoff/power_sources.toml` |
| `make bench` | `signoff run signoff/ripple_lm.toml --only lock,design,bench` |
| `make 56g-phy-window` | the 56G grade from synthesis to its last stage, the PHY window stage after the PHY trim and the input trim, in `build/ripple_lm_56g` (`make GRADE=56g TARGET` runs any target there) |
| `make check-phy-window` | every PHY capture flop's setup and hold at SS and FF in func and capture, from sign-off's timing tables, against 5 ps (`make 56g-check-phy-window` for the grade; `make phy-window-cases` shows it failing on bad tables) |
| `make 56g-stage-check-views` | the grade's hand-off views and their check, from its PHY window database (the other `stage-*` checks likewise, and `56g-rtl-unit`, `56g-rtl-reset-x`, `56g-bench-records`, `56g-bench-carry`, `56g-occ-check`, `56g-check-floorplan`) |
| `make 56g-check-pin-table` | the grade's DEF pins, die, rows and pin table against the 1.107 GHz block's |
| `make grade-compare BEFORE_RUN=a AFTER_RUN=b` | the table of both configurations' figures, from the sign-off reports and the clock and cell checks of a `make signoff` |
| `make retime RUN=name` | a routed database timed with the grade's constraints in every mode at SS and FF, failing endpoints sorted by path class |

Each stage is redone when the content of its inputs changes. The thread count is pinned at 8 (`THREADS`)
for the 1.107 GHz block and at 7 for the grade, and is part of every stage's input hash, since results
repeat exactly only at one count.

The ECO stages of release 1.2 (`make slip-eco`, flow/slip_eco.mk and flow/slip_eco.tcl, scripts/slip_patch.py,
the patches in eco/slip, signoff/ripple_lm_slip.toml and tests/cases/slip_patch_cases.sh) are kept as the
record of that release. The repaired RTL already holds the slip patch, so they are outside the build and CI
and run at commit 9c843d1.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, records, ring protocol, resets and test modes
- [doc/plan.rst](doc/plan.rst): units, pipeline, floorplan, clocking and budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): integration notes, supplies and bump array, pins, clocks,
  scan chains, views and the notch
- [runs/runs.rst](runs/runs.rst): every run, with a record of each that decided something

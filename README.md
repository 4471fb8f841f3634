# Mulhouse-CFE

Mulhouse-CFE is the fine code-phase and frequency estimator of a satellite IoT
gateway demodulator. For each preamble that the detector reports, it despreads
2,048 chips out of a sliding window of samples at eight half-chip delays, builds
a 32-bin zoomed spectrum for each delay in eight frequency lanes, and returns
the interpolated peak as fine delay, fine frequency and amplitude. It is one flat
block on IHP SG13G2 with seven SRAM macros, clocked at 122.88 MHz.

![Floorplan of run r32](runs/cfe_bands.png)

The final layout of run r32 (release 1.3), with every standard cell coloured by its band:
north (green) for the sample and command ports, lanes (blue) for the lanes, the
power, peak and result units and the partial buffers' read side, the central
channel (red) between the window rows for the window sequencer, aligner, code
replica, despreaders and the partial buffers' write side, and south (purple)
for the BIST collar and the reset synchronizer. The orange squares mark the 70
spare modules. The plain routed view is [runs/cfe_route.png](runs/cfe_route.png).
Release 1.4's change, around the small SRAM row's east gap, is
[runs/cfe_1_4_change.png](runs/cfe_1_4_change.png) (run r34): the three used
spare modules in orange, the changed nets' Metal2 in blue, Metal3 in green and
Metal4 in red, with the three port nets running north through the gap to the
pins of `res_data[15:13]`.

## Sign-off

Release 1.4 (commit 4274bef) is signed off. It puts the result beat's
sequence number in bits 15:13 as a metal-only change of release 1.3's final
layout. Run r34, a clean `make -j2 signoff` from an empty build folder
(started on 36df618 and moved to a2b9083 before its ECO; the build inputs of
36df618, a2b9083 and 4274bef are the same), rebuilt release 1.3's final
database with r32's MD5, ran the ECO on it and gave **SIGNOFF PASS** on
`signoff/cfe_1_4.toml` (29 checks passed, `[frozen]` among them) at 08:19 on
23 December 2026, with `power_mw` 41.84 mW against the goal of at most 45.0
(release 1.3: 41.81), and our own floorplan, scan-shift, four-state, view and
spare checks and the counter's mutants passed on the same database
([runs/r33_r34_release_1_4.rst](runs/r33_r34_release_1_4.rst)).
`runs/signoff.csv` holds r34's `cfe_1_4` rows beside r32's `cfe` rows. Run
r35, `make -j2 signoff` of 4274bef in r34's build folder (08:26 to 08:54),
found every stage's inputs unchanged, ran the sign-off command, the views, our
own checks and the mask report again on r34's databases, and gave the same
SIGNOFF PASS and figures; `make` exited 0. The change uses 15 spare cells of three modules and routes 30
nets again; only Metal1 (Via1 pads), Via1, Metal2, Via2, Metal3, Via3 and
Metal4 change, and nothing from Via4 up.

Release 1.3 (commit 5185ff1) is signed off. Run r32, a clean `make signoff`
of 5185ff1 from an empty build folder, gave **SIGNOFF PASS** (28 checks
passed) at 03:31 on 23 December 2026, with `power_mw` 41.81 mW against the
goal of at most 45.0, and our own floorplan, scan-shift, four-state, view and
spare checks passed on the same database
([runs/r31_r32_spares.rst](runs/r31_r32_spares.rst)). `runs/signoff.csv` is
r32's `--record`. Release 1.3 adds 70 spare modules for a metal-only change of
function: 1,120 cells, 15,368 um2 (1.8% of the cell area), every register and
gate within 200 um of a module (farthest 179.0 um in r32). The commits after
5185ff1 change documents, records, the spare check's fault modes and one
comment in `flow/spares.tcl` only, and release 1.3 rebuilds byte for byte
from them (r33, r34). The README's figures come from commit 4274bef's run r34
(r34 column; its build inputs are 36df618's), commit 5185ff1's run r32 (r32
column), commit a3ddcbe's run r26 (r26 column) and commit 76aadce's run r22
(r22 column).

Release 1.2 (commit a3ddcbe) is signed off. Run r26, a clean `make signoff`
of a3ddcbe from an empty build folder, gave **SIGNOFF PASS** (28 checks
passed) at 20:46 on 22 December 2026, with `power_mw` 41.74 mW against the
goal of at most 45.0 and 55.55 mW in release 1.1, and our own floorplan,
scan-shift, four-state and view checks passed on the same database
([runs/r26_clean_a3ddcbe.rst](runs/r26_clean_a3ddcbe.rst)).
Run r25 had signed off a3ddcbe first, from the ECO on in the build folder of
the clean run r24 of 1ad222e, whose only miss was five clock pins of
`u_code_gen.chips` 830 um apart on one leaf of a gated clock (225.19 ps at the
typical corner against 150); a3ddcbe changed only the ECO
([runs/r24_r25_power.rst](runs/r24_r25_power.rst)). r26 gave the same
`runs/signoff.csv` and pictures as r25.

Release 1.1 (commit 76aadce) was signed off by run r22, a clean
`make signoff` from an empty build folder
([runs/r22_clean_76aadce.rst](runs/r22_clean_76aadce.rst)). r22's final
database is byte for byte that of run r20
([runs/r20_eco_on_r17.rst](runs/r20_eco_on_r17.rst)).

## Targets and results

Slack, electrical, DRC and power figures are the sign-off command's, on its
own extraction: r32's from its run with commit 5185ff1 (`runs/signoff.csv`),
r26's from its run with commit a3ddcbe (r25 gave the same figures), r22's from
its run with commit 76aadce. r22's final database is r20's (the same figures).
The runs before them, r17 (no ECO) and r14 (release 1.0), are in
[runs/runs.rst](runs/runs.rst).

| target | limit | r34 (4274bef's inputs, clean `make -j2 signoff`, release 1.4, `cfe_1_4`) | r32 (5185ff1, clean `make signoff`, release 1.3) | r26 (a3ddcbe, clean `make signoff`, release 1.2) | r22 (76aadce, clean `make signoff`, release 1.1) |
|---|---|---|---|---|---|
| setup, mode `func`, slow corner | 0 | +0.186 ns (the same path as r32), TNS 0 | +0.186 ns (`g_lane[3].u_lane.twiddle_first` to `g_lane[1].u_lane.result_q[9]`), TNS 0 | +0.241 ns (`u_sample_in.count[3]` to `u_cmd.check_expired`), TNS 0 | +0.079 ns (`u_window.row[0]` to `u_control.slot_overrun[1]`), TNS 0 |
| setup, other modes and corners | 0 | `func` +2.115 (typical), +2.755 (fast); `scan` +20.926, +22.077, +22.717 ns | `func` +2.155 (typical), +2.784 (fast); `scan` +20.994, +22.117, +22.746 ns | `func` +2.250 (typical), +2.838 (fast); `scan` +21.175, +22.212, +22.800 ns | `func` +2.186 (typical), +2.784 (fast); `scan` +20.903, +21.991, +22.611 ns |
| hold, both modes, every corner | 0 | +0.131 slow, +0.089 typical, +0.0267 ns fast (`bist_en` to `u_bist.enable_pin`); counter paths at least +0.13 ns fast (the flow's timer) | +0.131 slow, +0.089 typical, +0.0265 ns fast (`bist_en` to `u_bist.enable_pin`) | +0.090 slow, +0.077 typical, +0.0056 ns fast (`bist_en` to `u_bist.enable_pin`) | +0.079 slow, +0.103 typical, +0.047 ns fast (`u_cmd.start_step[13]`) |
| recovery | 0 | `func` +0.382 ns slow, `scan` +19.019 ns; the counter's clears +4.24 ns (the flow's timer) | `func` +0.383 ns slow, `scan` +19.020 ns | `func` +0.299 ns slow, `scan` +18.889 ns | `func` +0.333 ns slow (`rst_n` to the synchronizer), `scan` +18.988 ns |
| removal | 0 | `func` +0.493 ns fast, `scan` +0.431 ns fast | `func` +0.493 ns fast, `scan` +0.431 ns fast | `func` +0.496 ns fast, `scan` +0.421 ns fast | `func` +0.540 ns fast, `scan` +0.272 ns fast |
| cycles per estimate | at most 1,088 | 1,026 | 1,026 | 1,026 | 1,026 |
| descriptor to result | at most 1,400 cycles | 1,333 | 1,333 | 1,333 | 1,333 |
| bench, coverage, mutants | as in the specification | pass (15 of 15, 3 of 3, 2 of 2) on the patched bench; the counter's 6 mutants killed | pass (15 of 15, 3 of 3, 2 of 2) | pass (15 of 15, 3 of 3, 2 of 2) | pass (15 of 15, 3 of 3, 2 of 2) |
| gate simulation, equivalence | all runs, proved | 24 of 24, pass (4,313 registers against the resynthesized RTL) | 24 of 24, pass | 24 of 24, pass | 24 of 24, pass |
| routing, LVS | clean | 0 router violations, LVS pass | 0 router violations, LVS pass | 0 router violations, LVS pass | 0 router violations, LVS pass |
| DRC, the kit's deck with the extra rules | no marker | 0 markers (3 of 3 items) | 0 markers (3 of 3 items) | 0 markers (3 of 3 items) | 0 markers (3 of 3 items) |
| antennas | none | 0 nets | 0 nets | 0 nets | 0 nets |
| slew, capacitance, fanout | Liberty limits | met at every corner in both modes | met at every corner in both modes | met at every corner in both modes | met at every corner in both modes |
| clock-pin slew, typical corner | 150 ps | 106.1 ps | 106.1 ps | 102.9 ps | 108.1 ps |
| register clock skew (`scripts/clock_report.tcl`) |  | 0.668 ns slow, 0.262 ns fast, 4,313 registers; SRAM branch 0.480 and 0.213 ns ahead | 0.668 ns slow, 0.262 ns fast; SRAM branch 0.480 and 0.213 ns ahead | 0.650 ns slow, 0.246 ns fast; SRAM branch 0.465 and 0.215 ns ahead | 0.478 ns slow, 0.186 ns fast; SRAM branch 0.328 and 0.247 ns ahead |
| static IR drop | 3% per rail | 0.0803% (0.964 mV) | 0.0803% (0.964 mV) | 0.0848% (1.02 mV) | 0.0845% (1.01 mV) |
| power |  | 41.84 mW at the workload's activity (goal at most 45.0); clock 9.83 mW by the sign-off command's figure, 9.82 for r32 | 41.81 mW at the workload's activity (goal at most 45.0); clock tree 9.50 mW; spares 0.19 uW of leakage | 41.74 mW at the workload's activity (goal at most 45.0); clock tree 9.47 mW against 22.64 | 55.55 mW at the workload's activity |
| outline | at most 2,681,199 um2 | the same die | the same die | the same die | die 1,866.95 x 1,436.12 um, 2,681,164 um2; 64.9% utilization (cells and macros over the core) |
| cells | planned 43,584 logic cells at eight lanes (limit: at most 66,000) | release 1.3's cells in their places; 15 spare cells wired in; `files.synth` 43,667 logic cells | 43,575 logic cells, 4,310 registers; 866,762 um2 of cells, 15,368 um2 of them spares; 1,176 clock tree buffers, 28,299 um2 | 43,575 logic cells, 4,310 registers; 851,191 um2 of cells; 1,177 clock tree buffers, 28,314 um2 | 89,109 synthesized with ABC's buffers, 43,575 logic cells without them, 4,310 registers; 913,494 um2 of cells |
| units in their bands (`scripts/check_floorplan.tcl`) | 95% of each unit's registers and gates | pass: `u_bist` 63 of 64, `u_result` 173 of 177 | pass: `u_bist` 63 of 64, `u_result` 173 of 177 | pass: `u_bist` 63 of 64, `u_result` 173 of 177 | pass: 33 of 35 units whole, `u_bist` 63 of 64, `u_result` 173 of 177 |
| hand-off views read back (`make check-views`) | all | 39 passed, 0 failed (the three released tie cells named) | 39 passed, 0 failed | 39 passed, 0 failed | 39 passed, 0 failed |
| scan shift, final netlist | every chain | 16 passed, 0 failed (the three counter flops outside the chains) | 16 passed, 0 failed | 16 passed, 0 failed | 16 passed, 0 failed |
| no unknown control output after reset | none | 3 passed, 0 failed, `res_data[15:13]` included | 3 passed, 0 failed | 3 passed, 0 failed | 3 passed, 0 failed |
| spare modules (`scripts/check_spares.tcl`) | every register and gate within 200 um of a module | 15 cells of 3 modules used, 1,105 free, 67 modules whole; every register and gate within 179.0 um of a module's free cells | 70 modules, 1,120 cells, 15,368 um2; farthest cell 179.0 um; all tied off and kept from change | none | none |
| `[frozen]` against release 1.3 | ports, placement, base layers, pins, order, outline and Via4 to TopMetal2 unchanged | 12 of 12 items; 0 cells added, resized or moved, 3 counted as removed (the disconnected tie cells), 30 nets rerouted | none | none | none |

## How closure went

- r14 (release 1.0) missed setup by 3.075 ns because the central channel's
  routed wires came out 1.14 times their global-route length: the channel's
  tracks were used up ([runs/r16_central_channel.rst](runs/r16_central_channel.rst)).
- Commit a9060b6 gave the channel 12% more height and placed its cells a
  second time at their own density. A trial (r16) and then the clean run r17
  reached +0.057 ns at global route and routed clean in eight passes; its
  sign-off run gave SIGNOFF OPEN, with two setup endpoints at -0.081 ns and
  SRAM pins over their slew and capacitance limits
  ([runs/r17_clean_a9060b6.rst](runs/r17_clean_a9060b6.rst)).
- The ECO stage had never finished since r09: with the global route's margins
  it changed up to 940 cells and its detailed route stalled. As a trim (small
  margins, the views' own limits, a buffer at each SRAM pin group over its
  limit, nets over the fanout limit only by antenna diodes kept from repair)
  it changed 31 cells on r17's routed database and routed clean in seven
  passes ([runs/r18_eco_trim.rst](runs/r18_eco_trim.rst),
  [runs/r20_eco_on_r17.rst](runs/r20_eco_on_r17.rst)).
- Putting the SRAM steps and the overrun flags' placement ahead of the
  detailed route (r19) moved the placement and cost setup at global route
  (-0.558 ns), so they were taken out again
  ([runs/r19_sram_steps.rst](runs/r19_sram_steps.rst)).
- The clean `make signoff` r22 of the head reproduced r17's routed database
  and r20's ECO and final database byte for byte and gave SIGNOFF PASS
  ([runs/r22_clean_76aadce.rst](runs/r22_clean_76aadce.rst)).

- Release 1.3 added spare modules. Its first clean run r31 signed off, but
  its lines of modules covered only the placed cells' extent, and 36 port and
  hold buffers that repair and the ECO put along the south edge and at the
  north band's west end stood 202 to 393 um from a module. With the lines over
  each band's whole width, r32 signed off with every cell within 179 um
  ([runs/r31_r32_spares.rst](runs/r31_r32_spares.rst)).

- Release 1.4 is the first metal-only change. On r32's database the first
  routes ended with shorts at two spare output pins under held Metal2 wires
  (other cells of the same modules took over), a clock leaf that feeds clock
  gates left bits 1 and 2 0.3 ns early (only leaves of flops serve now), and
  a fresh route of the `res_valid` register's net dropped 16.8 um of its
  Metal5 wire (it keeps its wire and gains a branch now). r34 then signed off
  at the first attempt, with the ECO's databases byte for byte those of the
  last trial ([runs/r33_r34_release_1_4.rst](runs/r33_r34_release_1_4.rst)).

Earlier runs are in [runs/runs.rst](runs/runs.rst).

## Releases

| release | commit | sign-off run | verdict | changed since the previous release |
|---|---|---|---|---|---|
| 1.4 | 4274bef | r34, clean `make -j2 signoff` from an empty build folder (build inputs of 36df618) | SIGNOFF PASS on `cfe_1_4`, 29 checks | the result beat's sequence number in bits 15:13 (RTL, model, vectors and bench as patches in `eco/beat_number`); a metal-only ECO on release 1.3's rebuilt final database: 15 spare cells of `lanes_27`, `lanes_21` and `lanes_24`, 30 nets routed again, masks Metal1 (Via1 pads) to Metal4 changed, Via4 and up unchanged; power from 41.81 to 41.84 mW |
| 1.3 | 5185ff1 | r32, clean `make signoff` from an empty build folder | SIGNOFF PASS, 28 checks | no RTL change; 70 spare modules of 16 cells for a metal-only change of function, placed after scan stitching along every band and in every macro row gap, more at the command parser, result unit, control and window sequencer, kept from later repair (55efe73 to dd1fb45); the ECO reads its constraints again on the extracted wires, so that its port budgets count from sign-off's reference register (fast hold on `bist_en` from +0.0056 to +0.0265 ns); cell area from 851,191 to 866,762 um2, power from 41.74 to 41.81 mW |
| 1.2 | a3ddcbe | r26, clean `make signoff` from an empty build folder (r25 before it, from the ECO on in r24's build folder) | SIGNOFF PASS, 28 checks | no RTL change; the clock tree built to its sinks' need: `sg13g2_buf_8` at root, tree and leaves, the kit's fanout of 8, buffers every 300 um, leaf drivers sized up at the tree stage (80af64c); the ECO buffers clock pins over slew in groups within 100 um (a3ddcbe); clock tree from 1,901 buffers and 22.64 mW to 1,177 and 9.47 mW; power from 55.55 to 41.74 mW; the goal `power_mw` at most 45.0 |
| 1.1 | 76aadce | r22, clean `make signoff` from an empty build folder | SIGNOFF PASS, 28 checks | no RTL change; mode `func` gives the aligner's used flags two cycles after its shift, with the bench check that holds them (88bc5ad); reset delay cell, port buffers and clock-pin buffers at global route (7aeff4f); the central channel 12% higher and placed at its own density (a9060b6); the trim ECO on the routed database, with SRAM pins buffered against their slew and capacitance limits (00e5e80 to e6e3bca); setup from -3.075 to +0.079 ns |
| 1.0 | b941349 | r14, clean `make signoff` finished without the ECO stage | SIGNOFF FAIL, not signed off | first release |

Release 1.4 is commit **4274bef**. Its record,
[runs/release_1_4.rst](runs/release_1_4.rst), lists each hand-off view of
`build/eco/handoff/` with r34's size and MD5 and what changed against release
1.3: the LEF is the same file, the Liberty files have arcs on
`res_data[15:13]`, and the SDC files differ only in the reference pin of the
port budgets. doc/integration.rst, *Release 1.4 change*, gives the masks, the
spare cells used and left per band, and what the top does to take the change.
`make signoff` is release 1.4's sign-off; `make signoff-1.3` is release 1.3's,
on `signoff/cfe.toml`, unchanged. `git diff 5185ff1 -- rtl tb tests/cases
model` is empty: release 1.4's sources exist only as patches applied to a copy
in `build/eco/src`.

Release 1.3 is commit **5185ff1**, the commit that the clean run r32 built
and signed off. Its record, [runs/release_1_3.rst](runs/release_1_3.rst),
lists each hand-off view with its path, size, r32's MD5 and the command that
rebuilds it. The spare modules, their names and the layers on which a
metal-only change reaches them are in doc/specification.rst (*Floorplan*,
*Spare cells*) and doc/integration.rst (*Spare cells*). The commits after
5185ff1 change documents, records, one comment in `flow/spares.tcl` and the
fault modes of `scripts/check_spares.tcl` (which 5185ff1's check could not
apply to cells kept from change); `make signoff` does not use those modes.

Release 1.2 is commit **a3ddcbe**, the commit that the clean run r26 built
and signed off. The head's flow files are a3ddcbe's: commits 192d694 and
7e2e20a changed the placement, the ECO and the antenna rounds for the trials
r28 to r30 and were taken out again. Its record, [runs/release_1_2.rst](runs/release_1_2.rst),
lists each hand-off view with its path, size, r26's MD5 and the command that
rebuilds it, as release 1.1's record does. Git tags are not part of what this
repository carries; the commit names each release.

Release 1.1 is commit **76aadce**, the commit that run r22 built and signed
off. The head may hold later commits; the release is that commit. Its record,
[runs/release_1_1.rst](runs/release_1_1.rst), lists each hand-off view that
`make handoff` writes (GDS, LEF, Liberty at the slow and fast corners, netlist
and power-aware netlist, SPEF nominal and per corner, SDC per mode) with its
path under `build/`, its size, its MD5 from r22 and the command that rebuilds
it, so that the top can check that what it received is the release. The GDS
and the SPEF files carry date records that change on every build; the record
says which. Commit 6dd3a1f, which changed records and documents only, gave the
same databases and SIGNOFF PASS in a clean run of its own.

Release 1.0 is commit b941349. It is not signed off: its
sign-off run, r14, gave SIGNOFF FAIL (setup -3.075 ns, clock-pin slew 190.7
ps, removal in mode `scan` -0.071 ns, SRAM pins over slew and capacitance,
67 ports without a buffer); see [runs/r14_release.rst](runs/r14_release.rst).
The hand-off views (GDS with fill cells, abstract LEF, netlist and
power-aware netlist, SPEF and Liberty at the slow and fast corners, the
standalone SDC of modes `func` and `scan`) are built by `make handoff` and
read back by `make check-views`; doc/integration.rst gives the port budgets
from both sides, the clock, IR and test access, now with the figures of
release 1.3's run r32.

## Status

Closed:

- Release 1.4, the beat sequence number as a metal-only ECO: the patches in
  `eco/beat_number` (the RTL patch, the model and its vectors, and a bench
  patch written from the changed documents alone, apart from the RTL patch, with four new
  cases played after kindred runs to stay within twelve runs, and six counter
  mutants, all killed), the ECO on release 1.3's rebuilt final database, which
  stops unless it has r32's MD5 (seen failing on r32's `7_2_eco.odb`), and a
  sign-off configuration of its own with a `[frozen]` table. r34: SIGNOFF
  PASS, 29 checks; `[frozen]` 12 of 12 items, 0 cells added, resized or
  moved, 30 nets rerouted; the counter's paths at least +1.59 ns of setup and
  +0.13 ns of hold (the flow's timer); power 41.84 mW
  ([runs/r33_r34_release_1_4.rst](runs/r33_r34_release_1_4.rst)).
- Spare modules for a metal-only change (release 1.3): 70 modules of two
  NAND2, two NOR2, two inverters, an AOI21, a mux, an XOR2, a buffer, the
  design's scan flop with reset and five tie cells; 1,120 cells, 15,368 um2,
  0.19 uW of leakage; every input tied low in its own module, the flops in no
  chain and on no clock; kept from repair, resizing, removal and buffering;
  present in the final database, both netlists, the GDS and LVS.
  `scripts/check_spares.tcl` checks count, content, ties, protection, the
  netlists and the measure (every register and gate within 200 um of a module,
  farthest 179.0 um) and fails on a deleted module and on an untied input
  (r32, [runs/r31_r32_spares.rst](runs/r31_r32_spares.rst)).
- Fast-corner hold on `bist_en`: the ECO picked the port budgets' reference
  register before the extracted wires were read, 24 ps later at the fast corner
  than sign-off's, so it read +0.030 ns where sign-off read +0.0056. It now
  reads its constraints again on the extracted wires; r31's ECO then repaired
  two port paths, and r32's fast hold is +0.0265 ns, within 3 ps of the ECO's
  own figure.
- Specification, interface, the model and vectors, the RTL at eight lanes
  (frozen at 623cdf5), the bench with both figures, coverage and mutants in CI.
- Every unit held to its band (design review C1): the floorplan sizes the
  bands from their cells' area, global placement fences them, and
  `scripts/check_floorplan.tcl` checks each unit's share.
- The reset as a planned tree per reset net, kept from later repair (C2):
  recovery and removal met in both modes at every corner (r22).
- An antenna round after every detailed route, the ECO's included (C3).
- The four surviving mutants and the holding register (C4, C5, see
  doc/verification.rst).
- Power recovered for release 1.2: 41.74 mW at the workload against the
  goal of 45.0, from a clean `make signoff` of a3ddcbe (r26, SIGNOFF PASS,
  28 checks; own checks passed on the same database). Release 1.2's views are
  recorded with their MD5s in runs/release_1_2.rst.
- SIGNOFF PASS from a clean `make signoff` of release 1.1 (r22, commit 76aadce):
  setup, hold, recovery and removal in both modes at the slow, typical and
  fast corners; slew, capacitance and fanout; clock-pin slew; DRC, LVS,
  antennas, routing, IR drop and power; the outline within the goal. Our own
  floorplan, scan-shift, four-state and view checks passed on the same
  database. `signoff/pending` is empty.

Open:

- Release 1.4's `[frozen]` table has no `except` list. The change was to name
  the used spare and tie cells there, but the sign-off command takes an except
  name only where it matches a change, and with the kept items no used cell
  changes (a trial failed on `18 frozen.except names that match no change`).
  The cells are named in the configuration's comment. The command counts the
  three disconnected tie cells as `cells_removed` 3 while they stay placed.
- The three counter flops are outside the scan chains (4,310 of 4,313 flops
  scanned), so the chains and the top's patterns stay those of release 1.3;
  the counter is tested through the result port only.
- The port nets of `res_data[15:13]` run 393 to 511 um from their buffers in
  the lanes band to the pins; every other result bit's buffer sits at its pin.
  The Liberty gives those three pins 0.056 to 0.088 pF of their own wire. They
  met their budgets and the electrical checks.
- Near the three used modules, 93 cells are more than 200 um from a whole
  module (up to 239.1 um); they have free cells of the used modules within
  200 um, but the nearest free flop and `buf_4` are farther.
- The router cannot extend a routed net: it passes over a net that has a wire,
  so `route_nets.tcl` routes a branch net from the driver of the one net that
  keeps its wire (the `res_valid` register's, which runs partly on Metal5)
  and joins it to the old wire. The router's session holds the clock nets
  without their non-default spacing.
- The global route's clock-pin repair still puts one buffer for a whole leaf
  net at the centre of its pins; the tree builder gave one leaf to five
  registers of the gated clock `u_code_gen.clk_state` 830 um apart. The ECO
  now groups such pins (r24's miss; r32's clock-pin slew 106.1 ps against
  150). The cause in the tree stage was left for release 1.3, because a fix
  changes the tree of every gated clock and the placement after it, and needs
  a trial of its own.
- The spare flops' 70 clock pins show as unclocked in every timing session
  that reads the constraints, the top's flat timing included; the flow's
  constraint check and the view check accept exactly those pins.
- The 200 um measure holds for the cells of r32's final database. A cell that
  a later change puts at an empty row end may lie farther from every module.
  `scripts/check_spares.tcl` reads the module content from
  `flow/spares.tcl`, the table that placed the spares, so an error in that
  table passes the check.
- The flow's timer counts antenna diodes as loads: 9 nets of r22 reach 9 or
  10 loads with their diodes against the views' limit of 8, which the
  sign-off command, counting no diodes, passes.
- Legalization in the ECO moves new buffers from where it puts them, just
  outside the SRAM's halo, into the nearest free sites: in r22 `u_grid`'s
  four SRAM input buffers stood 163 to 178 um from their pins, because the
  rows below that SRAM were 91 to 99% full; in r26 its three stand 86 to
  94 um from theirs, against 30.24 um to the nearest row outside the halo.
  They met their slew limits at sign-off; a buffer farther from the pin leaves
  less margin. Keeping that row free over each SRAM's address and control
  pins until the ECO brought them to 34 to 36 um (trial r28), but r28 failed
  sign-off on antennas (below), and the change was taken out again
  ([runs/r27_r30_sram_pin_rows.rst](runs/r27_r30_sram_pin_rows.rst)).
- The ECO's antenna rounds add diodes and reroute, and cannot repair a wire
  whose diodes join the net on a higher layer than the one over the ratio:
  in r28's ECO `net4922` ran 233 um on Metal2 down the gap between window
  SRAMs `u_win0` and `u_win1` to `u_sample_in.write_row[7]`'s D pin, its
  diodes' stubs joined through Metal3, and it stayed over the ratio (210.13
  against 200) after six rounds. Release 1.2's runs r25 and r26 met no such
  net; any ECO route may.
- `u_cmd.check_expired` runs along the 36.4 um north band east, west and east
  again; it met setup in r17, r20 and r22, but missed at global route in r19,
  whose placement differed (-0.558 ns).
- The GDS holds filler cells but no metal fill; the top's fill run must cover
  the block.

## Cell count

The limits' `cells = 66000` is a ceiling, not a plan: it is twice the first
estimate of about 33,000 cells, because synthesis settings alone move the count
by about half. The specification's planned size is the measured one, 43,584
logic cells at eight lanes (doc/specification.rst, *Size*), within the ceiling.

## RTL freeze

The RTL is frozen at commit 623cdf5. It differs from the first frozen RTL
(5a03017) in one change after freeze: `cfe_result`'s estimate holding register
is gone, because a formal proof showed that it could never load (design review,
C5). The floorplan derives the outline from the synthesized area at 53%
utilization and 1.3:1; the sign-off limits hold the first frozen RTL's outline,
2,681,199 um2, as the goal `die_area_um2`. The RTL without the register
synthesized 0.5% larger, and its derived outline came out 0.2% over the goal,
so the floorplan caps the die at the goal (2,681,164 um2 since r10).

## Running

The test command, which CI runs (about 15 minutes on 15 cores):

    make test

It checks the model and regenerates the bench vectors (`make model`), runs the
bench, coverage and mutants under the sign-off command (`make bench`), runs the
bench again with its checks inside the design (`make bench-internal`), runs the
four-state reset check in Icarus (`make xcheck`), takes the design through
global placement with early sign-off and the floorplan check (`make flow-ci`),
shifts a pattern through every scan chain of the placed netlist
(`make scan-shift`), and runs release 1.4's bench on its patched sources under
the sign-off command's `lock,design,bench` (`make bench-1.4`, which applies the
patches of `eco/beat_number` to a copy in `build/eco/src` first). CI on
commit a2b9083 took 12 minutes 28 seconds.

The formal proofs run outside CI, in about fifteen minutes with six jobs
(`FORMAL_JOBS`), and end with `formal: N passed, M failed`:

    make formal

They prove with SymbiYosys that `cfe_result`'s estimate always finds its own
entry at the head (`estimate_at_head`), that removing the holding register
changed no output, and that the four mutants that can survive the sign-off
command's mutant check (104, 105, 108, 110) change no output of their units,
and see each check fail once on a bad input (doc/verification.rst, *Formal
proofs*). The script reads the holding register's RTL from commit 52345c4, so
it needs the repository's history.

The whole sign-off of release 1.4 runs outside CI from a clean checkout
(`-j2` lets the patched RTL's synthesis run beside release 1.3's build):

    make -j2 signoff

It rebuilds release 1.3's final database as below, checks that it is run r32's
byte for byte, applies the patches of `eco/beat_number` to a copy of the
sources and synthesizes that copy, runs the ECO on the rebuilt database (the
netlist edit `eco/beat_number/eco.tcl`, the routing of the changed nets
`route_nets.tcl` with every other wire held, `finish.tcl`, the comparison of
every net's wiring with release 1.3's and a GDS), runs
`signoff run signoff/cfe_1_4.toml --record`, and beside it writes release
1.4's views and runs our own checks on its database: the floorplan check, the
scan shift, the four-state check on the patched RTL, the view check, the spare
check with the used cells, the counter's mutants (`make mutants-1.4`), the
mask report and the picture of the change.

Release 1.3's own sign-off stays as it was:

    make signoff-1.3

It rebuilds every stage (synthesis, floorplan, scan, power grid, placement with
the band fences and the reset trees, clock tree, global and detailed routing,
the trim ECO on the routed database, fill cells and a GDS by KLayout;
`ECO=0` finishes the routed database without the ECO), writes the hand-off
views and reads them back (`make handoff check-views`), measures the clock
(`make clock-report`) and recovery and removal in both modes at every stage
(`make reset-report`), draws the layout, and runs our own checks on the routed
design, while `signoff run signoff/cfe.toml --record` runs beside them. The own
checks are the floorplan, band-share and scan check, the scan shift through all
eight chains of the final netlist, the four-state check and the spare check
(`make check-spares`). Each stage reruns
only when the content of its inputs changes. On 15 cores with nothing else
running, a clean run takes 1 hour 26 minutes to 2 hours 56 minutes in all (r24: 1 hour 26 minutes):
r22 took 1 hour 44 minutes to the routed database, 29 minutes for the ECO and
41 minutes for the views, our checks and the sign-off command (its DRC check
41), 2 hours 56 minutes in all, and the clean run of 6dd3a1f took 1 hour 31
minutes; beside other runs, r17 took 2 hours 24 minutes to the routed
database, and r26, with two placement trials beside it from its 31st minute on,
1 hour 39 minutes in all. r32 took 1 hour 19 minutes, with nothing beside it.
Release 1.4's r34 (`make -j2 signoff`) took 1 hour 42 minutes beside CI and a
trial sign-off: 1 hour 10 minutes to release 1.3's final database, 4 minutes
for the ECO, 28 minutes for the sign-off command and our checks.

`make rc-fit` fits each routing layer's resistance and capacitance, and the
via's, to the flow's own extraction of a routed database (`RC_FIT_DB`,
`RC_FIT_SPEF`, by default `build/cfe/7_route.*`); the estimate's figures in
`flow/settings.tcl` came from it on r10's routed database.

Two analyses of a routed build read where its wires went (run r16):
`scripts/route_use.py` gives the routed track use per band and layer, and
`scripts/wire_gap.tcl` with `scripts/wire_gap.py` sets the global route's
estimate of each net's wire capacitance beside the extraction, by band. Their
headers give the commands.

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, SymbiYosys, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and Tcl, and
the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and is never
committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and its run list |
| `model/` | the bit-exact Python model, its checks, and the generator of `tests/cases/` |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `formal/` | SymbiYosys proofs (`make formal`) |
| `constraints/` | SDC for modes `func` and `scan`, and the scan ports |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages: bands, reset trees, spare modules, the ECO stage, the views |
| `scripts/` | our own checks (floorplan and bands, scan shift, four-state, clock, reset, views, spares) and routing analyses |
| `signoff/` | sign-off configurations (`cfe.toml` for release 1.3, `cfe_1_4.toml` for release 1.4), the specification's limits and the open items |
| `eco/beat_number/` | release 1.4: the patches of the RTL, model, vectors and bench with their generator, and the metal-only ECO's scripts |
| `runs/` | run table, run records, the layout pictures and `signoff.csv` |

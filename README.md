# Mulhouse-CFE

Mulhouse-CFE is the fine code-phase and frequency estimator of a satellite IoT
gateway demodulator. For each preamble that the detector reports, it despreads
2,048 chips out of a sliding window of samples at eight half-chip delays, builds
a 32-bin zoomed spectrum for each delay in eight frequency lanes, and returns
the interpolated peak as fine delay, fine frequency and amplitude. It is one flat
block on IHP SG13G2 with seven SRAM macros, clocked at 122.88 MHz.

![Floorplan of run r45](runs/cfe_bands.png)

The final layout of run r45 (release 1.6), with every standard cell coloured by its band:
north (green) for the sample and command ports, lanes (blue) for the lanes, the
power, peak and result units and the partial buffers' read side, the central
channel (red) between the window rows for the window sequencer, aligner, code
replica, despreaders and the partial buffers' write side, and south (purple)
for the BIST collar and the reset synchronizer. The orange squares mark the 70
spare modules. The plain routed view is [runs/cfe_route.png](runs/cfe_route.png).

## Sign-off

Release 1.6 (commit 30a7d77) is signed off. It is release 1.5's design laid
out again with an antenna diode on every SRAM input and beside every gate that
an SRAM output drives (`flow/diodes.tcl`), because release 1.5's GDS breaks
the technology's cumulative antenna ratio on nets into two window SRAMs. Run
r45, `make -j2 signoff` of 30a7d77 in a clone whose build folder held r44's
databases up to the global route, gave **SIGNOFF PASS** on `signoff/cfe.toml`
(28 checks passed) at 01:14 on 25 December 2026, with setup +0.035 ns, hold
+0.0528 ns and `power_mw` 42.44 mW against the goal of at most 45.0. Our own
floorplan, scan-shift, four-state, view and spare checks passed on the same
database, the strict antenna count of its GDS passed with no gate over 220
and four standing within it (two hold delay cells at 200.0 and 200.7), and
`make` exited 0. Run r47, a clean `make -j2 signoff` of 0311d9b (the same
build inputs) from an empty build folder, rebuilt every database with r45's
MD5 and gave SIGNOFF PASS with 29 checks, its lock check included, and the
same figures and own checks
([runs/r45_r47_release_1_6.rst](runs/r45_r47_release_1_6.rst)).

The sign-off command's antenna check reads the routed wires with
`check_antennas`, which does not add an SRAM's own wire to its pins nor see
the diffusion behind an SRAM output, and it passed release 1.5. Our strict
antenna count (`make antenna-strict`, a run-time copy of the kit's antenna
deck in which a diode or driver counts only from the metal that joins it)
read release 1.5's GDS, rebuilt byte for byte by the clean run r40, and found
12 gates inside `u_win0` and `u_win2` over 220, at 230.0 to 238.6 on Metal4
against the limit of 200
([runs/r40_r43_release_1_6.rst](runs/r40_r43_release_1_6.rst)). A top that
took release 1.5 should take release 1.6 in its place (doc/integration.rst,
*Antennas in release 1.5*).

`runs/signoff.csv` holds r45's `--record` (its sixteen `cfe` rows) beside
r34's `cfe_1_4` rows. The commits after 30a7d77 change documents and records
only. The README's figures come from commit 30a7d77's run r45 (r45 column),
commit 74cc83f's run r38 (r38 column) and commit 4274bef's run r34 (r34
column).

Release 1.5 (commit 74cc83f) was signed off by r38 (SIGNOFF PASS, 28 checks)
and rebuilt byte for byte by the clean run r39
([runs/r36_r39_release_1_5.rst](runs/r36_r39_release_1_5.rst)). Release 1.4
(commit 4274bef) was signed off by r34 (SIGNOFF PASS on
`signoff/cfe_1_4.toml`, 29 checks): the result beat's sequence number as a
metal-only change of release 1.3's final layout, with the patches and ECO
scripts in `eco/beat_number`. Release 1.3 (commit 5185ff1, r32), release 1.2
(commit a3ddcbe, r26) and release 1.1 (commit 76aadce, r22) were each signed
off by a clean `make signoff` (28 checks); release 1.0 (b941349, r14) was not.
The ECO of release 1.4 and release 1.3's own build run at commit ed0f95c
(`make -j2 signoff` there gives release 1.4, `make signoff-1.3` release 1.3),
the Makefile of commits 74cc83f to ca8290e builds release 1.5, and the head's
builds release 1.6.

## Targets and results

Slack, electrical, DRC and power figures are the sign-off command's, on its
own extraction: r45's from its run with commit 30a7d77 (its `--record` is
the `cfe` rows of `runs/signoff.csv`), r38's from its run with commit
74cc83f, r34's from its run with commit 4274bef's inputs. Release 1.4's IR
drop passed against the earlier limit of 3% per rail. The runs before them are in
[runs/runs.rst](runs/runs.rst).

| target | limit | r45 (30a7d77, `make -j2 signoff` from r44's global route, release 1.6) | r38 (74cc83f, `make signoff` in r37's build folder, release 1.5) | r34 (4274bef's inputs, clean `make -j2 signoff`, release 1.4, `cfe_1_4`) |
| --- | --- | --- | --- | --- |
| setup, mode `func`, slow corner | 0 | +0.035 ns (`g_lane[3].u_lane.sine_one_reg[2]` to `g_lane[3].u_lane.accumulator_q[22]`), TNS 0 | +0.342 ns (`u_code_gen.chips[8]` to `g_despreader[1].u_despreader.group_sum_q[7]`), TNS 0 | +0.186 ns (`g_lane[3].u_lane.twiddle_first` to `g_lane[1].u_lane.result_q[9]`), TNS 0 |
| setup, other modes and corners | 0 | `func` +2.418 (typical), +2.952 (fast); `scan` +21.286, +22.265, +22.810 ns | `func` +2.287 (typical), +2.873 (fast); `scan` +21.167, +22.164, +22.727 ns | `func` +2.115 (typical), +2.755 (fast); `scan` +20.926, +22.077, +22.717 ns |
| hold, both modes, every corner | 0 | +0.123 slow, +0.083 typical, +0.0528 ns fast (`u_sample_in.row_data[135]` to `u_win2.u_mem/A_DIN[7]`) | +0.184 slow, +0.106 typical, +0.0620 ns fast (`u_sample_in.row_data[8]` to `u_win0.u_mem/A_DIN[8]`) | +0.131 slow, +0.089 typical, +0.0267 ns fast (`bist_en` to `u_bist.enable_pin`); counter paths at least +0.13 ns fast (the flow's timer) |
| recovery | 0 | `func` +0.283 ns slow (`rst_n` to the synchronizer), `scan` +18.760 ns | `func` +0.316 ns slow (`rst_n` to the synchronizer), `scan` +18.945 ns | `func` +0.382 ns slow, `scan` +19.019 ns; the counter's clears +4.24 ns (the flow's timer) |
| removal | 0 | `func` +0.530 ns fast, `scan` +0.429 ns fast | `func` +0.524 ns fast, `scan` +0.416 ns fast | `func` +0.493 ns fast, `scan` +0.431 ns fast |
| cycles per estimate | at most 1,088 | 1,026 | 1,026 | 1,026 |
| descriptor to result | at most 1,400 cycles | 1,333 | 1,333 | 1,333 |
| bench, coverage, mutants | as in the specification | pass (15 of 15, 3 of 3, 2 of 2) on release 1.5's patched bench | pass (15 of 15, 3 of 3, 2 of 2) on release 1.5's patched bench, with the two new cases | pass (15 of 15, 3 of 3, 2 of 2) on the patched bench; the counter's 6 mutants killed |
| gate simulation, equivalence | all runs, proved | 24 of 24, pass (4,313 registers) | 24 of 24, pass (4,313 registers) | 24 of 24, pass (4,313 registers against the resynthesized RTL) |
| routing, LVS | clean | 0 router violations, LVS pass | 0 router violations, LVS pass | 0 router violations, LVS pass |
| DRC, the kit's deck with the extra rules | no marker | 0 markers (3 of 3 items) | 0 markers (3 of 3 items) | 0 markers (3 of 3 items) |
| antennas | none | 0 nets; strict count of the GDS: 0 gates over 220, 4 standing (two hold delay cells at 200.0 and 200.7) | 0 nets; strict count of r40's rebuild: 12 gates over 220, inside `u_win0` and `u_win2` | 0 nets |
| slew, capacitance, fanout | Liberty limits | met at every corner in both modes | met at every corner in both modes | met at every corner in both modes |
| clock-pin slew, typical corner | 150 ps | 105.0 ps | 100.1 ps | 106.1 ps |
| register clock skew (`scripts/clock_report.tcl`) |  | 0.726 ns slow, 0.299 ns fast, 4,313 registers; SRAM branch 0.354 and 0.160 ns ahead | 0.743 ns slow, 0.303 ns fast, 4,313 registers; SRAM branch 0.545 and 0.235 ns ahead | 0.668 ns slow, 0.262 ns fast, 4,313 registers; SRAM branch 0.480 and 0.213 ns ahead |
| static IR drop | 0.5% per rail (the block's share of the chip's 3%) | 0.0725% (0.870 mV) on `VDD`, 0.0649% (0.779 mV) on `VSS` | 0.0847% (1.016 mV) on `VDD`, 0.0645% (0.774 mV) on `VSS` | 0.0803% (0.964 mV) |
| power |  | 42.44 mW at the workload's activity (goal at most 45.0); clock 10.16 mW by the sign-off command's figure | 42.28 mW at the workload's activity (goal at most 45.0); clock 10.07 mW by the sign-off command's figure | 41.84 mW at the workload's activity (goal at most 45.0); clock 9.83 mW by the sign-off command's figure, 9.82 for r32 |
| outline | at most 2,681,199 um2 | the same die; 63.7% utilization | die 1,865.56 x 1,435.05 um, 2,677,172 um2, derived from the synthesized area; 63.2% utilization | the same die |
| cells | planned 43,584 logic cells at eight lanes (limit: at most 66,000) | 43,148 logic cells, 4,313 registers; 880,534 um2 of cells with 2,034 SRAM diodes, 15,368 um2 of them spares | 43,148 logic cells, 4,313 registers; 868,753 um2 of cells, 15,368 um2 of them spares | release 1.3's cells in their places; 15 spare cells wired in; `files.synth` 43,667 logic cells |
| units in their bands (`scripts/check_floorplan.tcl`) | 95% of each unit's registers and gates | pass: `u_bist` 63 of 64, `u_result` 178 of 180, `u_part0` 33 of 33 | pass: `u_bist` 63 of 64, `u_result` 178 of 180, `u_part0` 33 of 33 (31 of 33 in r37, before the ECO returned two cells) | pass: `u_bist` 63 of 64, `u_result` 173 of 177 |
| hand-off views read back (`make check-views`) | all | 39 passed, 0 failed | 39 passed, 0 failed | 39 passed, 0 failed (the three released tie cells named) |
| scan shift, final netlist | every chain | 16 passed, 0 failed (release 1.5's chains) | 16 passed, 0 failed (4,313 flops, seven chains of 540 and one of 533) | 16 passed, 0 failed (the three counter flops outside the chains) |
| no unknown control output after reset | none | 3 passed, 0 failed, on the patched RTL | 3 passed, 0 failed, on the patched RTL | 3 passed, 0 failed, `res_data[15:13]` included |
| spare modules (`scripts/check_spares.tcl`) | every register and gate within 200 um of a module | 70 modules, 1,120 cells, all free; every register and gate within 180.0 um of a module | 70 modules, 1,120 cells, all free; every register and gate within 180.7 um of a module | 15 cells of 3 modules used, 1,105 free, 67 modules whole; every register and gate within 179.0 um of a module's free cells |
| `[frozen]` against release 1.3 | ports, placement, base layers, pins, order, outline and Via4 to TopMetal2 unchanged | none (a new layout) | none (a new layout) | 12 of 12 items; 0 cells added, resized or moved, 3 counted as removed (the disconnected tie cells), 30 nets rerouted |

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

- Release 1.5 is a new layout of the patched sources. The trial r36 and the
  clean run r37 built byte-identical databases, with setup +0.342 ns and hold
  +0.062 ns at sign-off, and the sign-off command passed r37. Our floorplan
  check did not: two of `u_part0`'s 33 registers and gates stood one row
  above the lanes band, in the small SRAM row's gap. The ECO now returns such
  cells to their band, and r38 reran r37's build from the ECO on
  ([runs/r36_r39_release_1_5.rst](runs/r36_r39_release_1_5.rst)).

- Release 1.6 puts an antenna diode at every SRAM input and beside every gate
  that an SRAM output drives. Repair moved pins away from their diodes (r41
  left 605 without one within reach), so each diode now carries its pin's
  name and goes back to its net after every repair. Diodes on the SRAM clock
  nets crashed the tree builder, so those come at global route. The buffers
  and tie cells that repair gave to diodes drove nothing once the diodes were
  back, and r43's view check failed on 740 of them, so they are removed. r43
  also missed setup by 0.301 ns after an ECO that took a resized gate 57 um
  away. r45, with every one of these fixes, met setup with +0.035 ns
  ([runs/r40_r43_release_1_6.rst](runs/r40_r43_release_1_6.rst),
  [runs/r45_r47_release_1_6.rst](runs/r45_r47_release_1_6.rst)).

Earlier runs are in [runs/runs.rst](runs/runs.rst).

## Releases

| release | commit | sign-off run | verdict | changed since the previous release |
|---|---|---|---|---|---|
| 1.6 | 30a7d77 | r45, `make -j2 signoff` of 30a7d77 from r44's databases up to the global route, whose input stamps matched; r47, a clean `make -j2 signoff` of 0311d9b (the same build inputs), byte for byte the same | SIGNOFF PASS, 28 checks (r47: 29, the lock compared); strict antenna count passed | release 1.5's design and sources laid out again with 2,034 antenna diodes at the SRAMs' inputs and at the gates that SRAM outputs drive, and a strict antenna count of the GDS in `make signoff`; outline, pins and scan chains unchanged; setup from +0.342 to +0.035 ns, power from 42.28 to 42.44 mW |
| 1.5 | 74cc83f | r38, `make signoff` of 74cc83f in the build folder of r37, a clean `make signoff` of a8998b0 (the same build inputs up to the routed database); r39, a clean `make signoff` of 74cc83f, byte for byte the same | SIGNOFF PASS, 28 checks | a new layout of release 1.4's design with two faults mended (RTL, model, vectors and bench as patches in `release/1_5`): `EXPIRED` when the rows back from the row being gathered, as an unsigned number, are `V` or more; a reset with `bist_en` high keeps the SRAM test; the block's IR-drop share of 0.5% per rail; the ECO returns a unit's strays to its band; die from 1,866.95 x 1,436.11 to 1,865.56 x 1,435.05 um; power from 41.84 to 42.28 mW |
| 1.4 | 4274bef | r34, clean `make -j2 signoff` from an empty build folder (build inputs of 36df618) | SIGNOFF PASS on `cfe_1_4`, 29 checks | the result beat's sequence number in bits 15:13 (RTL, model, vectors and bench as patches in `eco/beat_number`); a metal-only ECO on release 1.3's rebuilt final database: 15 spare cells of `lanes_27`, `lanes_21` and `lanes_24`, 30 nets routed again, masks Metal1 (Via1 pads) to Metal4 changed, Via4 and up unchanged; power from 41.81 to 41.84 mW |
| 1.3 | 5185ff1 | r32, clean `make signoff` from an empty build folder | SIGNOFF PASS, 28 checks | no RTL change; 70 spare modules of 16 cells for a metal-only change of function, placed after scan stitching along every band and in every macro row gap, more at the command parser, result unit, control and window sequencer, kept from later repair (55efe73 to dd1fb45); the ECO reads its constraints again on the extracted wires, so that its port budgets count from sign-off's reference register (fast hold on `bist_en` from +0.0056 to +0.0265 ns); cell area from 851,191 to 866,762 um2, power from 41.74 to 41.81 mW |
| 1.2 | a3ddcbe | r26, clean `make signoff` from an empty build folder (r25 before it, from the ECO on in r24's build folder) | SIGNOFF PASS, 28 checks | no RTL change; the clock tree built to its sinks' need: `sg13g2_buf_8` at root, tree and leaves, the kit's fanout of 8, buffers every 300 um, leaf drivers sized up at the tree stage (80af64c); the ECO buffers clock pins over slew in groups within 100 um (a3ddcbe); clock tree from 1,901 buffers and 22.64 mW to 1,177 and 9.47 mW; power from 55.55 to 41.74 mW; the goal `power_mw` at most 45.0 |
| 1.1 | 76aadce | r22, clean `make signoff` from an empty build folder | SIGNOFF PASS, 28 checks | no RTL change; mode `func` gives the aligner's used flags two cycles after its shift, with the bench check that holds them (88bc5ad); reset delay cell, port buffers and clock-pin buffers at global route (7aeff4f); the central channel 12% higher and placed at its own density (a9060b6); the trim ECO on the routed database, with SRAM pins buffered against their slew and capacitance limits (00e5e80 to e6e3bca); setup from -3.075 to +0.079 ns |
| 1.0 | b941349 | r14, clean `make signoff` finished without the ECO stage | SIGNOFF FAIL, not signed off | first release |

Release 1.6 is commit **30a7d77**. Its record,
[runs/release_1_6.rst](runs/release_1_6.rst), lists each hand-off view of
`build/cfe/handoff/` with r45's size and MD5. doc/integration.rst, *Release
1.6 change*, gives what the top must replace: every view but the LEF, which
is byte for byte release 1.5's. The sources are release 1.5's, written into
`build/src` by `make source` as below.

Release 1.5 is commit **74cc83f**. Its record,
[runs/release_1_5.rst](runs/release_1_5.rst), lists each hand-off view of
`build/cfe/handoff/` with r38's size and MD5. doc/integration.rst, *Release
1.5 change*, gives what the top must replace: every view, the scan patterns
(the sequence counter's flops are now in the chains) and the outline, which
is 1.39 um narrower and 1.06 um lower. The checkout's `rtl/`, `tb/`, `model/`
and `tests/cases/` are release 1.3's and stay as the locked bench needs them;
`make source` applies the patches of `eco/beat_number` and `release/1_5` to a
copy in `build/src`, from which the layout, the bench, the own checks and the
formal proofs are built.

Release 1.4 is commit **4274bef**. Its record,
[runs/release_1_4.rst](runs/release_1_4.rst), lists each view with r34's size
and MD5. Its ECO scripts and configuration stay in `eco/beat_number` and
`signoff/cfe_1_4.toml`, outside the build and CI; they run at commit ed0f95c,
where `make -j2 signoff` rebuilds release 1.3 and the ECO on it.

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
and signed off. Commits 192d694 and 7e2e20a changed the placement, the ECO
and the antenna rounds for the trials r28 to r30 and were taken out again
before release 1.3. Its record, [runs/release_1_2.rst](runs/release_1_2.rst),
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
release 1.6's run r45.

## Status

Closed:

- Release 1.6, with an antenna diode at every SRAM input and beside every
  gate that an SRAM output drives (design review H1). r45: SIGNOFF PASS, 28
  checks, every own check passed, and the strict antenna count of the GDS
  found no gate over 220 and no marked gate at an SRAM
  ([runs/r45_r47_release_1_6.rst](runs/r45_r47_release_1_6.rst)).
- A strict antenna count of the final GDS stands beside the sign-off
  command's antenna check (`scripts/antenna_strict.sh`,
  `scripts/antenna_report.py`; doc/verification.rst, *Own checks on the
  layout*). It failed on release 1.5's GDS (r40: 12 gates over 220), passed
  on r43's and r45's, and `make antenna-fault`, in `make test`, passes only
  when it fails on a drawn fault layout (two gates over, one standing).
- `make -j2 signoff` runs: the sign-off target writes the views before the
  clock and reset reports that read their SPEF, `make clock-report` stops
  without the SPEF, and `make reset-report` no longer runs a stage without
  the SPEF that it lists. r43 and r45 ran `make -j2 signoff` through the
  views, reports and every own check.

- Release 1.5, a new layout with two faults mended, each with a bench case
  that fails on release 1.4's RTL and passes on release 1.5's, at eight and
  at sixteen lanes (design review G1, G2; doc/verification.rst, *Release
  1.5*): the `EXPIRED` check counts the rows back unsigned in the RTL, the
  model and the specification (`+test=window +then=expired_far_back`), and a
  reset with `bist_en` high keeps the SRAM test, with the readies low and the
  collar taking accesses from the third cycle after the release
  (`+test=smoke +then=bist_reset`). The specification's limits file with the
  block's IR-drop share of 0.5% per rail (r38: 0.0847% on `VDD`,
  0.0645% on `VSS`). r38: SIGNOFF PASS, 28 checks, and every own check
  passed ([runs/r36_r39_release_1_5.rst](runs/r36_r39_release_1_5.rst)).
- The formal proofs run on the patched sources (`FORMAL_RTL`): 20 of 20
  tasks with their expected verdicts; the sign-off command's survivors on
  release 1.5's RTL (104, 107, 109) are the frozen RTL's 105, 108 and 110,
  each proved to change no output of its unit.
- Release 1.4, the beat sequence number as a metal-only ECO of release 1.3
  (r34: SIGNOFF PASS on `cfe_1_4`, 29 checks;
  [runs/r33_r34_release_1_4.rst](runs/r33_r34_release_1_4.rst)). Release 1.5
  lays the counter out with the rest, so its flops are in the scan chains.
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

- Release 1.5 has 12 gates over the antenna ratio in the strict count
  (230.0 to 238.6 against 200, inside `u_win0` and `u_win2`). Release 1.6
  replaces it, and the integration notes tell the top (*Antennas in release
  1.5*).
- tool: the sign-off command's `antenna` check is `check_antennas` on the
  routed wires and cannot see an SRAM's own wire and gates; it passed release
  1.5's layout. The strict count stands in for it. It has no row in
  `signoff/pending`, because the command's check does not fail and the
  command rejects a row under which nothing fails.
- The strict count lets a gate up to 1.1 times the limit stand. In r45 two
  hold delay cells stand at 200.0 (`hold11408`, Metal2) and 200.7
  (`hold11469`, Metal3) against 200; the sign-off command's check passed
  their nets.
- `flow/diodes.tcl`'s header names three `A_BIST_ADDR` nets with ratios of
  232 to 240 in release 1.5's GDS; our count names the gates and their
  cells, not the nets, and that statement was not checked here. The diodes'
  reach of 80 um from an input and 60 um from a gate is the flow's own rule.
  r45 had every site within it; in r43 three sites were 85 to 92 um from
  their diode, and the strict count is what judged them.
- The strict count takes 13 to 14 minutes on four threads and runs only in
  `make signoff`; the flow's stages do not run it.
- The ECO's legalization moves a new, resized or returned cell to the nearest
  free site, however far. In r45 it moved `u_part0.q[5]` 427.6 um along the
  lanes band and a resized gate 19.9 um, and both met timing; in r43 a
  resized gate went 57 um and setup failed. A trial that pushes neighbours
  aside (r46) kept the resized gate in place but was not adopted.

- Release 1.5's bench misses an asynchronous reset on `mem_bist_en` alone
  (neither the pins nor the SRAM model show the ports switching during a
  reset with no access), its resets always span at least two clock edges,
  and the SRAM test exit with `bist_en` dropped in the cycle in which `rst_n`
  rises, or later, was checked in a scratch bench only. No bench case gives
  an SRAM test access in the cycle in which `rst_n` falls or the one before,
  so the accesses that the interface says such a reset drops are stated from
  the RTL alone.
- With `bist_en` first sampled high at the first edge after `rst_n` rises,
  `rst_n_func` can pulse for the difference of two clock-to-output delays
  at the second edge (design review G3). The pulse follows that edge's timed
  removal check and ends long before the next edge, and the documented entry
  raises `bist_en` only once the reset is released; no simulation here can
  show it.
- The sign-off command set release 1.5's mutant 110 (`cfe_lane.sv:77`,
  `in_valid` stuck at 1 in lane 4's `advance`) aside by rule, without a proof
  of ours.
- Release 1.4's own open items (its empty `frozen.except`, the counter flops
  outside the chains, the long `res_data[15:13]` port nets, the router that
  cannot extend a routed net) belong to its ECO and are in its record; the
  new layout has none of them.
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
- The placement stage can still leave a register in a macro row's gap, next
  to its band, and the tree stage can move a clock gate beside it; only the
  ECO returns such cells, and only for a unit under its 95% share.
- The 200 um measure holds for the cells of r45's final database (farthest
  180.0 um). A cell that
  a later change puts at an empty row end may lie farther from every module.
  `scripts/check_spares.tcl` reads the module content from
  `flow/spares.tcl`, the table that placed the spares, so an error in that
  table passes the check. Its measure counts antenna diodes and tie cells as
  gates.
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
so the floorplan caps the die at the goal (2,681,164 um2 from r10 to r34).
Release 1.5's patched RTL synthesizes smaller, and its derived die of
1,865.56 x 1,435.05 um (2,677,172 um2) lies under the goal. Changes after the
freeze come as patches: `eco/beat_number` (release 1.4) and `release/1_5`.

## Running

The test command, which CI runs (about 10 minutes on 15 cores):

    make test

It checks the model and regenerates the bench vectors against the checkout's
own sources (`make model`), writes release 1.5's sources into `build/src`
(`make source`: the patches of `eco/beat_number` and `release/1_5` on a copy,
whose vectors must equal what the patched model writes), runs the bench,
coverage and mutants on them under the sign-off command (`make bench`), runs
the bench again with its checks inside the design, and the two release 1.5
cases again at sixteen lanes (`make bench-internal`), runs the four-state
reset check in Icarus (`make xcheck`), sees the strict antenna count fail
on its drawn fault layout (`make antenna-fault`), takes the design through global
placement with early sign-off and the floorplan check (`make flow-ci`), and
shifts a pattern through every scan chain of the placed netlist
(`make scan-shift`). CI on commit ba79126, in a clean clone with an empty
HOME, took 12 minutes 22 seconds.

The formal proofs run outside CI, in about thirteen minutes with three jobs
(`FORMAL_JOBS`), and end with `formal: N passed, M failed`:

    make formal

They prove with SymbiYosys, on the patched sources, that `cfe_result`'s
estimate always finds its own entry at the head (`estimate_at_head`), that
removing the holding register changed no output, and that the mutants that
can survive the sign-off command's mutant check (the frozen RTL's 104, 105,
108 and 110; release 1.5's 103, 104, 107 and 109) change no output of their
units, and see each check fail once on a bad input (doc/verification.rst,
*Formal proofs*). The script reads the holding register's RTL from commit
52345c4, so it needs the repository's history.

The whole sign-off runs outside CI from a clean checkout:

    make signoff

It writes the patched sources, rebuilds every stage (synthesis, floorplan,
scan, power grid, placement with the band fences and the reset trees, clock
tree, global and detailed routing, the trim ECO on the routed database, fill
cells and a GDS by KLayout; `ECO=0` finishes the routed database without the
ECO), writes the hand-off views and reads them back (`make handoff
check-views`), measures the clock (`make clock-report`) and recovery and
removal in both modes at every stage (`make reset-report`), draws the layout,
and runs our own checks on the routed design, while `signoff run
signoff/cfe.toml --record` runs beside them. The own checks are the
floorplan, band-share and scan check, the scan shift through all eight chains
of the final netlist, the four-state check on the patched RTL and the spare
check (`make check-spares`), and the strict antenna count of the final GDS
(`make antenna-strict`, about 14 minutes on four threads, beside the sign-off
command). `make -j2 signoff` gives the same order. Each stage reruns only when the content of its
inputs changes. r37, a clean run on 15 cores beside other runs, took 1 hour
54 minutes: 1 hour 10 minutes to the routed database, 17 minutes for the ECO,
and 27 minutes for the views, our checks and the sign-off command. r39 took
1 hour 27 minutes, and r47 (`make -j2 signoff`, release 1.6) 1 hour 36
minutes.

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
| `rtl/` | SystemVerilog, one module per file (release 1.3's; later releases patch a copy) |
| `tb/` | the top-level testbench and its run list, as the lock holds them |
| `model/` | the bit-exact Python model, its checks, and the generator of `tests/cases/` |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `formal/` | SymbiYosys proofs (`make formal`) |
| `constraints/` | SDC for modes `func` and `scan`, and the scan ports |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages: bands, reset trees, spare modules, the ECO stage, the views |
| `scripts/` | our own checks (floorplan and bands, scan shift, four-state, clock, reset, views, spares, the strict antenna count and its fault layout) and routing analyses |
| `signoff/` | sign-off configurations (`cfe.toml` for releases 1.5 and 1.6, `cfe_1_4.toml` for release 1.4, which runs at ed0f95c), the specification's limits and the open items |
| `eco/beat_number/` | release 1.4: the patches of the RTL, model, vectors and bench with their generator, which release 1.5's sources take in, and the metal-only ECO's scripts, which run at ed0f95c |
| `release/1_5/` | release 1.5: the patches of the RTL, model, vectors and bench on top of release 1.4's, their generator, the script that writes the sources into `build/src`, and the bench's run list (`design.json`) |
| `runs/` | run table, run records, the layout pictures and `signoff.csv` |

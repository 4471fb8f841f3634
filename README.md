# Mulhouse-CFE

Mulhouse-CFE is the fine code-phase and frequency estimator of a satellite IoT
gateway demodulator. For each preamble that the detector reports, it despreads
2,048 chips out of a sliding window of samples at eight half-chip delays, builds
a 32-bin zoomed spectrum for each delay in eight frequency lanes, and returns
the interpolated peak as fine delay, fine frequency and amplitude. It is one flat
block on IHP SG13G2 with seven SRAM macros, clocked at 122.88 MHz.

![Floorplan of release 1.0, run r14](runs/cfe_bands.png)

The final layout of release 1.0 (run r14), with every standard cell coloured by its band:
north (green) for the sample and command ports, lanes (blue) for the lanes, the
power, peak and result units and the partial buffers' read side, the central
channel (red) between the window rows for the window sequencer, aligner, code
replica, despreaders and the partial buffers' write side, and south (purple)
for the BIST collar and the reset synchronizer. The plain routed view is
[runs/cfe_route.png](runs/cfe_route.png).

## Release 1.0

Release 1.0 is commit b941349 (tag `v1.0`). It is not signed off: its
sign-off run, r14, gave SIGNOFF FAIL (25 checks passed; slack and clocks failed; electrical
open). r14 is `make signoff` on a clean clone of
b941349 with an empty build folder, from 08:29. Make was stopped at 12:25 as
its ECO stage began, because that stage's detailed route had meanwhile stalled
in the trials of run r13, and `make signoff ECO=0` then finished the routed
database in the same clone and build folder (content stamps unchanged).
Synthesis to the routed database took 3 hours 56 minutes, and the sign-off
command 62 minutes (its DRC check alone 62). The stages ran exactly as in r12, whose routed and final
databases have the same MD5, so r14's figures are r12's
([runs/r14_release.rst](runs/r14_release.rst)).

Release notes:

- Closed: function (bench, coverage, mutants, gate simulation, equivalence),
  hold in both modes at every corner, recovery, removal in mode `func`,
  routing, DRC, LVS, antennas, IR drop, power, the outline within the goal,
  the units in their bands, scan shift through all eight chains, the
  four-state check, and the hand-off views read back.
- Open, with their figures in the table below and in `signoff/pending`: setup
  in mode `func` at the slow corner (-3.075 ns), removal in mode `scan`
  (-0.071 ns at the fast corner), clock-pin slew at the typical corner
  (190.7 ps on three registers), two SRAM BIST pins over slew, three SRAM
  outputs over capacitance, and ports without a buffer. The ECO stage, which
  was to mend several of these, does not finish.
- Hand-off views (`make handoff`, read back by `make check-views`): GDS with
  fill cells but no metal fill, abstract LEF, netlist and power-aware netlist,
  SPEF at the slow and fast corners, Liberty at the slow and fast corners
  (each written in a session of its own), and the standalone SDC of modes
  `func` and `scan` (doc/integration.rst).

## Targets and results

The table gives r14's figures, from commit b941349 (RTL of 623cdf5), the last
clean run, and r16's: a trial of the head's floorplan change (the flow of
commit a9060b6, stages to the global route on three threads) that was routed,
finished and signed off as it stood, so it is not a clean run. Slack,
electrical and DRC figures are the sign-off command's, on its own extraction
(`runs/signoff.csv` from r14's `--record`), unless a row says otherwise.

| target | limit | r14, release 1.0 | r16, trial of a9060b6 (not a clean run) |
|---|---|---|---|
| setup, mode `func`, slow corner | 0 | -3.075 ns (`u_aligner.used[122]`), 78 endpoints, TNS -44.2 ns | -0.081 ns (`u_control.slot_overrun[1]`), 2 endpoints, TNS -0.127 ns |
| setup, other modes and corners | 0 | met | met |
| hold, both modes and corners | 0 | met | met (+0.048 ns at the fast corner) |
| recovery, slow corner | 0 | met; +2.858 ns in `func`, +18.895 ns in `scan` (`make reset-report`) | met; +0.991 ns in `func` (sign-off) |
| removal | 0 | `func` met (+0.466 ns at the fast corner, `make reset-report`); `scan` -0.011, -0.040 and -0.071 ns at the slow, typical and fast corners on the reset synchronizer's two clears | met; `func` +0.540 ns, `scan` +0.008 ns at the fast corner (sign-off) |
| cycles per estimate | at most 1,088 | 1,026 | 1,026 |
| descriptor to result | at most 1,400 cycles | 1,333 | 1,333 |
| bench, coverage, mutants | as in the specification | pass (bench 15 of 15 items, coverage 3 of 3, mutants 2 of 2) | pass (15 of 15, 3 of 3, 2 of 2) |
| gate simulation, synthesized and routed netlists | all runs | 24 of 24 | 24 of 24 |
| equivalence, RTL against the routed netlist | proved | pass | pass |
| routing, LVS | clean | 0 router violations after 22 passes, LVS pass | 0 router violations after 8 passes, LVS pass |
| DRC, the kit's deck with the extra rules | no marker | pass (3 of 3 items) | pass (3 of 3 items) |
| antennas | none | 0 nets | 0 nets |
| slew, capacitance, fanout | Liberty limits | open: 2 SRAM BIST pins over slew at every corner (worst `u_win2` `A_BIST_ADDR[6]` 0.796 ns against 0.595 at the slow corner), 3 window macros' `A_DOUT` over capacitance (69.2 fF against 64); fanout met; 67 ports meet logic with no buffer between | open: 3 SRAM BIST pins over slew at the slow corner (worst `u_grid` `A_BIST_WEN` 0.669 ns against 0.595), 2 at the typical and fast; `u_win1` `A_DOUT[44]` 65.7 fF against 64; fanout and port buffers met |
| clock-pin slew, typical corner | 150 ps | 190.7 ps on 3 pins (`g_despreader[4]`) | 108.1 ps |
| register clock skew, `scripts/clock_report.tcl` | | 0.596 ns slow, 0.251 ns fast; SRAM branch 0.356 and 0.269 ns ahead | 0.504 ns slow, 0.176 ns fast; SRAM branch 0.348 and 0.236 ns ahead |
| static IR drop | 3% per rail | 0.11% (1.27 mV) on `VDD`, 0.08% on `VSS` | 0.085% on `VDD`, 0.082% on `VSS` |
| power | | 57.4 mW at the workload's activity | 55.5 mW |
| outline | 1.3:1, long edge north, 53%, at most 2,681,199 um2 | die 1,866.95 x 1,436.12 um, 2,681,164 um2 (goal met); 53.2% at floorplan, 65.2% routed | the same die; 64.9% routed |
| cells | planned 33,000 (limit file: 66,000) | 89,109 synthesized with ABC's buffers (43,584 logic cells without them, 4,310 flops, 100 clock gates); 921,051 um2 of cells routed | 913,240 um2 of cells (sign-off) |
| units in their bands (`scripts/check_floorplan.tcl`) | 95% of each unit's registers | 33 units at 100%, `u_part0` 97.0%, `u_bist` 95.3% | pass; `u_bist` 63 of 64, `u_result` 173 of 177, the rest whole |
| hand-off views read back (`make check-views`) | all | 39 passed, 0 failed | not run |
| scan shift, final netlist | every chain | 16 passed, 0 failed | not run |
| no unknown control output after reset | none | 3 passed, 0 failed | not run |

### Run r12, the north band placed again

r11's worst path, the comparison into `u_cmd.check_expired`, lay in the
middle of the north band at 79 to 91% of the area while the band's ends were
empty. The cause is global placement's single target density (0.75, set by
the central band), which let the north band's cells (0.38 of their band)
gather where their nets pull. Commit 2ab52b3 places the north band's cells a
second time on their own, every other cell held, at a density of 0.55: on the
same placed database they spread over x = 400 to 1,500 um at about 0.45 of
the area, for 0.8% more wire length. r12 is `make signoff` on a clean clone of
that commit (empty build folder). Mode `func`, slow corner, the flow's own
timing ([runs/r12_north_band.rst](runs/r12_north_band.rst)):

| stage | r12 setup WNS / TNS | r11 |
|---|---|---|
| after the clock tree's repair | +0.034 / 0 ns, hold +0.081 ns, 416 hold cells | +0.078 / 0 ns, 453 hold cells |
| first global route | -0.173 / -0.280 ns | -0.733 / -1.892 ns |
| after three repair rounds and the antenna diodes | -1.897 / -10.756 ns, hold +0.073 ns | -1.793 / -9.493 ns |

`u_cmd.check_expired` no longer misses at global route. The 21 endpoints
that do are `u_aligner`'s `used` flags (worst -1.90 ns), two BIST fail flags
(-0.94 ns) and one despreader sum. On the worst, the shift register's fanout
runs through nine `sg13g2_buf_2`, an `sg13g2_nor2_1` drives 70 fF at 0.93 ns
of slew, seven wire buffers carry the result about a millimetre to the flag,
and the launch clock arrives 0.5 ns after the capture clock. The repair rounds
at global route remain the unstable part: each round's own report ends near
or above zero, and its new route loses 0.8 to 1.5 ns again. Six trials of
the rounds (incremental routes, critical-net priority in the global router,
no setup repair, shared clock gates, larger layer adjustments, antenna
diodes without jumpers) are recorded; none was steadier.

The detailed route reached 0 violations at its 22nd pass (1 hour 50 minutes on
twelve threads), and one antenna round with 29 nets brought it to 0 nets over
the ratio. Routed and extracted, the database read -3.075 / -44.198 ns at the
slow corner, 1.2 ns worse than the global route's last estimate, with fanout
buffers up to 1.72 ns of slew. The ECO stage repaired to -1.946 ns by its own
estimate (186 buffers, 128 and 79 cells resized, the wires of 2,766 nets
destroyed) and then sat in its incremental global route, taking the
non-default rules off clock nets for congestion, from 07:09 until the run was
stopped at 07:56, as r10's had.
The sign-off run above is therefore on the routed database without the ECO.

### Run r11, estimate fitted to the extraction

r10 showed that the global route's estimate was 1.45 ns too kind on the
routed paths. A least-squares fit of each routed net's capacitance and
resistance in the flow's own extraction against its length per layer and its
vias (`make rc-fit`) gave Metal5 0.191 fF/um where the platform's `setRC.tcl`
has 0.086, and 20 ohm per via where it has 2; the flow's estimates now use the
fitted values (commit 6eca9fe). On r10's global-route database the fitted
estimate reads -1.211 ns against the extraction's -1.753 (the platform's
values: -0.354), and each range of net capacitance from 10 fF up extracts 1.02
to 1.06 times its estimate in total. r11 then ran the flow on that estimate.
Mode `func`, slow corner, the flow's own timing
([runs/r11_fitted_estimate.rst](runs/r11_fitted_estimate.rst)):

| stage | setup WNS / TNS | hold, worse corner |
|---|---|---|
| after placement's repair | -0.005 / -0.005 ns | |
| after the clock tree's repair | +0.078 / 0 ns | +0.081 ns |
| first global route | -0.733 / -1.892 ns | -0.135 ns |
| after three rounds of repair at global route and the antenna diodes | -1.793 / -9.493 ns | +0.014 ns |

Zero overflow. The worst endpoints at global route are `u_cmd.check_expired`
(-1.88 ns), `u_bist.bist_fail[2]` (-1.23) and `u_aligner.used[218]` (-0.79);
18 endpoints miss. The comparison into `check_expired` runs through 27 gates
that zigzag over 600 um of the north band: the band is 36.4 um high (nine
rows), its cells gather in the middle 800 um at 79 to 91% of the area while
its ends stay nearly empty, and repair's buffers find no room beside the
path (on the first trial a gate of it was legalized across a macro row, 200 um
from its nets). A trial with a 70 um north band (branch `north70`) took the
height from the lanes and central bands and its global route did not
converge; padding the north band's cells, tried in global placement, changed
nothing, and a partial blockage over it made placement diverge. Two findings
for the next run: the tree builder pads every branch to the depth of
`u_aligner`'s window gate (352 registers, 162 delay buffers in all), and
sharing the big gates' registers among clones by place (branch `gatesplit`)
cut register insertion from 3.52 to 3.06 ns and hold cells from 453 to 298;
and the repair rounds at global route are unstable, since a round that leaves
about -1 ns came back from its full new route at -1.9 to -3.4 ns, in r11 and
in the trial alike.
The detailed route took 19 minutes for its first pass on twelve threads (r10:
21 on eight), reached 4 violations (two shorts, two spacing, Metal2) at its
18th pass and was still at 4 in its 46th, at 01:45, when the session had to
end; the pass limit is 64, with three antenna rounds after it.

### Run r10, stopped in the ECO

r10 is the first run whose flow times the slow and fast corners on the
capacitance that the sign-off extraction uses (the rules' figure times 1.12 and
0.88): r09's flow had timed both on the nominal figure, which is why its own
extraction read -1.225 ns where sign-off read -1.853 ns. Timed so, r09's
database reads exactly the sign-off figures (-1.853, -1.605, -1.164 ns on the
three worst endpoints). r10's figures, mode `func`, slow corner, the flow's own
timing on the scaled capacitance ([runs/r10_corner_capacitance.rst](runs/r10_corner_capacitance.rst)):

| stage | setup WNS / TNS | hold, worse corner |
|---|---|---|
| after the clock tree's repair (placement parasitics) | +0.388 / 0 ns | +0.080 ns |
| after repair at global route and the antenna repair | -0.298 / -0.596 ns | +0.061 ns |
| routed and extracted, before the ECO | -1.753 / -22.236 ns | -0.085 ns |

The outline is capped at the goal: 1,866.95 x 1,436.12 um (2,681,164 um2) in
r10's floorplan. The routed database reads 1.45 ns worse than the global
route predicted, worst on `u_aligner`'s shift fanout trees (ten levels of
`sg13g2_buf_2`), then `u_cmd.check_expired` (-1.591 ns) and the BIST compare
(-0.904 ns). The ECO changed 979 cells and destroyed the wires of 3,333 nets,
and its incremental global route was still running, taking the non-default
rules off clock nets for congestion, when the session ended.

Earlier runs are in [runs/runs.rst](runs/runs.rst); the placement work that led
to r09 is in [runs/r06_band_fences.rst](runs/r06_band_fences.rst) and r09's
record in [runs/r09_closure_run.rst](runs/r09_closure_run.rst).

## Status

The first column of figures at the top comes from run r14, release 1.0, and
the second from r16's trial of the head's floorplan change, which is not a
clean run. r14 is the flow of commit
b941349 (RTL of 623cdf5), routed by a clean `make signoff` and finished and
signed off without the ECO stage (see *Release 1.0*). Since r09 the flow has changed:
the corners are timed on the sign-off extraction's capacitance, the floorplan
caps the die at the goal, the BIST's compare registers sit in the central
channel, a clock net over the fanout limit is split after the tree, repair
keeps fanout to 6 and signal slew to 0.75 ns, chains of single-load buffers
are removed after each setup repair, the hand-off carries a SPEF per corner
(r10), the estimates use layer resistance and capacitance fitted to the
design's own extraction, repair at global route repairs slew and capacitance
in each of up to three rounds, routing runs on twelve threads (r11), and the
north band is placed a second time on its own (r12).

The head's flow goes further than the release's, and no clean run of it has
been routed yet. Mode `func` gives
the paths from `u_aligner`'s `shift` to its `used` flags two cycles, which a
bench check inside the design holds (`make bench-internal`, commit 88bc5ad).
The reset synchronizer's delay cell and a buffer at each port that meets logic
go in at global route, and a buffer ahead of clock pins whose estimated slew
is high after the first global route (commit 7aeff4f). `make signoff` finishes
the routed database without the ECO stage unless `ECO=1`, because the ECO's
detailed route has not finished in any run since r09. On r12's clock-tree
database this flow's global route read -0.333 ns at the slow corner after its
repair rounds and antenna diodes, where r12 read -1.897 ns
([runs/r13_eco_trials.rst](runs/r13_eco_trials.rst)). Run r15, a clean
`make signoff` of that flow (commit 5cb7338), read -0.477 ns after its global
route, and its detailed route stood at five Metal2 spacing violations from its
22nd pass to its 39th, where it was stopped
([runs/r15_head_flow.rst](runs/r15_head_flow.rst)).

The head also gives the central channel more height and places its cells a
second time at their own density (run r16). On r12's databases the channel's
nets came out 1.14 times as long after the detailed route as the global route
had them, where every other band's came out at 0.85 to 1.01 times, because the
channel's tracks are used up: that is where the slow-corner paths lose their
1.2 ns. With the change (commit a9060b6), a trial of the head's flow on three
threads read +0.057 ns at global route after its repair and antenna diodes,
with 15% less estimated wire in the channel. Routed in detail on twelve
threads, it reached zero violations in eight passes and zero antenna nets, and
on the flow's own extraction it reads -0.081 ns at the slow corner (two
endpoints, `u_control.slot_overrun`), hold +0.048 ns at the fast corner, and
register skew 0.504 ns slow and 0.176 ns fast
([runs/r16_central_channel.rst](runs/r16_central_channel.rst)). The trial is
not a clean run: its stages up to the global route ran on three threads.
The sign-off command on its final database gave SIGNOFF OPEN (not signed off):
26 checks passed, DRC and LVS among them, and only slack (the -0.081 ns above)
and electrical (SRAM BIST pins over slew, one `A_DOUT` 1.7 fF over) failed,
both on the pending list. Clock-pin slew (108.1 ps at the typical corner),
removal in mode `scan` (+0.008 ns) and the port buffers passed. A clean
`make signoff` of the head comes next.

Closed:

- Specification, interface, the model and vectors, the RTL at eight lanes
  (frozen at 623cdf5), the bench with both figures, coverage and mutants in CI.
- Every unit held to its band: the floorplan sizes the bands from their cells'
  area, and global placement fences them (design review C1). On r14's final
  layout 33 of 35 units have all their registers and gates in their band,
  `u_part0` 97.0% and `u_bist` 95.3%.
- The reset as a planned tree per reset net, kept from later repair (C2):
  recovery met in both modes at every stage, and removal in mode `func`.
  Removal in mode `scan` misses on the routed database without the ECO (r14:
  -0.071 ns at the fast corner on the synchronizer's two clears). The delay
  cell that mended it in r09 (+0.238 ns) now goes in at global route, and
  removal in mode `scan` passed at sign-off in r16's trial of the head's flow
  (not a clean run).
- An antenna round after every detailed route (C3): 0 nets over the ratio.
- The outline: the die is capped at the goal, 2,681,164 um2 against 2,681,199
  (r12's and r14's sign-off; the pending row is gone).
- Hold in both modes at both corners, routing, DRC, LVS, gate simulation,
  equivalence, power and IR (r14).
- The four surviving mutants and the holding register (C4, C5, see
  doc/verification.rst).
- Hand-off views (GDS, abstract LEF, netlist and power-aware netlist, SPEF,
  Liberty at the slow and fast corners, SDC of both modes) built by
  `make handoff` and read back by `make check-views` (39 of 39 on r14's final
  database); the integration notes give the port budgets from both sides and
  r14's clock, IR and view figures (doc/integration.rst).

Open (setup and electrical with their figures in `signoff/pending`):

- Setup at the slow corner in mode `func`. The last clean run, r14, read
  -3.075 ns at sign-off (78 endpoints, TNS -44.2 ns, `u_aligner.used[122]`),
  because the central channel's routed wires came out 1.14 times as long as
  the global route had them. r16's trial of the head's flow, with the taller
  channel, read -0.081 ns at sign-off (two endpoints, TNS -0.127 ns): the
  window sequencer's `row` register in the channel to `u_control.slot_overrun`
  in the lanes band, across window row A, with the capture clock 0.34 ns
  earlier than the launch. A clean run of the head has not been made.
- Slew and capacitance. r16's trial: SRAM BIST pins over their slew limit at
  every corner (worst `u_grid` `A_BIST_WEN` 0.669 ns against 0.595 at the slow
  corner; `u_win2` `A_BIST_DIN[51]`; `u_grid` `A_BIST_ADDR[0]` at the typical
  and fast corners), and `u_win1` `A_DOUT[44]` at 65.7 fF against 64; port
  buffers and fanout pass. r14: two BIST pins over slew, three `A_DOUT` over
  capacitance (worst 69.2 fF), and 67 ports with no buffer.
- Clock-pin slew at the typical corner and removal in mode `scan` failed in
  r14 (190.7 ps on three registers; -0.071 ns). Both passed in r16's trial
  (the clock-pin and reset-delay buffers at global route), which is not a
  clean run.
- The ECO stage: in r10 and r12 its incremental global route did not end. With
  no layer adjustment in its session the route ends, but in r13's trials on
  r12's routed database the detailed route stalled at about 2,200 violations,
  most of them Metal4 shorts. The stage now runs only with `ECO=1`.
- The GDS holds filler cells but no metal fill; the top's fill run must cover
  the block.
- The specification's limits file plans 66,000 cells where the requirements
  estimate about 33,000; the measured size is between the two.

## RTL freeze

The RTL is frozen at commit 623cdf5. It differs from the first frozen RTL
(5a03017) in one change after freeze: `cfe_result`'s estimate holding register
is gone, because a formal proof showed that it could never load (design review,
C5). The floorplan derives the outline from the synthesized area at 53%
utilization and 1.3:1; the sign-off limits hold the first frozen RTL's outline,
2,681,199 um2, as the goal `die_area_um2`. The RTL without the register
synthesized 0.5% larger, and its derived outline is 0.2% over the goal (open,
below).

## Running

The test command, which CI runs (about 15 minutes on 15 cores):

    make test

It checks the model and regenerates the bench vectors (`make model`), runs the
bench, coverage and mutants under the sign-off command (`make bench`), runs the
bench again with its checks inside the design (`make bench-internal`), runs the
four-state reset check in Icarus (`make xcheck`), takes the design through
global placement with early sign-off and the floorplan check (`make flow-ci`),
and shifts a pattern through every scan chain of the placed netlist
(`make scan-shift`).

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

The whole sign-off runs outside CI from a clean checkout. On 15 cores r12 took
4 hours to the routed database; the final stage and the sign-off command (about
an hour in r12 and r14, its DRC check 56 and 62 minutes) come on top, so the whole run
takes about five hours:

    make signoff

It rebuilds every stage (synthesis, floorplan, scan, power grid, placement with
the band fences and the reset trees, clock tree, global and detailed routing,
fill cells and a GDS by KLayout; the ECO stage only with `ECO=1`), writes the hand-off views and
reads them back (`make handoff check-views`), measures the clock
(`make clock-report`) and recovery and removal in both modes at every stage
(`make reset-report`), draws the layout, and runs our own checks on the routed
design, while `signoff run signoff/cfe.toml --record` runs beside them (its DRC
took 54 minutes in r09). The own checks are the floorplan, band-share and scan check, the scan shift through all
eight chains of the final netlist and the four-state check. Each stage reruns
only when the content of its inputs changes.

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
| `flow/` | ORFS synthesis settings and our own OpenROAD stages: bands, reset trees, the ECO stage, the views |
| `scripts/` | our own checks (floorplan and bands, scan shift, four-state, clock, reset, views) and routing analyses |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | run table, run records, the layout pictures and `signoff.csv` |

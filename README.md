# Mulhouse-CFE

Mulhouse-CFE is the fine code-phase and frequency estimator of a satellite IoT
gateway demodulator. For each preamble that the detector reports, it despreads
2,048 chips out of a sliding window of samples at eight half-chip delays, builds
a 32-bin zoomed spectrum for each delay in eight frequency lanes, and returns
the interpolated peak as fine delay, fine frequency and amplitude. It is one flat
block on IHP SG13G2 with seven SRAM macros, clocked at 122.88 MHz.

![Routed layout](runs/cfe_route.png)

The routed layout of run r05: the small SRAM row (two partial buffers and the
power grid) at the top, the two rows of window SRAMs below, the lanes between
the first two rows, and the despreaders and the aligner in the central channel.

## RTL freeze

The RTL is frozen at commit 5a03017. The outline that the specification derives
from its synthesized area, at 53% utilization and 1.3:1, is 1,867.0 x 1,436.1 um,
a die area of 2,681,199 um2; `signoff/cfe.toml` holds it as the goal
`die_area_um2`, which run r05 meets (2,681,146 um2 as drawn).

## Targets and results

Nothing is signed off. The figures below come from run r05: the whole sign-off
run `make signoff` on the flow of commit 5f5349d (RTL of 5a03017), through the
ECO stage, and a second whole run of the same routed database finished without
the ECO (`make ECO=0 finish` at commit bdbf909, whose stages up to detailed
routing equal 5f5349d's, with the die-area goal of 5f5349d). Bench figures come from the same runs. Slack is from the sign-off
command, on its own extraction.

| target | limit | r05, with the ECO | r05, without the ECO |
|---|---|---|---|
| setup, mode `func`, slow corner | 0 | -1.335 ns, 96 endpoints, TNS -49.7 ns | -3.302 ns, 120 endpoints, TNS -160.9 ns |
| hold, both modes and corners | 0 | met | -0.023 ns, 1 endpoint (scan_in_0, fast) |
| recovery and removal | 0 | recovery -0.703 ns, 24 endpoints (reset tree to u_part0) | removal -0.224 ns in mode `scan` (reset synchronizer) |
| cycles per estimate | at most 1,088 | 1,026 | 1,026 |
| descriptor to result | at most 1,400 cycles | 1,333 | 1,333 |
| results bit-exact under back-pressure and write steals | all runs | 12 of 12 runs | 12 of 12 runs |
| coverage | 90% lines and branches | 99.6% lines, 98.9% branches | same |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 16 of 20 control; 4 survivors (below) | same |
| gate simulation, synthesized and routed netlists | all runs | 24 of 24 | 24 of 24 |
| equivalence, RTL against the routed netlist | proved | pass (564 of 15,070 compare points by 20,000 random cycles) | pass (563 of 15,070 by random cycles) |
| routing, LVS | clean | 0 router violations, LVS pass | same |
| DRC, the kit's deck with the extra rules | no marker | 0 markers | 0 markers |
| antennas | none | 37 nets (worst ratio 436) | 20 nets (worst 371) |
| slew, capacitance | Liberty limits | 68 slew, 21 capacitance pins over at the slow corner; u_win0 A_ADDR 2.51 ns against 0.60 | 64 slew, 23 capacitance |
| clock-pin slew, typical corner | 150 ps | 184 ps, 1 pin over | 165 ps, 8 pins over |
| register clock skew (sign-off figure) | | 0.674 ns | 0.681 ns |
| static IR drop | 3% per rail | 0.12% (1.46 mV), fed at the TopMetal2 stripes | 0.12% (1.46 mV), fed at the TopMetal2 stripes |
| power | | 50.6 mW at the workload's activity | 50.5 mW at the workload's activity |
| outline | 1.3:1, long edge north, 53% | die 1,866.95 x 1,436.11 um, 2,681,146 um2 (goal 2,681,199); 53.1% at floorplan, 60.4% routed | same |
| cells | planned 33,000 (limit file: 66,000) | 43,436 logic cells after 45,395 ABC buffers are removed; 611,513 um2 at floorplan | same |
| scan shift, final netlist | every chain | 8 chains of the final netlist: 16 passed, 0 failed (`make signoff`) | not run |
| no unknown control output after reset | none | 3 passed, 0 failed (`make xcheck`) | same |

Earlier runs are in [runs/runs.rst](runs/runs.rst); r05's record is
[runs/r05_bands_and_clock.rst](runs/r05_bands_and_clock.rst).

## Running

The test command, which CI runs (about 15 minutes on 15 cores):

    make test

It checks the model and regenerates the bench vectors (`make model`), runs the
bench, coverage and mutants under the sign-off command (`make bench`), runs the
four-state reset check in Icarus (`make xcheck`), takes the design through
global placement with early sign-off and the floorplan check (`make flow-ci`),
and shifts a pattern through every scan chain of the placed netlist
(`make scan-shift`).

The formal proofs run outside CI, in about fifteen minutes with six jobs
(`FORMAL_JOBS`), and end with `formal: N passed, M failed`:

    make formal

They prove with SymbiYosys that `cfe_result`'s holding register never loads
(C5) and that the three surviving mutants change no output of their units, and
see each check fail once on a bad input (doc/verification.rst, *Formal
proofs*).

The whole sign-off runs outside CI, in about three hours on 15 cores
from a clean checkout:

    make signoff

It rebuilds every stage (synthesis, floorplan, scan, power grid, placement,
clock tree, global and detailed routing, the ECO stage, fill and a GDS by
KLayout), writes the hand-off views (LEF, netlist, SPEF, Liberty per corner in
a session each, SDC), measures the clock and utilization
(`scripts/clock_report.tcl`), draws the routed layout, runs
`signoff run signoff/cfe.toml`, and then our own checks on the routed design:
the floorplan and scan check, the scan shift through all eight chains of the
final netlist and the four-state check. It prints where each result is.
`make ECO=0 finish` streams the routed database without the ECO stage. Each
stage reruns only when the content of its inputs changes.

The project needs these installed tools: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and
is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, verification and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and its run list |
| `model/` | the bit-exact Python model, its checks, and the generator of `tests/cases/` |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `formal/` | SymbiYosys proofs of C5 and of the equivalent mutants (`make formal`) |
| `constraints/` | SDC for modes `func` and `scan`, and the scan ports |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages, the ECO stage included |
| `scripts/` | our own checks (floorplan and scan, scan shift, four-state, clock report) |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `runs/` | run table, run records and the layout picture |

## Status

Closed: specification and interface, the model and vectors, the complete RTL at
eight lanes (frozen), the bench with both figures, coverage and mutants in CI,
constraints by mode, scan in eight chains, the clock tree with the SRAM branch,
routing, the ECO stage, the GDS, the hand-off views, `make signoff`, and our own
scan-shift, four-state and floorplan checks, which also run on the routed
design. LVS, routing, gate simulation, equivalence, power and IR pass; the DRC
deck finds no marker.

Open (each with its figure in `signoff/pending`):

- Setup at the slow corner, -1.335 ns in lanes 4 and 5. The placer spreads
  those two lanes over both sides of window row A, and their nets detour through
  the row's middle gap (a smallest buffer into 190 to 250 fF of routed wire).
  The next step is placement regions that hold each unit to its band; the
  central channel was widened for the aligner, which let lanes into it.
- The window address into `u_win0` is driven from north of row A to the
  macro's pins on its south edge, and the ECO's long-wire buffer made its slew
  2.5 ns against 0.6. The same placement regions, with the window sequencer in
  the central channel, are the remedy.
- Recovery of -0.703 ns on 24 of `u_part0`'s capture clears after the ECO's
  fanout buffers on the reset tree (+0.80 ns before the ECO), 37 antenna nets
  after the ECO's route (its diodes went in before the route, with no round
  after), 21 capacitance pins, one clock pin at 184 ps.
- `runs/signoff.csv` holds r05's main figures, written by
  `signoff run signoff/cfe.toml --record --only placement,slack,power,ir,clocks,size,bench,routing,electrical`
  on the same final database after the whole run, whose `record` check had
  found no row; the recorded figures equal the whole run's.
- With the present bench, `make bench` catches 30 of 30 mutants and 17 of 20
  in control logic (r05's bench: 16 of 20). Three survive the sign-off
  command's mutant check, whose own proof does not finish within its time;
  `make formal` proves each equivalent at its unit's outputs
  (doc/verification.rst, *Mutants* and *Formal proofs*):
  - 105, `cfe_result` ignoring the order queue's count when it checks that the
    head is an estimate: an estimate only arrives with its own entry at the
    head (`formal/result_held.sby`, tasks `held` and `m105`).
  - 108, `cfe_partial_store`'s `lane_valid` stuck high: the extra valid cycles
    carry no last flag and fall between passes, whose first partial restarts
    each lane (`formal/lane_m108.sby`, one task per lane).
  - 110, `cfe_aligner`'s `row_valid` stuck high: the extra loads of the
    previous rows fall outside a descriptor's reads, which refill them before
    the first group (`formal/aligner_m110.sby`).

  The fourth, 92 (`cfe_partial_store` writing partials in a stalled cycle), is
  caught in run `latency` by the bench's stall-exact latency: a stalled cycle
  delays an estimate by exactly one cycle (specification, *Global stall*), and
  the mutant's estimates finish early.
- `cfe_result`'s holding register for an estimate that finishes behind an error
  result can never load: `formal/result_held.sby` (task `held`) proves it by
  k-induction for `cfe_result` with the peak unit in front of it, and no run
  or 122 directed back-pressure variants reached it. The register and its
  part of the stall source are dead logic; removing them would change the
  frozen RTL, which is not done here.
- The specification's limits file plans 66,000 cells where the requirements
  estimate about 33,000; the measured size is between the two.
- `flow/settings.tcl` still defines `setup_margin`, which no stage reads since
  the tree's repair took a margin of its own.

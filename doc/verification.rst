Verification
============

The reference model in ``model/cfe_model.py`` implements every numeric rule of
the specification. ``model/gen_cases.py`` uses it to write one folder of vectors
for each bench run into ``tests/cases/``: the sample words, a command script,
and the expected result beats. The generator is deterministic, so CI runs it
again and fails if the committed vectors differ. ``model/test_model.py`` checks
the model itself against plain integer arithmetic and known values.

The self-checking testbench ``tb/cfe_tb.sv`` was written from the specification
and the interface document alone. It drives the three streams from the vectors,
compares every result beat bit for bit and in order, and checks the port rules
that are visible at the pins: readies and ``res_valid`` low in reset, the first
transfer after each reset, the command port's pauses, a result never presented
twice, and the SRAM test sequence. A watchdog ends a run that stops making
progress.

It also holds results to the cycle where the specification fixes their
timing (*Global stall*): for every descriptor accepted with no result
outstanding and with ``res_ready`` high from the cycle before its acceptance to
its result, the latency less the row writes whose stall falls in its span (the
row-completing sample words taken from the acceptance cycle to three cycles
before the result), and less one cycle for a span of 258 rows, must be the same
number throughout the run. The bench counts the row writes at the sample port,
numbering the words from 0 after each reset and from a ``SAMPLE_INDEX`` write's
value after it, and prints how many estimates it checked and the number they
gave (1,326 at eight lanes). Twenty-six estimates are checked in nine of the
twelve runs, eight of them in the latency run, seven with bursts of row
writes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does
     - review findings
   * - ``smoke``
     - window filled, three strong preambles
     -
   * - ``random1``
     - random descriptors, ``BIN_STEP`` writes, bad packets, ``EARLY`` and
       ``EXPIRED`` spans, random sample pacing and random ``res_ready``
     - R1, R12
   * - ``random2``
     - as ``random1`` with another mix, samples at one word per cycle (a write
       steal every four cycles) and ``res_ready`` toggling every cycle
     - R1, R12
   * - ``errors``
     - every status with the samples stopped, so the outcome is exact: 512
       samples ahead waits, 513 is ``EARLY``, the oldest row is ``EXPIRED``,
       six kinds of bad packet, ``OVERRUN`` by an index load during the reads
       and by back-pressure with the reads stalled
     - R2, R15, S2, S3
   * - ``window``
     - a span ending at the newest sample, spans at every alignment class
       (257 and 258 rows), the 24-bit counter's wrap, an index load in the
       middle of a row
     - R2, R11, S3
   * - ``config``
     - ``BIN_STEP`` changes between descriptors, an index load followed by
       descriptors in the new numbering, a span across the load
     - R5, R13, S2, S3
   * - ``reset``
     - reset in mid-traffic, a descriptor cut by a reset, spans into samples
       from before the reset, and a transfer in the first ready cycle after
       every reset
     - R5, R16
   * - ``bist``
     - SRAM test entered in mid-traffic, a march over 512 addresses with
       ``bist_sel`` at 7, reads against wrong patterns, ``bist_fail`` timing,
       exit and a descriptor afterwards
     - R6, R17
   * - ``latency``
     - six descriptors back to back with no back-pressure and no steals;
       prints ``FIGURE latency_cycles``; then seven descriptors one at a time,
       each followed by 24 sample words at one word per cycle (a row write
       every fourth cycle), 120, 248, 256, 262, 268, 700 and 1,300 cycles
       after its last word, so that the stalls fall in its reads, on its last
       partial writes, in its lane phase and in the peak unit, each checked
       by the stall-exact latency
     - R3, S1, C4
   * - ``workload``
     - fourteen descriptors back to back with samples at the nominal rate (one
       word every 128 cycles) after the window is filled; prints
       ``FIGURE cycles_per_estimate`` and gives the activity for power
     - R1, S1
   * - ``backpressure``
     - ``res_ready`` toggling every cycle for half the results and held high
       for the rest
     - R4
   * - ``flat``
     - all-zero samples (every power 0), a constant signal, an exact tie
       between two bins
     - R14

Assertions in the RTL cover the rules that cannot be seen at the pins: no SRAM
request in a stalled cycle, the power grid never written and read in one cycle,
the macros' ``A_BIST_EN`` switched only after a quiet cycle, the divider never
given a zero denominator, the partial rounding never leaving 10 bits, and an
estimate handed to the result queue only with its own entry at the head of the
order queue (``estimate_at_head``).
The sign-off command's mutant runs leave RTL assertions out and the bench may
not reach inside the design, so only what the pins show can catch a mutant
there.

One rule that holds a timing exception cannot be seen at the pins either: the
aligner's ``used`` flags never load in the cycle after a ``start``
(specification, *Clocking*). The bench checks it in a block that reaches into
``u_aligner`` and is built only with ``CFE_INTERNAL_CHECKS``, which the sign-off
command never defines, and ``make bench-internal`` (``scripts/bench_internal.sh``,
part of ``make test``) builds the bench on the RTL with it and runs all twelve
runs. Each run prints the starts it checked and the fewest clock edges from a
``shift`` load to the next ``used`` load. On the frozen RTL the twelve runs
checked 88 starts, and the fewest edges were 4 in every run, the new span's own
first group.

The whole bench runs under ``signoff run signoff/cfe.toml --only
lock,design,bench``, which also runs coverage and mutants when they are named.

Results on the frozen RTL
-------------------------

The frozen RTL is that of commit 623cdf5, which removed the estimate holding
register of ``cfe_result`` (design review, C5). Its bench, coverage and mutant
figures come from::

   signoff run signoff/cfe.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

which was then ``make bench`` with six jobs in place of eight, when
``signoff/cfe.toml`` read ``design.json`` (the checkout's own sources), and the
formal figures from ``scripts/formal.sh`` on ``rtl/``. The last column gives the figures of the RTL before the
removal (commit 52345c4, whose RTL is that of commit 5a03017).

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - check
     - commit 623cdf5
     - commit 52345c4
   * - bench runs
     - 12 of 12 pass, bit-exact
     - 12 of 12
   * - descriptor to result (``latency``)
     - 1,333 cycles
     - 1,333 cycles
   * - cycles per estimate (``workload``)
     - 1,026
     - 1,026
   * - stall-exact latency
     - 26 estimates in nine runs, each 1,326 cycles less its row writes
     - the same
   * - lines
     - 100% (795 of 795)
     - 99.6% (801 of 804, the holding register's three missed)
   * - branches
     - 99.4% (361 of 363, the reset synchronizer's two missed)
     - 98.9% (363 of 367)
   * - mutants, whole draw
     - 30 of 30 caught, 2 more proved equivalent by the command
     - the same
   * - mutants, control draw
     - 16 of 20 caught (the bar is 14), 1 more proved equivalent, survivors
       104, 105, 108 and 110
     - 17 of 20, 1 proved equivalent, 104 and 111 set aside, survivors 105,
       108 and 110
   * - formal proofs (``scripts/formal.sh`` on ``rtl/``)
     - 20 of 20 tasks with their expected verdict
     - 15 of 15

The bench runs check the RTL's assertions too, ``estimate_at_head`` among them,
and none failed. ``make model`` passes (23 model checks, vectors unchanged),
and so does ``make xcheck`` (3 passed, 0 failed). Run r09 took this RTL through
layout and the whole sign-off command: gate simulation of the synthesized and
routed netlists passed 24 of 24 runs, equivalence of the RTL and the routed
netlist passed, and our scan-shift (16 passed, 0 failed) and four-state (3
passed, 0 failed) checks passed on its final netlist. Run r10 (commit 42f14d2)
was stopped in the ECO stage, so none of these ran on its layout; CI's
``make flow-ci`` and ``make scan-shift`` passed on a clean clone of that commit
(12 minutes). Run r11 (commit d3dbba5) did not finish its detailed route, so no layout
check ran on it. Run r12 (commit 2ab52b3) routed from a clean clone, and its
routed database was finished and signed off without the ECO stage, whose
incremental global route had not converged: on that final database the
sign-off command's gate simulation (24 of 24), equivalence, LVS, DRC, bench,
coverage and mutant checks passed, as did our scan-shift (16 passed, 0
failed), four-state (3 passed, 0 failed), floorplan and band-share checks and
the views' read-back check (39 passed, 0 failed). The clock report stopped on
that run with STA-0107 (a bug of the flow's parasitics setting in a session of
one corner, mended in commit 555a2ed) and was run again by hand with 555a2ed's
flow files. CI's ``make test`` passed on clean clones of commits f9c7775 (flow of
2ab52b3) and 555a2ed with an empty home folder (20 and 15 minutes, beside
r12's route). Run r14, release 1.0 (commit b941349), is ``make signoff`` from a clean clone,
stopped as its ECO stage began and finished with ``make signoff ECO=0`` in the
same build folder. Its routed and final databases are byte for byte r12's,
and on them the sign-off command's checks, our scan-shift (16 passed, 0
failed), four-state (3 passed, 0 failed), floorplan and band-share checks,
the views' read-back check (39 passed, 0 failed), the clock report and the
reset report all ran (README, *Release 1.0*). The ECO's trials of run r13
were stopped in their detailed routes. ``make bench-internal`` checks the
rule of commit 88bc5ad's two-cycle exception on the RTL. CI passed on 7aeff4f
(1,059 s).

Run r17 (commit eb03059) is ``make signoff`` from a clean clone with an empty
build folder, without the ECO; the sign-off command gave SIGNOFF OPEN (slack
and electrical), and our scan-shift (16 passed), four-state (3 passed),
floorplan and views (39 passed) checks passed on its final database. Run r20
(commit e6e3bca) ran the trim ECO, the final stage, the views, our checks and
the sign-off command on a copy of r17's build folder up to the routed
database, whose stages read "inputs unchanged". On its final database our
scan-shift (16 passed, 0 failed), four-state (3 passed, 0 failed), floorplan
and band-share checks and the views' read-back (39 passed, 0 failed) passed,
the clock and reset reports ran, and the sign-off command gave SIGNOFF PASS
with commit 8be66fb (28 checks; gate simulation 24 of 24, equivalence, LVS,
DRC, bench, coverage and mutants among them). Run r21, the clean run of the
same flow, was stopped at the ECO's detailed route, so no check ran on its
final database; its routed database is byte for byte r17's. Run r22 is
``make signoff`` of commit 76aadce (the flow stages of e6e3bca) from an empty
build folder in a clean clone: its routed database is r17's and its ECO and
final databases are r20's, byte for byte, and on its final database our
scan-shift (16 passed, 0 failed), four-state (3 passed, 0 failed), floorplan
and band-share checks and the views' read-back (39 passed, 0 failed) passed,
and the sign-off command gave SIGNOFF PASS (28 checks). CI's ``make test``
passed on clean clones of commits 56b4d98, 53b9084 and 76aadce with an empty
home folder.

Mutants
-------

The mutant draw is the same on the frozen RTL and on that of commit 52345c4:
every mutant has the same number and change, and only the lines of three
``cfe_result`` mutants (4, 95 and 106) moved up with the removed lines. On the
RTL of commit 52345c4 the command set mutant 104 aside and drew replacements
for it (111, also set aside, and 112, caught). On the frozen RTL its analysis
did not settle 104, which stays a survivor.

Release 1.5's RTL (``build/src/rtl``) draws differently. There the control
draw of ``make bench`` gave 17 of 20 caught, and the command proved mutant 100
equivalent. It set 103 and 110 aside by its rule and drew 111 and 112 in their
place, both caught. The survivors are 104, 107 and 109, which are the frozen
RTL's 105, 108 and 110, and 103 is the frozen RTL's 104. Mutant 110
(``cfe_lane.sv:77``, ``in_valid`` stuck at 1 in the ``advance`` of lane 4) is
covered by no proof of ours. The files in ``formal/`` keep the frozen RTL's
numbers. Every survivor on either RTL has a test that catches it or a proof
that it changes no output of its unit.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - mutant, frozen RTL
     - release 1.5
     - answer
   * - 92, ``cfe_partial_store.sv:49``: ``~stall`` stuck at 1 in
       ``write_issue``, a partial written in a stalled cycle
     - 92, caught
     - caught by the stall-exact latency in run ``latency`` on every RTL.
       The mutant writes the last partials of a buffer during the row-write
       stalls that fall on them, so an estimate alone in the pipeline finishes
       one or two cycles early (1,330 or 1,331 cycles with six row writes,
       where the rule asks 1,326 + 6). Rule: *Global stall*, nothing from the
       window sequencer to the peak unit works in a stalled cycle.
   * - 104, ``cfe_lane.sv:146``: ``twiddle_valid`` of lane 1 never reset
     - 103, set aside
     - equivalent: ``formal/lane_m104.sby``, task ``prove``. The mutant's
       flag can differ from the lane's only up to the first unstalled cycle
       after a reset. In that cycle it can only let the accumulator load the
       sum of the cleared twiddle stage, which is zero, the value that the
       accumulator holds, and the last flag is cleared, so no bin is presented.
   * - 105, ``cfe_result.sv:73``: ``order_count != '0`` stuck at 1 in
       ``head_estimate``
     - 104, survivor
     - equivalent: ``formal/result_held.sby``, task ``m105``. The mutant
       differs only when an estimate arrives with the order queue empty,
       which task ``at_head`` proves never happens.
   * - 108, ``cfe_partial_store.sv:120``: ``lane_valid`` stuck at 1
     - 107, survivor
     - equivalent: ``formal/lane_m108.sby``, tasks ``lane0`` to ``lane7``.
       The extra valid cycles carry no last flag and come only between
       passes, whose first partial restarts the phase, the increment and the
       accumulator.
   * - 110, ``cfe_aligner.sv:62``: ``row_valid`` stuck at 1
     - 109, survivor
     - equivalent: ``formal/aligner_m110.sby``, task ``prove``. The extra
       loads of the previous rows fall outside a descriptor's reads, and the
       reads refill them before the first group is emitted.

Each check was seen to fail once on a bad input:

- the stall-exact latency, on mutant 92 applied to a copy of the RTL outside
  the repository with RTL assertions compiled out:
  ``scripts/bench_mutated.sh cfe_partial_store.sv 's/assign write_issue =
  (pending != 4.d0) \& ~stall;/assign write_issue = (pending != 4'"'"'d0);/'
  +test=latency`` fails run ``latency`` three times, on the bursts at 256, 262
  and 268 cycles; the sign-off command's own mutant run catches mutant 92 in
  run ``test=latency``;
- the aligner settings check of ``make bench-internal``, on a copy of the RTL
  outside the repository whose ``row_emit`` also rises in the cycle after a
  ``start``: after ``cp -r rtl /tmp/bad`` and ``sed -i 's/row_emit    <=
  macro_emit;/row_emit    <= macro_emit | start;/' /tmp/bad/cfe_aligner.sv``,
  ``RTL_DIR=/tmp/bad scripts/bench_internal.sh`` fails all twelve runs, each
  first on this check, in run ``smoke`` at cycle 2131 with ``BENCH FAIL:
  test=smoke cycle 2131 (17346.147 ns): u_aligner's used loads one edge after
  shift, with row_emit high and no stall in the cycle after a start``;
- each formal check, by a task that must fail (``make formal`` holds them to
  FAIL on a named assertion): ``at_head_without_e3``, ``m105_without_e3``,
  ``previous_without_e3``, ``bad_last`` of ``lane_m104.sby`` and of
  ``lane_m108.sby``, and ``without_e2`` below;
- the name check of ``scripts/formal.sh``, with ``previous_without_e3`` held
  to ``estimate_at_head``, which it reported as failed without that
  assertion; the script also stops when the RTL no longer holds a line that a
  mutant changes, or when git cannot show commit 52345c4.

Formal proofs
-------------

``make formal`` (``scripts/formal.sh``) reads the RTL from the folder in
``FORMAL_RTL``, which the Makefile sets to release 1.5's ``build/src/rtl``
after ``make source``. Run alone, the script reads ``rtl/``, the frozen RTL.
It writes mutants 104, 105 and 110 of the frozen RTL's draw from that RTL into
``build/formal/mutants`` and ``cfe_result`` of commit 52345c4, read from git,
into ``build/formal/previous``. It then runs every task of the four ``.sby``
files in ``formal/`` with SymbiYosys, six at a time unless ``FORMAL_JOBS``
says otherwise. The ``.sby`` files name the RTL as ``$FORMAL_RTL/FILE``,
which sby expands from the environment. The script ends with ``formal: N
passed, M failed``, counting tasks that gave their expected verdict. A task
that must fail counts only if the assertion that it names is among the failed
ones. A checkout without commit 52345c4 cannot write the earlier copy, and
``make formal`` then fails. The RTL is read by Yosys-slang as it stands; the kit's clock gate has a
formal model after its Verilog model (``formal/sg13g2_slgcp_1.sv``), and the
clock is modelled with both edges (``multiclock on``), so every clock-gated
register keeps its gate. Each unit runs with the rest of the block replaced by
free inputs, limited only by assumptions that are written in the harness with
the RTL they come from.

- ``result_held.sby``: ``cfe_result`` with ``cfe_peak`` in front of it
  (the estimate's fields left free). Assumptions: a push never meets a full
  order queue (the RTL's own rule ``push_not_full``); a peak start belongs to
  an estimate started in an earlier cycle (peak starts never outnumber earlier
  estimate pushes, E3); a peak start finds the peak unit idle (the RTL's own
  rule ``idle_at_start``); the row-write stall, the statuses, the tags and
  ``res_ready`` are free. Task ``at_head`` proves by k-induction (depth 8)
  the RTL's assertions ``estimate_at_head`` and ``estimate_not_stalled``,
  with helper invariants that the same induction proves. Task ``cover``
  reaches an estimate hand over, one with error entries behind it, and an
  error waiting at the head of a full output queue while the peak unit is
  busy. Task ``at_head_without_e3`` must fail, and does: without E3 an
  estimate arrives with no entry of its own, and ``estimate_at_head`` fails.
  The remaining tasks compare a second ``cfe_result`` with the first, on the
  same inputs, and take ``estimate_at_head`` of the first as given (it holds
  in every reachable state of the pair, by task ``at_head``). Each proves by
  k-induction (depth 8), with the helper invariant that both copies hold the
  same state. Task ``m105`` proves that mutant 105 changes no output. Task
  ``previous`` proves that ``cfe_result`` of commit 52345c4 gives the same
  outputs as the RTL under test and never loads or holds its holding
  register, so the removal changed no output. Bits 15:13 of ``res_data`` are
  left out of that comparison, because they carry release 1.4's beat number,
  which commit 52345c4 predates. On the frozen RTL they are 0 in both copies.
  Tasks ``m105_without_e3`` and ``previous_without_e3`` drop E3 and
  ``estimate_at_head`` and must fail, and do: an estimate can then arrive with no entry of its own at the head, and
  mutant 105 presents a beat for it that the RTL under test drops
  (``same_res_valid``), and the earlier copy's holding register loads
  (``held_never_loads``).
- ``lane_m104.sby``: lane 1 and mutant 104 side by side. Assumptions: the
  reset at the start, with the mutant's flag at any value through it, and
  lane inputs that change only at a rising clock edge (each is a register
  output in ``cfe``); the stall and every input are free otherwise. Task
  ``prove`` proves by k-induction (depth 4), with helper invariants that the
  same induction proves, that the outputs are equal. Task ``bad_last`` must
  fail, and does: if the last flag also kept its value through the reset,
  the mutant's lane would present a bin after it.
- ``aligner_m110.sby``: ``cfe_window`` driving an unmutated ``cfe_aligner`` and
  mutant 110 side by side. Assumption: a descriptor starts only while the
  window sequencer is idle and at least four unstalled cycles after its last
  read (the committed-work rule of ``cfe_control`` leaves at least 744). Task
  ``prove`` (abc pdr) proves all aligner outputs equal; task ``without_e2``
  must fail, and does.
- ``lane_m108.sby``: ``cfe_control`` and ``cfe_partial_store`` driving two
  copies of one lane, one fed ``lane_valid`` and one fed 1, with stall,
  starts, partials and buffer data free. Tasks ``lane0`` to ``lane7`` prove by
  k-induction, with helper invariants that the same induction proves, that
  the lane's outputs are equal; task ``bad_last`` must fail, and does: if the
  extra valid cycles carried a last flag, the mutant's lane would present a
  bin.

On release 1.5's RTL, ``make formal FORMAL_JOBS=3`` gave ``formal: 20 passed,
0 failed`` in 13 minutes, with every task that must fail failing on its named
assertion. Before bits 15:13 were left out of task ``previous``, its induction
failed there on ``same_res_data``, with a beat number of 1 in the RTL under
test and 0 in the earlier copy. With the same harness, ``FORMAL_JOBS=3
scripts/formal.sh`` on the frozen RTL also gave ``formal: 20 passed, 0
failed``, in 17 minutes. On a copy of ``build/src/rtl`` with the two terms of
``head_estimate`` swapped, the script stopped before any task, because the
line of mutant 105 was not found.

Own checks on the layout
------------------------

Five scripts of our own check what the sign-off command does not trace. Each
was seen to fail once on a bad input, as the README and the run records say.

- ``scripts/scan_shift.sh DATABASE`` traces the eight chains in a stitched
  database, writes its netlist and shifts a pattern through every chain in
  Verilator with ``scan_mode`` and ``scan_en`` high. CI runs it on the globally
  placed database; ``make signoff`` runs it on the final, routed one.
- ``scripts/check_floorplan.tcl`` holds the floorplan and a placed or routed
  database to the floorplan targets: the settings, utilization and outline,
  the macros (count, orientation, halo, pins facing the logic), the ports'
  edges, order and layers, the supply grid's layers, the gaps' crossings
  against their tracks, the clock gates and their test enables, and the eight
  scan chains (each from its scan-in to its scan-out, balanced, every scan flop
  in one chain, no spare flop in any). CI runs it on the global placement;
  ``make signoff`` runs it with ``CFE_PLACED_DB`` set to the final database.
- ``scripts/check_spares.tcl`` (``make check-spares``) holds the final
  database and both netlist views to the spare modules of the specification
  (section *Floorplan*): the count per location, every module's cells and
  masters, every spare input tied low in its own module, no spare output in
  the design, the cells and tie nets kept from change, and every register and
  gate within 200 um of a module. ``make signoff`` runs it.
  ``make check-spares SPARE_FAULT=module`` (module ``lanes_10`` deleted) and
  ``SPARE_FAULT=untie`` (one spare input disconnected) pass only when the
  check fails on that fault.
- ``scripts/xcheck.sh`` simulates the RTL in Icarus with four-state values and
  checks that no control output is unknown after reset.
- ``scripts/antenna_strict.sh GDS TOP [DEF]`` (``make antenna-strict``) reads
  the final GDS, with the SRAMs' own layouts, through a copy of the kit's
  antenna deck that it makes at run time, in which a diode or a driver
  protects a gate only from the metal layer that joins it. The sign-off
  command's antenna check reads the routed wires and does not see an SRAM's
  own wire and gates, and the kit's deck as it stands counts a diode that
  only a higher metal joins. ``scripts/antenna_report.py`` gives each marked
  gate with its highest cumulative ratio, the layer and the cell that holds it;
  a gate over 220, 1.1 times the limit of 200, fails, one from 200 to 220 is
  listed as standing, and any other marker, an item that it cannot read or a
  deck that does not run to its last rule fails. ``make signoff`` runs it
  beside the sign-off command. ``make antenna-fault``, part of ``make test``,
  passes only when the count fails on a GDS of four gates that
  ``scripts/antenna_fault_gds.py`` draws: two over the ratio (one with a
  diode joined only on Metal3, which the kit's deck as it stands passes), one
  standing and one protected on Metal2. On release 1.5's GDS (run r40) it
  failed with 12 gates over 220 inside ``u_win0`` and ``u_win2``. On the
  trial r43, with the SRAM diodes, it passed with no marker, and on release
  1.6's run r45 it passed with no gate over 220 and two hold delay cells
  standing at 200.0 and 200.7.

Release 1.4
-----------

Release 1.4's RTL, model, vectors and bench are patches in ``eco/beat_number``
(``rtl.patch``, ``model.patch``, ``vectors.patch``, ``bench.patch``).
``eco/beat_number/source.sh`` applies them to copies of
release 1.3's ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` in
``build/eco/src`` by default, runs the patched model's own tests, and fails unless the
patched vectors are exactly what the patched ``gen_cases.py`` writes.
``eco/beat_number/make_patches.py`` writes the patches from an edited copy.
The checkout's ``rtl/``, ``tb/``, ``tests/cases/`` and ``model/`` stay release
1.3's.

The bench patch was written from the changed specification and interface
document alone, apart from the RTL patch. It keeps every check of the
release 1.3 bench and compares every bit of every beat with the vectors,
bits 15:13 included, and the two beats that the ``bist`` run computes itself.
A scoreboard of its own counts the deliveries since the functional logic last
left reset and checks bits 15:13 in every cycle against that count, valid or
not, and 0 during SRAM test. The sign-off command allows twelve runs, so the
four new cases are played after a case of a kindred run, with the reset of a
case start between them (``+then=CASE``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - the new case
   * - ``+test=errors +then=lone_bad_packet``
     - bad packets delivered alone between estimates, with every clock enable of the result unit low, one of them numbered 7
   * - ``+test=reset +then=number_reset``
     - two resets in mid-traffic with the count at 5, and after each a beat taken in the first cycle it is valid, numbered 0
   * - ``+test=bist +then=number_bist``
     - ``bist_en`` raised with beats held and an estimate in flight, the SRAM test, ``rst_n``, and traffic numbered from 0 again (a new script operation, ``BIST``)
   * - ``+test=backpressure +seed=3 +then=number_wrap +then_seed=4``
     - 40 beats under random back-pressure (``res_ready`` low for up to 300 cycles), so the count wraps five times, with beats held for up to 290 cycles

Each new case fails if it does not reach what it is there for (wraps, hold
lengths, lone beats, resets with the count away from 0).
``eco/beat_number/mutants.sh`` (``make mutants-1.4`` at commit ed0f95c) runs the bench against
six mutants of the counter, each in its own copy of the patched RTL with the
assertions compiled out, and passes only if the copy without a mutant passes
every run and each mutant fails one: the count on ``res_valid`` alone, on
``res_ready`` alone, on ``res_valid && !res_ready``, modulo 7, saturating at 7,
and without its reset. All six are killed. The script fails on an
expression that changes nothing and on a mutant that changes no output.

At commit ed0f95c, ``make signoff`` ran the sign-off command on
``signoff/cfe_1_4.toml``, whose
``files.synth`` is the patched RTL synthesized by release 1.3's synthesis, so
equivalence proves the layout's netlist against the changed RTL. Our own
checks run on the ECO's final database: the floorplan check, the scan shift
through the eight chains (the three counter flops are outside them), the
four-state check on the patched RTL, which holds ``res_data[15:13]`` known in
every cycle after reset and fails on a counter without its reset ("sequence
xxx"), the view check with ``VIEWS_UNLOADED`` naming the three tie cells that
held the pins (without it, the check fails on exactly those three), and the
spare check with ``SPARE_USED`` naming the 15 used cells. The spare check
then holds every other spare cell to the release 1.3 rules and the 200 um
measure to the modules' free cells, and fails when a named cell is not wired
in or a used one is not named.

Known weaknesses of the release 1.4 bench: the reset
before ``lone_bad_packet`` comes with the count already at 0, so it tests
nothing; the cycles between ``bist_en`` and the functional reset are not
checked for the number; a mutant caught in a first case hides what its
second case would show; and every run has one seed.

Release 1.5
-----------

Release 1.5's RTL, model, vectors and bench are patches in ``release/1_5`` on
top of release 1.4's. ``release/1_5/source.sh`` (``make source``) writes
release 1.4's copy with ``eco/beat_number/source.sh``, applies its own
patches to it in ``build/src``, runs the patched model's own tests, and fails
unless the patched vectors are exactly what the patched ``gen_cases.py``
writes. ``release/1_5/make_patches.py`` writes the patches from an edited copy
of release 1.4's sources. The layout, the sign-off bench (``make bench``) and
``make bench-internal`` all use ``build/src``.

The two new cases were written from the documents and the failing cases of
design review G1 and G2, apart from the RTL patch, and follow a kindred run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - the new case
   * - ``+test=window +then=expired_far_back``
     - the window filled, a reset, and with the samples stopped descriptors at ``S = 0x7FFFF3``, at row ``0x80000 - 200`` and at the edges of the span's ``A``, each ``EXPIRED`` with zero fields, or ``EARLY`` where ``A`` is positive; after 16 sample words (``V = 4``) spans ``2^19 + 4`` to ``2^19 + 257`` rows back; after 1,040 more words a span one row inside the valid rows (``OK``, bit-exact) and one at the oldest valid row (``EXPIRED``)
   * - ``+test=smoke +then=bist_reset``
     - the SRAM test entered and a pattern written and read back, then six ``rst_n`` pulses with ``bist_en`` high while a sample word and a command word are offered: the readies stay low in every cycle, ``bist_fail`` is 0 after each pulse, reads against a wrong pattern given in the third and fourth cycle after the release set ``bist_fail`` to 0x7F, and writes given then are read back clean; then the documented exit and one descriptor checked against the model

Every run also checks that an ``EARLY`` or ``EXPIRED`` result of a descriptor
with nothing queued ahead of it comes within four cycles of acceptance
(three in every run). Both cases failed on release 1.4's RTL and pass on
release 1.5's: ``expired_far_back`` with eight results wrong (stale ``OK``
estimates and two ``OVERRUN``), first ``result 0 (expect.hex line 2):
expected 0000000000000210 (tag 10 status 2 ...), seen 000c2ddb01800010``, and
``bist_reset`` with ``in SRAM test: smp_ready 1 cmd_ready 1 res_valid 0``,
lost reads and a lost write. With only the window check reverted to the
signed comparison, ``expired_far_back`` alone fails, and with only the mode
registers given back their asynchronous reset, ``bist_reset`` alone fails.
The bench takes the lane count from ``CFE_LANES`` (default 8), and
``make bench-internal`` runs the two cases again at sixteen lanes, where both
also failed on release 1.4's RTL.

Known weaknesses of the release 1.5 bench: an asynchronous reset on
``mem_bist_en`` alone goes unseen, because neither the pins nor the SRAM
model show the ports switching during a reset with no access; a pulse on
``rst_n_func`` at the edge that releases the reset (design review G3) cannot
show in a zero-delay simulation; the bench's resets always span at least two
clock edges; and the exit with ``bist_en`` dropped in the cycle in which
``rst_n`` rises, or later, was checked in a scratch bench only.

Power and clock-gate reports
----------------------------

Two scripts read the workload's activity that the sign-off command's power
check wrote (``build/signoff/cfe/activity/activity.tcl``). They report; they
judge nothing, and the sign-off command's power figure is the one that counts.

- ``scripts/power_classes.tcl`` (``make power-classes``) gives the power of a
  database by cell class: clock tree, registers, logic, signal buffers, SRAMs,
  and inverters, clock gates and delay cells. With a tree-stage database and
  the placement estimate it compared the clock tree trials of run r23. On r22's
  final database with the sign-off extraction it gave 55.30 mW in all and
  22.82 mW for the clock tree, where the sign-off command gave 55.55 and
  22.64 mW.
- ``scripts/gate_duty.tcl`` (``make gate-duty``) gives each clock gate's enable
  duty at the workload and the registers that it clocks, and counts the
  registers on no gate by band.

Each stops on a bad input, as seen once: ``power_classes.tcl`` with an activity
file that does not exist (``cannot read /nonexistent``) and with one that has
no activity for the clock port; ``gate_duty.tcl`` with an activity file that
lacks the clock gates' pins (``no activity for
g_despreader[0].u_despreader.u_gate_accumulator.u_cell.GATE``).

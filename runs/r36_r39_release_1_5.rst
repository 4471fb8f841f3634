r36 to r39: release 1.5, a new layout with two faults mended
============================================================

Release 1.5 mends two faults of release 1.4 (design review G1 and G2): the
``EXPIRED`` check's signed margin wrapped for spans ``2^19 + V + 1`` to
``2^19 + 256`` rows back and accepted them with reads of rows written before
a reset, and ``rst_n`` with ``bist_en`` high cleared the SRAM test's mode
registers, so the stream readies rose for a cycle and the collar lost the
accesses of the first four cycles. Both mends, the model's, the vectors and
two bench cases are patches in ``release/1_5`` on top of release 1.4's. A
metal-only change could not carry a 20-bit comparison, so release 1.5 is a
new layout of the patched sources, and the sign-off limits are the
specification's, with the block's IR-drop share of 0.5% per rail.

What ran
--------

- **r36**, a trial of the working tree that became a8998b0 (23 December 2026,
  16:44 to 18:00), ``make finish`` in the main build folder, then the sign-off
  command alone (18:04 to 18:42). Its only miss was ``record``:
  ``excepted_endpoints: 712, recorded as 710``, against release 1.3's record.
  The two new endpoints are pins where the case analysis on ``scan_mode``
  stops ``rst_n``, which now reaches ``u_bist.hold``'s next state through the
  synchronizer's scan bypass; in mode ``func`` it reaches only the
  synchronizer's clears, as the exception's reason says. r36 differs from
  a8998b0 only by a comment in ``cfe_reset_sync.sv``; from the floorplan on
  its databases have r37's MD5s.
- **r37**, ``make signoff`` of a8998b0 in a clean clone with an empty build
  folder (17:16 to 19:10). The routed database was ready at 18:26, the ECO ran
  to 18:43, and the sign-off command gave **SIGNOFF PASS** (28 checks, record
  written). ``make`` exited 2: our floorplan check failed on the final
  database with ``FAIL u_part0: 31 of 33 registers and gates in the lanes
  band``. r37 is not signed off.
- **r38**, ``make signoff`` of 74cc83f in r37's build folder (19:22 to
  20:03). Every stage up to the routed database found its inputs unchanged;
  the ECO, whose script 74cc83f changes, ran again (19:22 to 19:36), then the
  final stage, the GDS, the views, our own checks and the sign-off command.
  **SIGNOFF PASS** (28 checks), every own check passed, ``make`` exited
  0. This is release 1.5.
- **r39**, ``make signoff`` of 74cc83f in a clean clone with an empty build
  folder (19:28 to 20:55, 1 hour 27 minutes, beside r38 and CI). Every
  stage's database had r37's and r38's MD5s, the final one
  ``674483fbda8a6922b38afd393dde6e67``; **SIGNOFF PASS** (28 checks), every
  own check passed, ``make`` exited 0, and its ``runs/signoff.csv``, pictures,
  LEF, netlists, Liberty and SDC files are byte for byte r38's.

The floorplan check on r37
--------------------------

``u_part0`` is the wrapper of the partial buffer ``u_part0``: 32 capture
registers and their clock gate, all labelled for the lanes band. Global
placement left ``q[5]`` one row above the band's top edge (y = 1,203.93 um
against 1,202.28), in a gap of the small SRAM row, and the tree stage moved the
capture clock gate from (609.1, 1,177.5) to (494.9, 1,203.9), beside its
registers' centroid and into the same row. The check holds at least 95% of a
unit's registers and gates to its band, and 31 of 33 is 93.9%.

.. code-block:: text

   5_1_global_place  u_part0.q[5] 529.44 1203.93   u_capture_gate 609.12 1177.47
   6_cts             u_part0.q[5] 529.44 1203.93   u_capture_gate 494.88 1203.93

The ECO now finds each unit under its share and moves its registers and gates
outside the band three rows inside it, at the same x; legalization leaves the
rest locked, and the ECO stops with FLW-0122 if a moved cell leaves the band
again. In a scratch session on r37's routed database, with the move left out,
it stopped with ``FLW-0122 u_part0.q\[5\]$_DFF_PN0_ left its band again in
legalization``. In r38's ECO the two cells moved, the ECO changed 50 cells
(48 in r37) and destroyed the wires of 30 nets (20), and the detailed route
met 2,689, 2,223, 2,230, 28 and 0 violations, then antenna rounds routed back
to 0. The cause at placement, a register legalized into a macro row's gap,
is left as an open item.

Timing through the stages
-------------------------

Worst setup slack at the slow corner in mode ``func``, in ns, from the flow's
own reports and then from the sign-off command:

.. list-table::
   :header-rows: 1

   * - stage
     - r32 (release 1.3)
     - r37
     - r38
   * - placement, after repair (estimate)
     - -0.003
     - +0.021
     - (r37's)
   * - clock tree, after repair
     - +0.117
     - +0.486
     - (r37's)
   * - global route, after the antenna repair
     - +0.197
     - +0.241
     - (r37's)
   * - routed and extracted, before the ECO
     - +0.188
     - +0.344
     - (r37's)
   * - after the ECO
     - +0.186
     - +0.321
     - +0.321
   * - sign-off, setup
     - +0.186
     - +0.342
     - +0.342
   * - sign-off, recovery
     - +0.383
     - +0.319
     - +0.316

Hold at the fast corner went from +0.0265 ns (r32, ``bist_en`` to
``u_bist.enable_pin``) to +0.0620 ns, whose worst path is now an SRAM data
input (``u_sample_in.row_data[8]`` to ``u_win0.u_mem/A_DIN[8]``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r32 (release 1.3)
     - r38 (release 1.5)
   * - setup, mode ``func``, slow corner
     - +0.186 ns
     - +0.342 ns
   * - recovery, mode ``func``, slow corner
     - +0.383 ns
     - +0.316 ns
   * - hold, fast corner
     - +0.0265 ns
     - +0.0620 ns
   * - clock-pin slew, typical corner
     - 106.1 ps
     - 100.1 ps
   * - static IR drop, ``VDD``
     - 0.0803% (limit 3%)
     - 0.0847% (limit 0.5%)
   * - power at the workload
     - 41.81 mW
     - 42.28 mW
   * - cell area
     - 866,762 um2
     - 868,753 um2
   * - registers
     - 4,310
     - 4,313
   * - die
     - 1,866.95 x 1,436.11 um
     - 1,865.56 x 1,435.05 um
   * - wire length
     - 3.50 m
     - 3.52 m

What did not run or was not checked
-----------------------------------

- r38 reused r37's databases up to the routed one, by the build's content
  stamps; the clean run r39 rebuilt the same databases from 74cc83f.
- The release 1.5 bench's weaknesses are listed in doc/verification.rst,
  *Release 1.5*; the pulse on ``rst_n_func`` of design review G3 cannot show
  in any simulation here.
- The sign-off command set mutant 110 of release 1.5's draw aside by rule.

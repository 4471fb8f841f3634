r45 to r47: release 1.6 signed off
===================================

Release 1.6 is release 1.5's design laid out again with an antenna diode on
every SRAM input and beside every gate that an SRAM output drives
(:doc:`r40_r43_release_1_6`). Run r45 took the head's flow through the
detailed route, the ECO, the views and every check, and gave SIGNOFF PASS
with the strict antenna count passed. The lane 3 paths that r43 missed by
0.301 ns met with +0.035 ns. With the 770 cells that drove nothing removed at
placement (r44), setup after the tree stage was 0.18 ns better than r43's,
and the ECO had two endpoints to mend in place of 13.

What ran
--------

- **r45**, ``make -j2 signoff`` of 30a7d77 in a clone, on 25 December 2026
  from 00:02 to 01:14. Its build folder held r44's databases up to the global
  route, whose stamps matched 30a7d77's inputs, so the run began at the
  detailed route. SIGNOFF PASS on ``signoff/cfe.toml`` (28 checks), every own
  check passed, and ``make`` exited 0.
- **r46**, a trial of a change to the ECO's legalization on r43's routed
  database, in a clone (below). It was not adopted.
- **r47**, a clean ``make -j2 signoff`` of 0311d9b, whose build inputs are
  30a7d77's, from an empty build folder. It rebuilt r45's databases byte for
  byte and gave SIGNOFF PASS with 29 checks (below).

r45
---

Worst slack at the slow corner in mode ``func``, in ns. The stages up to the
global route are r44's, and the last line is the sign-off command's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS (slow / fast)
     - r43, setup WNS
   * - tree, after repair (r44)
     - +0.274
     - 0
     - +0.086 / +0.080
     - +0.091
   * - global route, after antenna repair (r44)
     - -0.004
     - -0.004
     - +0.048 / +0.056
     - -0.106
   * - routed, extracted
     - -0.013
     - -0.013
     - +0.122 / +0.041
     - -0.093
   * - after the ECO, extracted
     - +0.035
     - 0
     - +0.123 / +0.053
     - -0.301
   * - sign-off
     - +0.0352
     - 0
     - +0.1227 / +0.0528
     - -0.301

The ECO found two setup endpoints, resized one gate (``_164559_`` to
``sg13g2_a21oi_2``) and swapped the pins of another, and added 32 cells: 13
SRAM input buffers, 7 SRAM output buffers, 4 clock-pin buffers, the reset
delay cell and 7 SRAM diodes. It destroyed the wires of 41 nets, and the
first antenna round after its route found none over the ratio. Its band
return moved ``u_part0.q[5]`` and the capture clock gate of ``u_part0`` into
the lanes band; the register came to rest 427.6 um from its routed place,
and the clock gate 45.8 um.

The sign-off command's figures (``runs/signoff.csv`` is r45's ``--record``):

.. code-block:: text

   setup/func/slow_1p08V_125C   0.035183 ns, g_lane[3].u_lane.sine_one_reg[2]$_DFF_PN0_/Q to g_lane[3].u_lane.accumulator_q[22]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C    0.052764 ns, u_sample_in.row_data[135]$_DFF_PN0_/Q to u_win2.u_mem/A_DIN[7]
   recovery/func/slow_1p08V_125C 0.28342 ns, rst_n to u_reset_sync.stage[0]$_DFF_PN0_/RESET_B
   slew/func/typ_1p20V_25C      105.01 ps (at most 150), u_control.lanes_ready$_DFF_PN1_/CLK
   drop/VDD                     0.0725 % (at most 0.5), 0.87 mV
   drop/VSS                     0.064917 % (at most 0.5), 0.779 mV
   total                        42.44 mW on the workload, mode func, corner typ_1p20V_25C
   antenna nets                 0 nets break an antenna rule
   deck                         ran 862 KLayout rules (DRC 0 markers, 1,615 s)
   top/cfe                      compared 122294 instances, 57026 nets and 220 ports (LVS)
   SIGNOFF PASS cfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The strict antenna count of the final GDS (763 s on four threads):

.. code-block:: text

   stands (within 1.10 times the limit): gate at (526.28, 352.34) in hold11469 (sg13g2_dlygate4sd3_1): 200.7 on Metal3, against 200
   stands (within 1.10 times the limit): gate at (526.28, 354.31) in hold11469 (sg13g2_dlygate4sd3_1): 200.7 on Metal3, against 200
   stands (within 1.10 times the limit): gate at (872.36, 420.38) in hold11408 (sg13g2_dlygate4sd3_1): 200.0 on Metal2, against 200
   stands (within 1.10 times the limit): gate at (872.36, 422.35) in hold11408 (sg13g2_dlygate4sd3_1): 200.0 on Metal2, against 200
   strict antenna count: 0 gates over 1.10 times the limit, 4 standing within it, 0 other markers
   antenna (strict count): PASS

No SRAM and no gate that an SRAM drives is marked. The four standing gates
lie in two hold delay cells, two in each, at 200.7 and 200.0. The final
stage's own report read 0.040 ns of hold at the fast corner, where the ECO's
last report and the sign-off command read 0.053 ns; that difference was not
read further.

Own checks on r45's final database: floorplan passed (``u_bist`` 63 of 64,
``u_result`` 178 of 180, ``u_part0`` 33 of 33), scan shift 16 of 16 (4,313
flops), four-state 3 of 3, views read back 39 of 39, spares passed (1,120
cells free, every register and gate within 180.0 um of a module). The final
database holds 2,034 SRAM diodes, 121 diodes of the antenna repair and 635
hold cells. Register clock skew 0.726 ns slow and
0.299 ns fast; the 14 SRAM clock pins lead the register mean by 0.354 and
0.160 ns.

Against release 1.5 (r38), setup fell from +0.342 to +0.035 ns, hold at the
fast corner from +0.0620 to +0.0528 ns, and power rose from 42.28 to
42.44 mW. Cell area rose from 868,753 to 880,534 um2 and wire from 3,520,030
to 3,596,584 um.

r46: an ECO that makes room
---------------------------

r43's ECO resized ``_164320_`` to ``sg13g2_nor2_2``, found no free site in
its row, and its legalization took the cell 57 um down. The ECO locks every
cell that kept its master, and the legalizer moves only cells that overlap.
r46 ran a version of ``flow/eco.tcl`` that first pushes the neighbours of each
new or resized cell along its row, up to 12 um, and that reports every move
over 5 um. On r43's routed database it gave 18 of 34 new or resized cells
room in their rows, and ``_164320_`` stayed in place. The other 16 were
SRAM buffers and diodes placed outside every row segment, which that version
did not search for, and the legalizer moved them up to 80.4 um. After the
ECO the slow corner read -0.112 ns (TNS -0.287), against -0.093 ns before it
and r43's -0.301 ns. The trial also removed r43's 740 tie cells, so 556 nets
were rerouted. The change was not adopted, because r45 met timing without it
and release 1.6 is built by the flow that r45 ran.

r47: a clean rebuild
--------------------

r47 ran ``make -j2 signoff`` of 0311d9b in a fresh clone with an empty build
folder, on 25 December 2026 from 01:14 to 02:50 (1 hour 36 minutes). Every
database from the floorplan on has r45's MD5, the final one
``f44d20f8fe37c7a0a0a504d51f7a23e0`` included. The synthesized netlist's
file differs from r45's in its text, and the floorplan built from it is the
same. The sign-off command gave SIGNOFF PASS with 29 checks, since its lock
was within reach this time (``lock``, 3 of 3 items). Its ``--record`` holds
r45's sixteen figures, and of the report's figures only the bench's run time
differs. The views other than the GDS and the SPEF files, which carry dates,
have r45's MD5s. Every own check passed again, and the strict count gave the
same four standing gates and no other marker (835 s).

What did not run or was not checked
-----------------------------------

- The ECO's legalization still moves a cell as far as the nearest free
  site. In r45 it moved ``u_part0.q[5]`` 427.6 um along the lanes band and a
  resized gate 19.9 um. Both met timing at sign-off.
- The two hold delay cells at 200.0 and 200.7 in the strict count stand under
  its 1.1 allowance and are not SRAM nets. The sign-off command's antenna
  check passed their nets.
- The strict count runs only in ``make signoff``.
- r45 ran in a clone outside the project's own tree, where the sign-off
  command found no lock to compare and reported its ``lock`` check as not
  applicable. ``signoff lock`` in the main checkout, whose ``signoff/`` is
  30a7d77's, gave LOCK PASS (51 locked files, 0 missing or changed), and
  r47's sign-off passed its ``lock`` check on the same database.

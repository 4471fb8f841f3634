r22: the clean run of the head, signed off
==========================================

r22 is ``make signoff`` of commit 76aadce from an empty build folder, in a
clean clone of its own (build folder a new, empty directory), from 01:51 to
04:47 on 22 December 2026, with nothing else running on the machine. The
flow stages of 76aadce are those of commit e6e3bca; later commits changed
records, documents and ``signoff/pending`` only.

The sign-off command gave **SIGNOFF PASS** (28 checks passed). Its
``--record`` wrote ``runs/signoff.csv``, which came out identical to the
committed file (the record of r20's passing run): the two databases are the
same, below.

Stage ends
----------

Log times: synthesis 01:52, floorplan 01:52, global placement 01:56,
placement 02:04, clock tree 02:09, global route 02:14, detailed route 03:35,
extraction 03:35, ECO 04:04, final stage 04:06, GDS 04:06; views, reports and
our own checks 04:06 to 04:22; the sign-off command 04:06 to 04:47 (its DRC
check 2,436 s).

The detailed route met 23,972, 9,432, 8,591, 393, 7, 2, 2 and 0 violations
after passes 0 to 7; three antenna rounds followed (34, 5 and 1 nets over the
ratio), each routed back to 0 violations, and then no net was over the ratio.

Same databases as r17 and r20
-----------------------------

.. code-block:: text

   5_place.odb, 6_cts.odb, 7_1_global_route.odb   MD5 equal to r17's
   7_route.odb    df5d23e7dad2cc2ce23fd30ce2cf876f  (r17's)
   7_2_eco.odb    71aa763c211fbd58908328008591be95  (r20's)
   8_final.odb    01dad168cea41af988bf12a768232fab  (r20's)

The GDS files differ in MD5 from r20's only in the records that hold
dates: a record-by-record comparison of the two streams (6,938,641 records
each) found 1 BGNLIB and 280 BGNSTR records different and nothing else; the sign-off command's layout checks (DRC, LVS, routing, antennas)
passed on r22's. Of the hand-off views, the LEF, both netlists, both Liberty
files and both SDC files are byte for byte r20's, the three SPEF files differ
only in their ``*DATE`` line, and the read-back log of ``make check-views`` is
r20's line for line. The pictures that the run
wrote, ``runs/cfe_bands.png`` and ``runs/cfe_route.png``, came out byte for
byte the committed ones.

The ECO
-------

.. code-block:: text

   == routed, extracted, before the ECO
   slow  setup WNS -0.081 TNS -0.127  hold WNS 0.084 TNS 0.000
   fast  setup WNS 2.781 TNS 0.000  hold WNS 0.048 TNS 0.000
   SRAM outputs over 58 fF: 7 buffered
   SRAM input groups over 0.50 ns: 8 buffered
   nets over 8 loads only by their diodes: 9, kept from repair
   ECO: 31 cells new, resized, moved or reconnected, 0 removed; wires of 21 nets destroyed
   == routed, extracted, after the ECO
   slow  setup WNS 0.079 TNS 0.000  hold WNS 0.079 TNS 0.000
   fast  setup WNS 2.781 TNS 0.000  hold WNS 0.047 TNS 0.000

Its detailed route met 784, 610, 599, 19, 1, 1 and 0 violations; one antenna
round (2 nets; 107, 5, 3 and 0 violations) left none over the ratio.

The 145.7 um move
-----------------

Legalization in the ECO reported a largest displacement of 145.7 um (r20 and
r22 alike). A comparison of the cell locations in ``7_route.odb`` and
``7_2_eco.odb`` shows that only two existing cells moved (``_146724_``, resized
to ``sg13g2_nor2_2``, 0.96 um; ``_146732_``, resized to ``sg13g2_a21oi_2``,
57.1 um), so the largest move is one of the new buffers. The four input buffers
of ``u_grid``'s SRAM (``macro_in_0`` to ``macro_in_3``, for ``A_ADDR[0]``,
``A_ADDR[7]``, ``A_BIST_ADDR[0]`` and ``A_BIST_WEN``) stand 163 to 178 um from
their pins, against the 32 um (halo plus 2 um) at which the ECO puts them. The
rows below that SRAM (x 1,500 to 1,700 um, y 1,100 to 1,200 um) are 91 to 99%
filled with standard cells (the ECO database holds no fillers), and the nearest rows with room (y 1,043 to 1,088 um)
are 61 to 93% filled; the database holds no region or blockage there. The
buffers are ``sg13g2_buf_4``, and every SRAM input met its slew limit at
sign-off.

Own checks on the final database
--------------------------------

- ``scripts/clock_report.tcl``: 4,310 registers, insertion 2.728 to 3.206 ns
  (mean 2.927) and skew 0.478 ns at the slow corner, 1.204 to 1.390 ns (mean
  1.282) and skew 0.186 ns at the fast; the 14 SRAM clock pins 0.328 and
  0.247 ns ahead of the register mean; utilization 64.9%
- ``scripts/check_floorplan.tcl``: floorplan checks passed
- scan shift through the eight chains of the final netlist: 16 passed, 0
  failed; four-state check: 3 passed, 0 failed; ``make check-views``: 39
  passed, 0 failed

The sign-off command
--------------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 207 s
   PASS  slack        42 of 42 items passed, 228 s
   PASS  clocks       10 of 10 items passed, 357 s
   PASS  gatesim      24 of 24 items passed, 564 s
   PASS  power        3 of 3 items passed, 603 s
   PASS  routing      6 of 6 items passed, 794 s
   PASS  ir           2 of 2 items passed, 855 s
   PASS  lvs          11 of 11 items passed, 965 s
   PASS  drc          3 of 3 items passed, 2436 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every figure of its report equals that of r20's passing run except the RTL
simulation's run time, and the slack and check lines of its setup and hold
reports in both modes at the three corners are line for line r20's. So the
per-mode and per-corner table of r20's record (setup, hold, recovery, removal)
is also r22's: setup in mode ``func`` +0.079 ns at the slow corner
(``u_window.row[0]`` to ``u_control.slot_overrun[1]``), +2.186 typical,
+2.784 fast; mode ``scan`` +20.903, +21.991, +22.611; hold +0.079, +0.103,
+0.047 ns in both modes; recovery ``func`` +0.333, +1.999, +2.910, ``scan``
+18.988, +20.785, +21.796; removal ``func`` +1.444, +0.843, +0.540, ``scan``
+0.801, +0.468, +0.272; TNS 0 everywhere. Clock-pin slew 108.09 ps (typical),
IR drop 0.0845% (1.01 mV), power 55.55 mW, cell area 913,494 um2, DRC 0,
router violations 0.

"lock" is not applicable in a clone outside the project's working tree,
where the locked files that it compares with are absent; ``signoff lock`` in
the working tree is run on each landing.

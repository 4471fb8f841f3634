r20: the trim ECO on r17's routed database, finished and signed off
====================================================================

r20 is ``make signoff`` of commit e6e3bca in a clone of its own, on a copy of
r17's build folder up to the routed database. Commit e6e3bca's stages up to
the routed database have the same content as eb03059's (``git diff eb03059
e6e3bca`` changes only ``flow/eco.tcl`` and the Makefile's ECO default and
its comment), so every stage through ``7_route.odb`` read "inputs
unchanged", and make ran the ECO (extraction 22:18 to 22:19, the ECO session
to 23:13), the final stage, the GDS, the views, our own checks and the
sign-off command. The copy was taken at 22:18, once r17's routed database and
its stamp were written.

The ECO
-------

.. code-block:: text

   == routed, extracted, before the ECO
   slow  setup WNS -0.081 TNS -0.127  hold WNS 0.084 TNS 0.000
   fast  setup WNS 2.781 TNS 0.000  hold WNS 0.048 TNS 0.000
   SRAM outputs over 58 fF: 7 buffered
   SRAM input groups over 0.50 ns: 8 buffered
   nets over 8 loads only by their diodes: 9, kept from repair
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   ECO: 31 cells new, resized, moved or reconnected, 0 removed; wires of 21 nets destroyed

repair_design found nothing more to repair once the SRAM pins had their
buffers, and hold repair found no violation. Legalization moved one cell
145.7 um; which one was not read. The detailed route met 784, 610, 599, 19, 1,
1 and 0 violations after passes 0 to 6; two nets were over the antenna ratio,
and after one antenna round (107, 5, 3 and 0 violations) none was.

.. code-block:: text

   == routed, extracted, after the ECO
   slow  setup WNS 0.079 TNS 0.000  hold WNS 0.079 TNS 0.000
   fast  setup WNS 2.781 TNS 0.000  hold WNS 0.047 TNS 0.000

The flow's timer still lists 9 drivers at 9 or 10 loads against the views'
fanout limit of 8: the nets that ``hold_diode_nets`` kept from repair, which
reach that count only with their antenna diodes.

The final database
------------------

- ``scripts/clock_report.tcl`` on the hand-off SPEF: 4,310 registers,
  insertion 2.728 to 3.206 ns (mean 2.927) and skew 0.478 ns at the slow
  corner, 1.204 to 1.390 ns (mean 1.282) and skew 0.186 ns at the fast; the
  14 SRAM clock pins 0.328 and 0.247 ns ahead of the register mean;
  utilization 64.9% (cells and macros over the core)
- ``make reset-report`` on the final database: mode ``func`` recovery +2.793 ns
  (slow), removal +0.540 ns (fast); mode ``scan`` recovery +18.982 ns, removal
  +0.274 ns
- ``scripts/check_floorplan.tcl``: passed; 33 of 35 units whole in their band,
  ``u_bist`` 63 of 64 and ``u_result`` 173 of 177
- scan shift through the eight chains of the final netlist: 16 passed, 0
  failed; the four-state check: 3 passed, 0 failed; ``make check-views``: 39
  passed, 0 failed

The sign-off command
--------------------

The sign-off command ran from 23:20 to 00:11 (its DRC check 3,090 s):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 260 s
           fail pending/*: nothing fails under the pending row cfe:electrical:*: remove the row
   FAIL  slack        42 of 43 items passed, 263 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row cfe:slack:setup/func/slow_1p08V_125C: remove the row
   PASS  drc          3 of 3 items passed, 3090 s
   SIGNOFF FAIL cfe (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every slack and electrical item passed. The two failures are the pending rows
of r16's misses, which nothing fails under any more. The commit that adds
this record empties ``signoff/pending``.

Sign-off figures of this run, slack in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - recovery
     - removal
   * - ``func``, slow
     - +0.079 (``u_window.row[0]`` to ``u_control.slot_overrun[1]``)
     - +0.079
     - +0.333 (``rst_n`` to the synchronizer)
     - +1.444
   * - ``func``, typical
     - +2.186
     - +0.103
     - +1.999
     - +0.843
   * - ``func``, fast
     - +2.784
     - +0.047 (``u_cmd.start_step[13]`` to ``u_control.g_slot[1].step[13]``)
     - +2.910
     - +0.540
   * - ``scan``, slow
     - +20.903
     - +0.079
     - +18.988
     - +0.801
   * - ``scan``, typical
     - +21.991
     - +0.103
     - +20.785
     - +0.468
   * - ``scan``, fast
     - +22.611
     - +0.047
     - +21.796
     - +0.272

No setup endpoint misses, so TNS is 0 in every mode and corner. Clock-pin
slew 108.1 ps at the typical corner; register skew 0.478 ns; IR drop 0.0845%
(1.01 mV); power 55.55 mW; utilization 64.9%; cell area 913,494 um2; DRC 0
markers; router violations 0; LVS, antennas and port buffers passed.

With the empty pending list
---------------------------

The sign-off command then ran again on the same final database and GDS, in
the same clone moved to commit 8be66fb (``signoff/pending`` emptied, records
added; no stage input changed), from 00:12 to 01:09 with ``--record``
(``runs/signoff.csv`` holds its figures):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 279 s
   PASS  slack        42 of 42 items passed, 285 s
   PASS  clocks       10 of 10 items passed, 566 s
   PASS  lvs          11 of 11 items passed, 1094 s
   PASS  ir           2 of 2 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 3039 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

"lock" is not applicable in a clone outside the project's working tree, where
the locked files that it compares with are absent; ``signoff lock`` in the
working tree gave LOCK PASS at 01:10 (0 of 1 locked files missing or changed).

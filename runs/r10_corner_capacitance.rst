r10: corners timed on the sign-off extraction's capacitance
===========================================================

Diagnosis on r09's final database
---------------------------------

r09's sign-off read setup at the slow corner 0.6 ns worse than the flow's own
extraction of the same database: ``bist_fail[5]`` at -1.853 ns against
-1.225 ns, and ``u_cmd.check_expired`` at -1.164 against -0.588 ns. The
sign-off command's parasitics folder holds one SPEF per corner, and the three
files differ from ours and from each other only in one header line:

.. code-block:: text

   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   typ_1p20V_25C.spef     *C_UNIT 1 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF      (8_final.spef: *C_UNIT 1 PF)

So the slow corner carries 12% more capacitance than the flow had timed and
repaired against, and the fast corner 12% less. A first guess, the via
resistance (the platform's ``setRC.tcl`` writes 2 ohm per cut into the
database, against the technology LEF's 20 ohm), was ruled out: extracting
r09's database with the LEF's via resistance gave a SPEF equal to ours and the
same slack. With the slow corner's ``C_UNIT`` set to 1.12 in a copy of our
SPEF, the flow's timing of r09's database gave, on the same endpoints:

.. code-block:: text

   -1.853  u_bist.bist_fail[5]       (sign-off -1.853)
   -1.605  u_bist.bist_fail[2]       (sign-off -1.605)
   -1.164  u_cmd.check_expired       (sign-off -1.164)
   -1.025  u_bist.bist_fail[4]       (sign-off -1.025)
   -0.954  u_bist.bist_fail[1]       (sign-off -0.954)
   slow  setup WNS -1.853 TNS -8.718  hold WNS 0.079
   fast  setup WNS 2.890 TNS 0.000    hold WNS 0.047   (sign-off +2.883 / +0.047)

and the same slew, capacitance and fanout violators as the sign-off report.
The paths that the gap hit hardest are weak gates and buffers on long wires
(a ``sg13g2_buf_2`` into 330 fF has a 1.05 ns slew), where 12% more load moves
the slew and the next stage's delay the most.

The other r09 misses:

- Fanout: repair's buffers had 8 loads, and the antenna rounds after the
  detailed route added 3 to 5 ``sg13g2_antennanp`` diodes to their nets, which
  sign-off counts as loads (``fanout6626`` drives 8 gates and 5 diodes).
- ``clkbuf_0_u_bist.test_clk`` drove 16 leaf buffers directly: the BIST's 64
  registers lay in the thin south band, the tree builder made 16 small
  clusters, and their wires were too short for a level between root and leaves.
- Capacitance: ``u_sample_in`` word registers and inverters driving 300 to
  372 fF at the slow corner, under the limit at the nominal capacitance.
- ``u_cmd.check_expired``: the comparison of the span's end with the sample
  row runs through the north band's 36 um, and its gates sat up to 550 um
  apart; behind them repair had left a chain of ``sg13g2_buf_2`` in series.

Fixes in commits 6b2044d, 4315395 and 42f14d2
----------------------------------------------

- ``flow/settings.tcl``: ``set_parasitics`` reads the platform's RC values once
  for each corner with the capacitance times 1.12 (slow) and 0.88 (fast), and
  ``read_extracted`` reads an extracted SPEF at each corner from a copy whose
  ``C_UNIT`` carries the scale. The ECO, the finishing stage, the reset and
  clock reports, the views and their check all read extracted parasitics so.
  The hand-off carries ``cfe_slow.spef`` and ``cfe_fast.spef``.
- The floorplan caps the die at the limits' goal ``die_area_um2``
  (1,866.95 x 1,436.12 um) where the derived outline exceeds it.
- The BIST's compare registers (pattern, read flags, fail flags) sit in the
  central channel.
- After the tree, a clock net with more than 8 loads is split under new
  ``sg13g2_buf_16`` buffers, west to east.
- Repair keeps fanout to 6, which leaves room for two diodes.
- Chains of single-load buffers are removed after each setup repair on
  placement estimates, and a setup pass without buffering follows. On the
  first trial of this run, setup repair after the tree had put 50
  ``sg13g2_buf_2`` in series ahead of ``u_cmd.check_expired`` (6 ns, -2.54 ns
  there); removing the 179 chained buffers took the stage to -1.39 ns.
- Repair keeps signal slew to 0.75 ns (the kit allows 2.51 ns), and setup
  repair at global route takes a second round when the new route still
  misses (commit 42f14d2). On the first trial (below) ``u_cmd.check_expired``
  was left at -1.46 ns behind three single-size gates driving 33 to 67 fF at
  0.6 to 0.9 ns of slew, and repair's gains there were lost again on the next
  route.

Trials to global route
----------------------

Both trials reused r09's synthesized netlist (the RTL and synthesis settings
are unchanged) in a scratch build folder, mode ``func``, slow corner, the
flow's own figures on the scaled capacitance:

.. list-table::
   :header-rows: 1

   * - trial
     - after the tree and its repair
     - global route
     - after repair at global route
   * - 6b2044d (no chain removal before hold repair)
     - -2.267 (50 buffers in series ahead of ``check_expired``)
     - not reached
     - not reached
   * - 4315395 (chains removed)
     - -0.754 / TNS -1.501
     - -0.877 / -2.882
     - -1.636 / -1.946 after the antenna repair's reroute

A variant of 42f14d2 with the slew limit at 0.6 ns (branch ``relB``) read
-0.780 ns after its repair at global route against 42f14d2's -0.298 ns, and was
stopped there.

The release run
---------------

``make signoff`` on a clean clone of commit 42f14d2, with an empty build
folder, started at 16:23 and was still in the ECO stage when this record was
written; the session's end stops it. The ECO removed 20 chained buffers,
changed 979 cells and destroyed the wires of 3,333 nets (r09's ECO: 581 cells,
1,627 nets). Its incremental global route had then run for over 30 minutes on
one thread, and was taking the non-default rules off clock nets to reduce
congestion (GRT-0273), which r09's ECO never did. The figures that it reached (mode
``func``; the flow's own timing, on the scaled capacitance):

.. code-block:: text

   outline: derived 2687030 um2 over the goal 2681199 um2, capped at 1866.95 x 1436.12 um
   band north 36.4 um, lanes 398.8 um, central 247.6 um, south 34.3 um
   crossings small_row 185 nets, window_row_a 225 nets, window_row_b 53 nets
   placement: repair_design inserted 7889 buffers in 2620 nets (r09: 4046 in 1060)
   buffer chains removed: 48 after placement repair, 192 after the tree's setup repair
   clock fanout: three lanes' twiddle clocks had 16 loads on one buffer, split under 2 each
   hold repair after the tree: 455 cells

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS (ns)
     - hold, worse corner (ns)
   * - after the tree, before repair
     - -0.969 / -20.980
     - -0.476
   * - after the tree's repair (placement parasitics)
     - +0.388 / 0
     - +0.080
   * - global route
     - -0.403 / -2.039
     - -0.061
   * - after setup repair at global route, round 1 and new route
     - -0.736 / -2.183
     - -0.054
   * - round 2 and new route
     - -0.382 / -0.431
     - +0.052
   * - after the antenna repair at global route
     - -0.298 / -0.596
     - +0.061
   * - routed, extracted (scaled per corner), before the ECO
     - -1.753 / -22.236
     - -0.085

Global routing had zero overflow (32.1% of the resources after repair). The
detailed-route stage took 155 minutes from 16:56 to 19:31, its antenna rounds
(24, 1, 0 nets) included; its first 50 minutes shared the machine with two other
runs. The route of the second antenna round, for one diode, took about 28
minutes, most of it in the router's single-threaded first passes over the whole
design.

The routed database reads 1.45 ns worse than the global route predicted. The
worst paths on it (``report_checks`` on ``7_route.odb`` with its SPEF read per
corner):

.. code-block:: text

   -1.753  u_aligner.shift[2] -> u_aligner.used[346]
   -1.591  u_sample_in.valid_rows[5] -> u_cmd.check_expired
   -1.289  u_aligner.shift[2] -> u_aligner.used[314]
   -1.233  u_aligner.shift[3] -> u_aligner.used[186]
   -0.920  u_aligner.shift[3] -> u_aligner.used[122]
   -0.904  u_bist.pattern_captured[3] -> u_bist.bist_fail[2]
   -0.707  u_cmd.word[2] -> u_cmd.span_end[23]

The aligner's shift amount reaches its barrel shifter through ten levels of
repair's ``sg13g2_buf_2`` fanout buffers (five before and five after an
inverter, 3.5 ns at the slow corner): with fanout held to 6, the trees grew a
level deeper, and repair built them from its smallest allowed buffer. On the
routed database 713 pins break the flow's own slew, fanout and capacitance
limits, among them fanout buffers with 9 to 14 loads (the diodes of the
antenna rounds count), three window macros' ``A_DOUT`` above 64 fF and two
``A_WEN`` pins at 0.75 ns against 0.60.

The same path timed on the global route's estimate (``7_1_global_route.odb``,
routed again globally in a scratch session) and on the routed database's
extraction, stage by stage, differs in the load capacitance: the extraction's
is 1.2 to 2.3 times the estimate's on every net of the path (for example
``net5691``, ``fanout5693`` to three buffers over about 450 um: wire
capacitance 0.06 pF estimated, 0.12 pF extracted), and the path's arrival is
1.45 ns later. The estimate takes the platform's layer values
(``setRC.tcl``: 0.086 to 0.183 fF/um on Metal2 to Metal5), and over the whole design
the error depends on the net's length. The estimate's SPEF
(``estimate_parasitics -global_routing -spef_file``) against the routed
database's, slow corner, nets of at least 5 fF:

.. code-block:: text

   estimated 0.005-0.020 pF: 20828 nets, extracted/estimated 0.87 in total, median 0.77
   estimated 0.020-0.050 pF:  6528 nets, 1.09 in total, median 0.98, 10% above 1.59
   estimated 0.050-0.100 pF:  1357 nets, 1.29 in total, median 1.11, 10% above 2.07
   estimated 0.100-1.000 pF:   541 nets, 1.18 in total, median 1.16, 10% above 1.55

Short nets come out lighter than estimated and long ones heavier, so the
long wires of the critical paths, which go to the upper layers, are the ones
that the estimate underrates.

What this run shows
-------------------

- The capacitance scale closes the gap between the flow and sign-off that hid
  r09's misses; the flow's timing of a database now reads as sign-off reads it
  (shown on r09's database, not yet on a sign-off run of a new one).
- Removing chains after each setup repair, and the slew limit, took the tree's
  repair from -0.754 to +0.388 ns.
- Not solved: the routed database reads far worse than the global route
  (-1.753 against -0.298 ns); the fanout limit of 6 deepened the fanout trees
  and left them on ``sg13g2_buf_2``; the antenna rounds cost 25 minutes each.
  These are the next run's causes to work on; the first is the estimate's
  layer capacitance, which should be calibrated against this design's own
  extraction before repair at global route can be trusted.

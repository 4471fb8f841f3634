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

Fixes in commit 6b2044d and 4315395
-----------------------------------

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

r19: the SRAM steps at global route and the overrun flags, in a clean run
=========================================================================

r19 is ``make signoff`` of commit 3024d25 on a clean clone with an empty build
folder, started at 20:53 beside r17 and the trials of r18. Two earlier starts,
of commits 00e5e80 (20:18) and ebf8b4c (20:47), were stopped in placement when
the first and second ECO trials of r18 showed faults in their ECO. r19 was
stopped at 21:58 as its detailed route began.

Against r17 (commit eb03059, the same RTL and synthesis) it changed three
things ahead of the detailed route:

- the estimate scheduler's two overrun flags (``u_control.slot_overrun``) were
  placed in the central channel beside the window sequencer, whose compare
  feeds them, to take r16's worst path off window row A
- each repair round at global route buffered SRAM outputs over 48 fF and
  groups of SRAM inputs over 0.40 ns at their pins
- the rounds went on while any pin was over its slew or capacitance limit on
  the new route

The flow's own figures, slow corner, against r17's:

.. list-table::
   :header-rows: 1

   * - stage
     - r19 setup WNS / TNS (ns)
     - r17 setup WNS / TNS (ns)
   * - clock tree, after repair
     - -0.321 / -0.321
     - -0.036 / -0.036
   * - global route, before repair
     - -0.426 / -0.742
     - -0.323 / -1.134
   * - after repair round 1
     - -0.558 / -1.164
     - +0.054 / 0
   * - after repair round 2
     - -0.498 / -0.521
     - (no second round)
   * - after repair round 3
     - -0.554 / -0.721
     -
   * - after antenna repair
     - -0.558 / -1.773
     - +0.057 / 0

The first round buffered 29 SRAM outputs and 183 SRAM input groups, because it
ran before repair_design had buffered the long nets; the two later rounds
buffered 3 and 1 more. 7, 11 and 10 pins were still over slew after rounds 1 to
3, so the rounds ran out. Hold was met at both corners after every round.

The worst paths on r19's global-route database (the flow's estimate, slow
corner):

.. code-block:: text

   u_cmd.check_expired$_DFF_PN0_/D                    10.32   10.87   -0.56 (VIOLATED)
   g_lane[1].u_lane.accumulator_q[20]$_DFF_PN0_/D     10.22   10.59   -0.37 (VIOLATED)
   g_lane[1].u_lane.accumulator_q[19]$_DFF_PN0_/D     10.21   10.42   -0.21 (VIOLATED)

- ``u_sample_in.count[3]`` to ``u_cmd.check_expired`` stays in the north band
  (36.4 um tall) but runs east, back west and east again along it: its gates
  sit at x = 416, 649, 968, 1,112, 856 and 449 um, then five wire buffers carry
  it to x = 1,226 um and the register at 1,515 um. The capture clock arrives
  0.36 ns before the launch clock.
- lane 3's ``twiddle_first`` reaches lane 1's accumulators through a fanout
  tree and about 30 gates; the capture clock arrives 0.53 ns before the
  launch clock.

Neither path meets an SRAM pin or the overrun flags. The clock-tree stage
already read -0.321 ns against r17's -0.036, so the placement of r19 differed
from r17's before any of the SRAM steps ran; which of the three changes moved
it was not separated. ``u_cmd.check_expired`` was among the worst paths in r09, r10,
r11 and r16 (-0.045 ns at sign-off in r16).

Commit e6e3bca puts the stages up to the routed database back as at eb03059
and keeps the SRAM steps in the ECO alone.

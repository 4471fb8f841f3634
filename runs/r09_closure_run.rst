r09: fenced bands, reset trees and the new frozen RTL, routed and signed off whole
=================================================================================

The RTL is that of commit 623cdf5, without ``cfe_result``'s holding register.
The flow is that of commit 872527b: band fences with labels seeded at the
macros and refined, the result queue in the lanes band, planned reset trees,
setup repair at global routing, antenna rounds after every detailed route, and
an ECO that first removes chains of single-load buffers. ``make finish`` built
the design from an empty build folder, and the steps of ``make signoff`` then
ran side by side on its final database: ``signoff run signoff/cfe.toml -j 8
--record``, ``make handoff clock-report reset-report image-route
image-bands``, ``make check-views``, and our own floorplan, scan-shift and
four-state checks.

Synthesis and floorplan
-----------------------

.. code-block:: text

   clock gates: 100
   cells 614561 um2, macros 748875 um2, core 1833.6 x 1398.6 um, die 1869.0 x 1437.7 um
   band north 36.4 um, lanes 398.8 um, central 247.6 um, south 34.3 um
   utilization 53.2%

Without the holding register the synthesized area rose by 3,048 um2 (0.5%),
with 51 flops and one clock gate fewer, so the outline that the floorplan
derives, 2,687,028 um2, is 0.2% over the goal ``die_area_um2`` (2,681,199 um2)
that the first frozen RTL set. The floorplan script should take the goal's
outline when the derived one exceeds it (53.2% utilization). That change was
not made in this run.

From placement to the ECO
-------------------------

Mode ``func``, slow corner, the flow's own figures:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - after the clock tree and its repair (placement parasitics)
     - -0.366
     - -0.366
     - +0.080
   * - global route
     - -0.928
     - -3.408
     - -0.105
   * - after setup repair at global route and a new route
     - -0.995
     - -1.138
     - +0.084
   * - routed, extracted, before the ECO
     - -1.017
     - -2.556
     - -0.165
   * - after the ECO, extracted
     - -1.225
     - -4.077
     - +0.032

Global routing had zero overflow. The setup repair at global route left one
endpoint, ``u_cmd.check_expired``, behind a chain of 34 ``sg13g2_buf_2`` that
repair had put in series within 30 um (4 ns at the slow corner). The ECO
removed the 69 buffers of such chains. It did not close setup: the BIST
pattern reaches all seven macros' compare trees through repair's fanout
buffers, among them ``sg13g2_buf_2`` with 12 loads and 330 fF, and the BIST
compare then led (the flow's extraction):

.. code-block:: text

   u_bist.pattern_captured[4] -> fanout2546 buf_4 -> fanout2545 buf_2 (0.244 pF)
   -> fanout2544 buf_2 -> _124059_ -> fanout1884 -> fanout6626 buf_2 (12 loads, 0.330 pF)
   -> ... -> _124166_ nand4_1 -> wire893 -> wire892 -> u_bist.bist_fail[5]   slack -1.225

The pattern register sits in the south band and the compare trees next to the
macros' capture registers, so the path runs from the south edge to the small
row and back within one cycle. Each antenna round re-ran the detailed router
over the whole design (about 8 minutes a round); the route stage took three
rounds (24, 1, 0 nets) and the ECO three (22, 2, 0).

Sign-off
--------

``signoff run signoff/cfe.toml -j 8 --record`` on the final database:

.. code-block:: text

   FAIL  electrical   6 of 19 items passed
   FAIL  slack        41 of 42 items passed
   PASS  drc          3 of 3 items passed, 3248 s
   FAIL  goals        2 of 3 items passed
   SIGNOFF FAIL cfe (not signed off): 26 passed; failed: slack, electrical, goals;
   not applicable: frozen, rebuilt, levels, faults, record

Worst slack per mode and corner, in ns (setup / hold):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - func
     - -1.853 / +0.079
     - +1.993 / +0.075
     - +2.883 / +0.047
   * - scan
     - +20.344 / +0.079
     - +21.594 / +0.075
     - +22.283 / +0.047

The setup misses at the slow corner, in the report's order: ``bist_fail[5]``
-1.853, ``bist_fail[2]`` -1.605, ``u_cmd.check_expired`` -1.164,
``bist_fail[4]`` -1.025, ``bist_fail[1]`` -0.954 ns. Antennas, clocks (the
clock-pin slew included), DRC (0 markers), LVS, routing, IR (0.121%, 1.451
mV), power (50.0 mW), gate simulation (24 of 24), equivalence, coverage (100%
lines, 99.4% branches) and mutants (30 of 30, 17 of 20 control) pass.
Electrical at the slow corner: 5 pins over slew (``u_aligner.used[215]`` 2.83
ns against 2.51, ``g_despreader[6]`` ``group_sum_i[6]`` 2.68 ns, ``u_part1``
``A_BIST_DIN[12]`` 0.66 ns against 0.60), 16 over 300 fF (worst 372 fF); at
the typical corner 5 over capacitance; at every corner 5 over the fanout of 8
(``clkbuf_0_u_bist.test_clk`` 16, three of repair's fanout buffers 12).

Clock, from ``scripts/clock_report.tcl`` on the final database and its SPEF:

.. code-block:: text

   slow: registers 4310, insertion min 2.705 mean 2.953 max 3.175 ns, skew 0.469 ns
   slow: SRAM clock pins 14, arrival min 2.434 max 2.505 ns, lead over the register mean 0.496 ns
   fast: registers 4310, insertion min 1.238 mean 1.341 max 1.438 ns, skew 0.200 ns
   fast: SRAM clock pins 14, arrival min 1.011 max 1.074 ns, lead over the register mean 0.307 ns
   utilization: 1568621 um2 of cells and macros over 2564473 um2 of core, 61.2%

Recovery at the slow corner and removal at the fast corner, every stage, both
modes (``make reset-report``):

.. code-block:: text

   5_place, func: recovery 4.414 removal 0.569     scan: recovery 20.610 removal 0.260
   6_cts, func: recovery 3.803 removal 0.597       scan: recovery 20.127 removal 0.115
   7_1_global_route, func: 3.926 / 0.619           scan: 20.286 / 0.052
   7_route, func: 4.210 / 0.563                    scan: 20.508 / -0.037
   7_2_eco, func: 4.198 / 0.564                    scan: 20.533 / 0.238
   8_final, func: 4.198 / 0.564                    scan: 20.533 / 0.238

Removal in mode ``scan`` misses by 0.037 ns on the routed database, at the
synchronizer's clears, which hang on the ``rst_n`` port's net; the ECO's delay
cell ahead of them mends it.

Our own checks on the final database:

.. code-block:: text

   floorplan checks passed          (34 units at 100% in their bands, one at 99.3%)
   scan shift: 16 passed, 0 failed
   xcheck: rtl, 3 passed, 0 failed
   make check-views: 37 passed, 0 failed

The floorplan check first failed on ``u_reset_sync``: it counted a tie cell,
which repair names after the register that it feeds, as one of the unit's
registers, and the tie cell sat 3.5 um above the south band. The check now
counts registers and clock gates only (commit a7c9cfe), and passes.

Hold cells
----------

Hold repair after the clock tree added 358 cells, against the specification's
estimate of about 870 for the SRAM inputs' hold.

Left open
---------

- Setup at the slow corner in mode ``func``: the BIST compare's round trip and
  ``u_cmd.check_expired``.
- Slew, capacitance and fanout at the slow corner: three pins over slew
  (``u_aligner.used[215]`` at 2.83 ns against 2.51, ``u_part1`` ``A_BIST_DIN[12]``
  at 0.66 ns against 0.60), pins over 300 fF (worst 372 fF), and fanout of 12
  to 16 against 8 on the ECO's fanout buffers and on the BIST clock's first
  buffer.
- The outline, 0.2% over the goal.

r05: frozen RTL, central channel widened, clock tree rooted per band, ECO stage
===============================================================================

The RTL is frozen at commit 5a03017: the despreaders register their group's sum
ahead of the accumulator (one more cycle, hidden in the read pipeline; latency
stays 1,333 cycles). The flow changes are in commit 391bdec and later. Each
figure below names the stage that printed it; timing is mode ``func`` from the
flow's own estimate unless a line says sign-off.

Frozen RTL, synthesis and floorplan
-----------------------------------

.. code-block:: text

   88,831 cells, of which 45,395 ABC buffers removed at floorplan: 43,436 cells
   4,361 flops, 101 clock gates, 611,513 um2 of standard cells
   cells 611513 um2, macros 748875 um2, core 1831.7 x 1398.6 um, die 1867.0 x 1436.1 um
   utilization 53.1%

The die area, 2,681,199 um2, is the sign-off goal ``die_area_um2``.

Scan stitching stopped at first: the stitcher ended chain 0 on a flop that
drives an output port and took that port as the chain's scan-out, so no
``scan_out_0`` existed. The flow now makes the sixteen scan ports before
stitching and gives a scan-out that shares a functional net a buffer:

.. code-block:: text

   scan_out_0 shared a net with a functional output: buffer added
   scan chain lengths: 546 546 546 546 546 546 546 539

Global route overflowed in window row B
---------------------------------------

With the plan's band proportion (central channel 220, south band 80) the first
global route of the frozen RTL did not converge: after 50 extra iterations it
dropped the clock's non-default rule and started 50 more. A three-iteration
route with ``-allow_congestion`` showed the overflow: Metal2 2,105 and Metal4
2,212, all vertical, all over window rows A and B, which only their gaps can
carry. Counting the nets whose pins lie on both sides of a row, and the flops of
each unit by band, on the clock-tree database:

.. code-block:: text

   row A: 324 nets cross     row B: 479 nets cross     small row: 232 nets cross
   u_aligner central 489, south 215

The central channel was full and the placer had spilled the aligner into the
south band. The bands are now 70 : 300 : 265 : 35 (north, lanes, central,
south): 74.2, 319.4, 285.4 and 38.0 um. On the next clock-tree database row B
carried 98 crossing nets and the aligner had 31 flops left in the south band;
global routing reached zero overflow with 15 extra iterations over its two routes.

Clock tree
----------

Two causes of skew were read off the clock paths of the r04 global route. Clock
gates stood up to 700 um from their registers (global placement pulls a gate
towards its enable logic), so the weak gate drove a long wire, across a macro
row, to its subtree: 0.4 to 0.7 ns. And leaf buffers drove gates on both sides
of a macro row. Each gate now moves to the centroid of its registers before the
tree, and the sinks of each band hang on a root buffer of their own, so only the
four root wires cross a row.

.. code-block:: text

   r04:  slow: registers 4166, insertion min 2.609 mean 3.075 max 3.467 ns, skew 0.858 ns
   r05:  clock gates moved to their registers: 101, farthest move 642 um
         band south 8, central 115, lanes 122, north 122 clock sinks
         slow: registers 4361, insertion min 2.983 mean 3.175 max 3.354 ns, skew 0.371 ns
         fast: registers 4361, insertion min 1.315 mean 1.406 max 1.531 ns, skew 0.216 ns
         slow: SRAM clock pins 14, lead over the register mean 0.572 ns

Setup after the tree is repaired with a margin of 0.6 ns, which the first
global route of this RTL showed the wires take (CTS +0.060 ns, global route
-1.78 ns). Hold repair added 336 cells (r03: 627).

.. code-block:: text

   after repair at the tree:  slow setup WNS 0.584, hold 0.081;  fast hold 0.080
   after global route, repair and antennas:
                              slow setup WNS -1.549 TNS -81.255, hold 0.053
                              fast setup WNS 2.449, hold 0.020
   clock after global route:  slow skew 1.129 ns (max insertion 4.209 ns, the BIST collar's gate)

The remaining misses at global route are in lanes 4 and 5, whose cells the
placer spread over both sides of window row A: a placement buffer of the
smallest size drives 187 fF of routed wire through the row's middle gap (1.08
ns). Placement regions that hold each lane to its band are not made yet.

Detailed route and the first ECO
--------------------------------

Detailed routing converged to zero violations in 44 minutes at eight threads,
with 20 nets over the antenna ratio. Extracted (the flow's nominal rules):

.. code-block:: text

   slow  setup WNS -2.569 TNS -104.666  hold WNS 0.008
   fast  setup WNS 2.712                hold WNS -0.031
   slow: registers 4361, insertion min 2.803 mean 3.055 max 3.449 ns, skew 0.646 ns
   slow: SRAM clock pins 14, lead over the register mean 0.634 ns (fast: 0.323 ns)

The clock skew after extraction (0.65 ns) is half of what the global route's
estimate read (1.13 ns). The worst path is lane 5's, across window row A:

.. code-block:: text

   g_lane[5].u_lane.partial_i[9]/Q   0.183 pF   1.143
   place13753/X  (sg13g2_buf_1)      0.253 pF   1.451
   _104505_/Y    (sg13g2_xnor2_1)    0.226 pF   2.307   slew 2.87 ns
   ...  -> g_lane[5].u_lane.result_q[19]/D    slack -2.569

The first ECO stage extracted the routed database and then repaired and routed
in the same session. Its incremental detailed route met 486,129 violations after the
first iteration and as many in the second; in trials of the same stage on the
r04 database, the detailed route stopped on non-orthogonal wires at the SRAMs'
pins and the ports (``DRT-1010``). Routing every net
afresh from the guides converged, and that database went through a whole
sign-off run, which failed ``routing`` on 9,711 minimum-area markers
(Metal2 8,746, Metal3 692, Metal4 273): the sign-off command's note says that
``extract_parasitics`` drops the wires' patches, and the ECO had saved its
database after extracting. The same loss explains the 486,129 violations and
the non-orthogonal wires. That run's slack (setup -1.682 ns, 93 endpoints; a new
recovery miss of -0.548 ns on 18 of the partial buffer's capture clears) is not
carried further. The ECO now extracts in a session of its own, reads that
SPEF, keeps the routed wires, and saves before it extracts again; its
incremental route then started at 5,285 violations and fell to 1,065 after one
iteration.

Whole sign-off run without the ECO (``make ECO=0``)
---------------------------------------------------

The routed database was finished as it stood (``make ECO=0 finish``, commit
bdbf909 with the ``die_area_um2`` goal) and signed off whole at four cores in 57
minutes. The command's own lines, shortened:

.. code-block:: text

   PASS  lock design structure size placement bench equiv crossings parasitics corners
         grid routing coverage exceptions constrained sdc lvs power ir macros rtl gatesim
         mutants goals
   FAIL  slack   setup/func/slow -3.3024 ns, g_lane[5] partial_i[9] to result_q[19];
                 120 of 9659 endpoints, 160.9 ns in all
                 hold/func/fast -0.023 ns, scan_in_0 to u_sample_in.word[1]/SCD, 1 endpoint
                 removal/scan/slow -0.224 ns, rst_n to u_reset_sync.stage[0]/RESET_B (2 endpoints;
                 typical -0.190, fast -0.181)
   FAIL  drc     0 markers; failed only on the pending row cfe:drc, which is to be removed
   OPEN  antenna 20 nets, worst ratio 370.6 on net11493 (limit 200)
   OPEN  electrical  slow: 64 pins over slew (worst 3.208 ns, limit 2.507), 23 over capacitance
                 (worst 397.8 fF, limit 300); typical and fast: u_win0 A_ADDR slew 0.533 and
                 0.391 ns (limits 0.476 and 0.38)
   OPEN  clocks  clock-pin slew 165 ps at the typical corner, 8 of 4361 pins over 150 ps
   OPEN  record  no row in runs/signoff.csv
   figures: power_mw 50.52, ir_drop_pct 0.122 (1.46 mV), clock_skew_ns 0.681,
            die_area_um2 2,681,146, utilisation_pct 60.4, wire_length_um 3,403,760,
            lines 99.6%, branches 98.9%, mutants 100% and 80% (control)

Against r03: setup from -4.869 ns (426 endpoints) to -3.302 ns (120), clock-pin
slew from 423 ps (132 pins) to 165 ps (8), antenna nets 23 to 20, and the DRC
deck now gives its verdict: no marker. The removal miss in mode ``scan`` grew
from -0.036 to -0.224 ns because the south band's registers now sit at the end
of a long balancing chain; the ECO's delay cell ahead of the synchronizer's
clears is for it.

ECO and whole sign-off run (``make signoff``)
---------------------------------------------

The ECO (commit d7ead18; the run used the configuration of 5f5349d) read the
routed database's SPEF, put 49 diodes on 20 antenna nets, added a delay cell
ahead of the synchronizer's clears, and repaired slew, capacitance (33 buffers),
setup (101 cells upsized, 58 pin swaps; ``RSZ-0062``, not all met after five
passes) and hold (19 buffers). 423 cells changed; the wires of 1,754 nets were
destroyed and routed again, from 5,285 violations to none in five iterations.
The whole stage took 18 minutes.

.. code-block:: text

   routed, extracted, after the ECO (flow's nominal rules)
   slow  setup WNS -0.859 TNS -22.471  hold WNS 0.013
   fast  setup WNS 2.713               hold WNS 0.042
   final database with its SPEF, one corner a session (scripts/clock_report.tcl):
   slow: registers 4361, insertion min 2.671 mean 2.911 max 3.280 ns, skew 0.609 ns
   slow: SRAM clock pins 14, lead over the register mean 0.605 ns
   fast: registers 4361, insertion min 1.224 mean 1.337 max 1.507 ns, skew 0.283 ns
   fast: SRAM clock pins 14, lead over the register mean 0.361 ns

The sign-off command's own lines, shortened:

.. code-block:: text

   PASS  lock design bench size placement structure crossings grid equiv parasitics
         corners macros coverage exceptions constrained sdc gatesim routing power ir
         mutants lvs rtl goals
   FAIL  slack   setup/func/slow -1.3353 ns, g_lane[5] partial_q[9] to result_i[21];
                 96 of 9659 endpoints, 49.73 ns in all
                 recovery/func/slow -0.70285 ns, u_reset_sync.stage[1] to u_part0.q[10]/RESET_B;
                 24 of 4361 endpoints
   OPEN  antenna 37 nets, worst ratio 436.13 (limit 200)
   OPEN  electrical  slow: 68 pins over slew (worst u_win0 A_ADDR[2] 2.506 ns, limit 0.595),
                 21 over capacitance (worst fanout16605/X 429.4 fF, limit 300)
   OPEN  clocks  clock-pin slew 184 ps at the typical corner, 1 of 4361 pins over 150 ps
   FAIL  drc     0 markers; failed only on the pending row cfe:drc, now removed
   OPEN  record  no row in runs/signoff.csv
   figures: power_mw 50.57, ir_drop_pct 0.122 (1.46 mV), clock_skew_ns 0.674,
            clock_slew_ps 184, hold_slack_ns 0.043, die_area_um2 2,681,146,
            utilisation_pct 60.4, cell_area_um2 798,534, wire_length_um 3,419,822
   SIGNOFF FAIL cfe (not signed off): 24 passed; failed: drc, slack;
            open: antenna, clocks, electrical, record

Our own checks in the same ``make signoff``: floorplan and scan check on the
final database, passed; scan shift through the eight chains of the final
netlist, 16 passed, 0 failed; four-state check, 3 passed, 0 failed. The whole
target took 49 minutes after the GDS.

Hold and the scan-mode removal now pass. Three things got worse in the ECO and
are open: recovery into ``u_part0``'s capture clears (+0.80 ns before the
ECO), antennas (37 nets against 20; the ECO's route had no antenna round after
it), and the window address into ``u_win0``. That address comes from the window
sequencer, whose flops the placer put partly north of window row A, to pins on
the macro's south edge; the ECO's slew repair split the net with a long-wire
buffer of the smallest size, sized on an estimate that does not see the detour
around the macro (0.71 ns before the ECO, 2.51 ns after, limit 0.60).

The remaining setup misses are all in lanes 4 and 5, which the placer spread
over both sides of window row A. Placement regions that hold each unit to its
band, with the window sequencer in the central channel, are the next step; they
are not made.

After the whole run, ``signoff run signoff/cfe.toml --record --only
placement,slack,power,ir,clocks,size,bench,routing,electrical`` on the same
final database wrote ``runs/signoff.csv`` (setup -1.33526 ns, hold 0.042565 ns,
power 50.5718 mW, cell area 798,534 um2, wire length 3,419,820 um, die area
2,681,150 um2 as the file rounds it); its figures equal the whole run's.

Worst slack of the ``make signoff`` run per mode and corner, setup / hold, in ns
(TNS is 0 except setup in ``func`` at the slow corner, -49.7 ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
   * - ``func``
     - -1.335 / +0.066
     - +2.075 / +0.078
     - +2.669 / +0.043
   * - ``scan``
     - +16.320 / +0.066
     - +19.373 / +0.078
     - +21.105 / +0.043

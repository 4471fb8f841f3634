r40 to r44: release 1.6, antenna diodes at the SRAMs
====================================================

Release 1.5's GDS breaks the technology's cumulative antenna ratio on nets
into two window SRAMs, though the sign-off command's antenna check passed it:
that check reads the routed wires with ``check_antennas``, which does not add
an SRAM's own wire to its pins (up to 41% of the ratio of 200) and does not
see the diffusion of an SRAM output, which joins a net only through the
macro's metal. Release 1.6 puts an antenna diode on every SRAM input and
beside every gate that an SRAM output drives (``flow/diodes.tcl``), and reads
the final GDS with a strict antenna count of our own
(``scripts/antenna_strict.sh``). The same commits let ``make -j2 signoff``
run: it had started the clock report before the views had written the SPEF
that it reads (``FLW-0007``).

What ran
--------

- **r40**, a clean ``make signoff`` of ca8290e (release 1.5's build inputs)
  in a clean clone with an empty build folder (24 December 2026, 18:22 to
  20:30; from 18:56 at a lower priority beside the trials). Every database
  had r38's MD5 (final ``674483fbda8a6922b38afd393dde6e67``), **SIGNOFF
  PASS** (28 checks), ``make`` exited 0. The strict count on its GDS
  (``scripts/antenna_strict.sh``, 4 threads, 804 s) failed: 12 gates over
  220, all inside ``u_win0`` and ``u_win2``, from 230.0 to 238.6 on Metal4,
  and 2 gates in ``u_win1`` standing at 209.4 on Metal2 (excerpt below). This
  is the count's failure on a real bad input; ``make antenna-fault`` shows it
  on a small one in every CI run.
- **r41**, a trial of 3bbda7e in the main checkout's build folder, with
  r40's databases up to the power grid (same inputs), ``make -j2 signoff``.
  The tree stage crashed (signal 11 in ``cts::LatencyBalancer::buildGraph``):
  the placement stage had put diodes on the SRAMs' clock nets, and the tree
  builder takes every sink of a clock net for a register or a buffer
  (a854b45 gives the clock pins their diodes at global route). Started again
  at a854b45, it reached the end of the detailed route and stopped at
  ``route.tcl`` line 108 with ``invalid command name
  "_dir/logs/7_route_drc.rpt"``: the route script had been edited in that
  checkout while it ran, and OpenROAD reads a script as it runs it. Trials
  run in clones of their own since. Its global route showed the first
  design's weakness: of the 1,943 diodes placed ahead of repair, repair had
  moved most pins away from theirs, the route stage added 1,360 more, and
  605 pins and gates were left without a diode within reach.
- **r42**, a trial of c0d5d1e in a clone (diodes that follow their pins
  through repair and are locked once legalized), ``make -j2 signoff`` from
  r41's databases up to the power grid. Placement: 1,936 diodes, 970 put back
  on their pin's net after repair, 63 new ones on wire buffers that repair
  put on SRAM outputs, none without a diode within reach. The global route
  ended at -0.080 ns, and the detailed route stopped at once with
  ``DRT-0222 Pin wire11802/X is not visited by any guide``: fanout repair had
  given groups of diodes a buffer of their own, which drove nothing once the
  diodes were back on their pins' nets (30 such buffers at the tree stage).
  ba79126 removes such cells after every return of the diodes.
- **r43**, ``make -j2 signoff`` in a clone, from r42's databases up to the
  global placement (same inputs): ba79126 up to the routed database (21:10 to
  22:07), whose ECO stopped with ``FLW-0122
  u_part0.u_capture_gate.u_cell left its band again in legalization``; then
  f0fc7ef (a stray goes twice as deep and is legalized again) from the ECO
  on, in the same build folder (22:12 to 23:04). The strict antenna count
  passed with no marker at all, and every stage's diode check held, but
  **SIGNOFF FAIL**: the slow corner's setup missed by 0.301 ns after the ECO,
  and our view check failed on 740 tie cells that drove nothing. ``make``
  exited 2, now in the sign-off target and not in the clock report: the
  views, the clock and reset reports and every own check ran under
  ``make -j2``.

r43
---

The SRAM diodes through the stages (the flow's logs):

.. code-block:: text

   5_place   1,936 added, every one within reach; after repair 970 back on their pin's net,
             30 buffers that drove nothing removed, 63 added on wire buffers of SRAM outputs
   6_cts     118 back on their pin's net, none added, every site within reach
   7_1       212 back, 15 buffers removed, 30 added (7 at inputs: the clock nets of the 7 SRAMs,
             each net's A_CLK and A_BIST_CLK sharing one);
             u_win2's A_CLK and A_BIST_CLK have their diode 91.8 and 90.3 um away
   7_2_eco   36 back, 6 added; macro_out_112177/A (behind the ECO's buffer on
             u_part0.dout[18]) has its diode 84.8 um away
   final     2,035 SRAM diodes, 106 other antenna diodes

Worst setup slack at the slow corner, mode ``func``, in ns (the flow's own
figures, then the sign-off command's):

.. list-table::
   :header-rows: 1

   * - stage
     - r37 (release 1.5)
     - r43
   * - clock tree, after repair
     - +0.486
     - +0.091
   * - global route, after the antenna repair
     - +0.241
     - -0.106 (TNS -0.241)
   * - routed and extracted, before the ECO
     - +0.344
     - -0.093 (TNS -0.247)
   * - the ECO's repair, its own estimate
     - 
     - +0.023
   * - after the ECO, extracted
     - +0.321
     - -0.301 (TNS -3.476)
   * - sign-off, setup
     - +0.342
     - **-0.301** (19 of 9,562 endpoints, 3.474 ns in all)
   * - sign-off, hold
     - +0.0620
     - +0.0424

Every endpoint that misses is a register of lane 3's accumulator or result
(``g_lane[3].u_lane.accumulator_q[22]`` worst). On the routed database the
same endpoints missed by up to 0.09 ns; after the ECO their arrival is about
0.2 ns later, through ``_164316_`` (``sg13g2_xnor2_1``), whose output net
runs 130 um to ``_164320_`` and now loads it with 60 fF at 0.79 ns of slew
(0.687 ns of delay). The ECO repaired the path to +0.023 ns by its estimate
on the routed wires and then rerouted 50 nets; which of them lengthened that
net, or whether the router moved it as a neighbour, was not read. The
release 1.5 layout met the same paths with 0.34 ns to spare; r43's are worse
from the tree stage on, where hold repair met -0.599 ns before repair against
-0.390 in r37.

Other sign-off figures of r43: hold +0.0424 ns (fast), IR drop 0.0741% on
``VDD`` and 0.0651% on ``VSS`` (limit 0.5%), power 42.56 mW (goal at most
45.0), cell area about 886,300 um2, wire length 3.62 m, clock-pin slew 99.9 ps,
slew, capacitance and fanout met at every corner, DRC 0 markers, LVS and
routing passed, the command's antenna check passed. Own checks: floorplan
passed, scan shift 16 of 16, four-state 3 of 3, spares passed, the strict
antenna count passed (833 s), and the view check failed 2 of 39 items:

.. code-block:: text

   FAIL the SPEF annotates every driver with a load at the slow corner (sram_diode_1002_9966/L_HI; sram_diode_1003_9920/L_HI; ...)
   FAIL the SPEF annotates every driver with a load at the fast corner (...)

Tie-cell repair at placement gives each load of a tie net a tie cell of its
own, named after the load, so each diode of a tied SRAM input (``A_BM``,
``A_BIST_BM`` and the like) got one; once the diode was back on its pin's
net, that tie cell drove nothing. r43's final database holds 740 such cells.
aeecb4f removes tie cells that drive nothing with the buffers (on r43's final
database in a scratch session it took exactly those 740 and no spare cell);
r44 ran it to the global route. The spare check's 200 um measure counted them
as gates (farthest 179.1 um, ``sram_diode_1776_10372``).

r44: the head's flow to the global route
----------------------------------------

**r44**, ``make route-global`` of 3337b7e (aeecb4f's flow) in a clone, from
r43's databases up to the global placement (24 December 2026, 23:04 to
23:33), to see the tie-cell fix at work before the next full run. The
placement stage removed 770 cells that drove nothing after the diodes'
return (740 tie cells and 30 buffers), and every SRAM input and gate kept a
diode within reach through the global route (28 added there). Worst setup
at the slow corner: +0.274 ns after the tree stage's repair (r43: +0.091),
-0.004 ns (TNS -0.004) at global route after the antenna repair (r43:
-0.106); hold +0.048 ns there. The detailed route, the ECO and sign-off were
not run.

What did not run or was not checked
-----------------------------------

- These runs did not sign release 1.6 off: r43 missed setup after the ECO
  (above), and r44 took the fix of the tie cells to the global route only.
  r45 signed it off (:doc:`r45_r47_release_1_6`).
- The nets behind r40's failing gates are not named: the count reports the
  cell that holds a gate, and the routed wires of those nets were not read.
  ``flow/diodes.tcl``'s header names three ``A_BIST_ADDR`` nets with ratios
  of 232 to 240; that count was not made here.
- The diodes' reach (80 and 60 um) is the flow's own rule; the strict count
  of r43's GDS is what judged them, and three sites had their diode 85 to
  92 um away.
- The ECO's rerouted nets were not compared with the routed database's.
- r41's and r42's figures come from their logs up to where they stopped.
- ``runs/signoff.csv``: a sign-off command run in the main checkout during
  r41 (its log in that build folder: 24 December 2026, 18:55; what started it
  is not in the log) found no final database and wrote three ``cfe`` figures (``bench_cycles_per_estimate``,
  ``bench_latency_cycles``, ``synth_cells``) in place of r38's sixteen, as
  ``--record`` replaces a design's rows with the figures that its run measured; commit
  a854b45 carried that file. r38's rows are back; the file is written by
  ``make signoff`` in every checkout, and is committed only from the run that
  signs a release off.

r40's strict count
------------------

.. code-block:: text

   KLayout took 804 s, exit 0
   FAIL over 1.10 times the limit: gate at (477.41, 229.07) in u_win2.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist): 238.6 on Metal4, against 200
   FAIL over 1.10 times the limit: gate at (477.41, 655.98) in u_win0.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist): 238.4 on Metal4, against 200
   FAIL over 1.10 times the limit: gate at (457.52, 229.07) in u_win2.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist): 237.4 on Metal4, against 200
   FAIL over 1.10 times the limit: gate at (457.52, 655.98) in u_win0.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist): 235.0 on Metal4, against 200
   FAIL over 1.10 times the limit: gate at (477.41, 653.34) in u_win0.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist): 230.3 on Metal4, against 200
   FAIL over 1.10 times the limit: gate at (477.41, 233.52) in u_win2.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist): 230.0 on Metal4, against 200
   (each of these gates has a twin 1.81 um away with the same ratio)
   stands (within 1.10 times the limit): gate at (1622.43, 617.93) in u_win1.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist): 209.4 on Metal2, against 200
   strict antenna count: 12 gates over 1.10 times the limit, 2 standing within it, 0 other markers
   antenna (strict count): FAIL

The gates lie inside the macros, 376 and 396 um east of the west edge of
``u_win0`` and ``u_win2`` (both at x = 81.6 um), near their ``A_BIST_ADDR``
pins; the count names the cell that holds a gate, not the net. The ratio is
over the limit from Metal4 on, so up to Metal4 no diode or driver joins the
gates' side of those nets. The routed wires of the nets were not read here.

The diodes
----------

``flow/diodes.tcl`` finds every SRAM input on a net and every gate that an
SRAM output drives. Each gets an ``sg13g2_antennanp`` on its net, an input's
2 um outside the halo on the macro's edge nearest the pin and a gate's beside
the gate, unless a diode on the same net already lies within reach (80 um of
an input, 60 um of a gate, Manhattan). It is placed after the global
placement, ahead of repair and the trees; added on r40's tree-stage database
instead, 1,006 of 1,943 came to lie more than 60 um from their pins. Each
diode carries the name of its pin or gate (odb property
``cfe_diode_site``); after each stage's repair the diodes go back on their
pins' nets, buffers left driving nothing go, new pins and gates get new
diodes, and once legalized the diodes are locked in place. The tree stage
adds none on clock nets; the global route adds the SRAMs' clock pins.
The checks of the stages stop the placement stage when a site lacks a diode
within reach, and list such sites at the global route and in the ECO.
With one diode removed after the placement, the check stopped with
``FLW-0131 1 SRAM pins or loads without a diode:
u_grid.u_mem/A_DIN[16] (grid_wdata\[16\], nearest diode none)``.

r06 to r08: units fenced to their bands, planned reset trees
=============================================================

In r05 lanes 4 and 5 and the window sequencer lay on both sides of window row
A, and their nets detoured through its gaps. These runs hold every unit to its
band and were judged at global routing, on the RTL of commit 5a03017. None of
them went on to a detailed route that was kept.

Labels and fences
-----------------

Placement labels every standard cell with a band (``flow/bands.tcl``). The
units come from the synthesized hierarchy (``build/cfe/1_units.txt``, written
by ``flow/units.tcl`` from the canonical RTLIL), and each module has a band. A
band becomes a region with a group of its cells for global placement, and the
regions go once the cells are placed. The floorplan now sizes the bands from
the area of the cells that they hold, so the lanes band grew from 319 to 391 um
and the central channel shrank from 285 to 255 um; all four start at a padded
density of 0.65 to 0.70.

Four global placements stopped before one ran through:

.. code-block:: text

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
                    relative to minimum,and the HPWL has significantly worsened.
   [ERROR GPL-0307] (the same, in the south region only)
   [CRITICAL RSZ-2008] buffering pin _148412_/Y: wire step options empty

- The placer counts every placement blockage against each region's free area,
  wherever the blockage lies. The halo blockages (1.1 mm2) left every region
  with negative free area. They now go before global placement. Rows were
  already cut in the halos, and no region reaches into one.
- Timing-driven placement keeps the buffers of its repair passes, and these
  belong to no group: HPWL rose by 205% in one iteration.
- The south band's 153 cells filled 8% of it, so its overflow started below
  20% and rose as the other regions spread, which the placer takes for a
  diverging region. A band filled to less than half the target density now
  gets a region only as wide as its cells need at that density, centred on the
  die (192 um for the south band).
- With its repair passes virtual, timing-driven placement stopped on the reset
  net's driver (RSZ-2008). Placement is not timing-driven now. A trial with the
  passes virtual and the reset nets kept from repair ran through, but its
  global route was worse (table below), so it was not taken.

Labels that split a chain
-------------------------

The first labels went out in waves from the registers. After global routing
the worst path was a comparator in ``u_peak`` whose gates alternated between
the lanes band and the north band, crossing the small row six times:

.. code-block:: text

   _124459_ (1668.0, 1175.6) nand2_1 -> _124461_ (1639.2, 1164.2) nor2_1
   -> _124463_ (1645.9, 1383.5) inv_1 -> _124465_ (1633.4, 1383.5) nor3_2 ...
   u_peak.out_delay[9]  slack -3.170 ns (slow, global route)

The chain drives registers of ``cfe_result`` (north) and of ``cfe_peak``
(lanes) along its length, and waves from both ends met more than once. The
macros now seed the labels as well, single gates and then connected groups of
gates move to the band where fewer of their nets span two bands, and the result
queue moved to the lanes band with the peak unit. Nets crossing the small row
fell from 382 to 186. The partial store's write-issue logic then led: gates of
one drive (``nand2b_1``) drove 210 fF across window row A, which placement's
estimate did not see, and setup repair at global routing now covers it (the
last row of the table, with a margin of 0.2 ns; the flow takes 0.3 ns).

Results at global routing
-------------------------

Mode ``func``, slow corner, global-route parasitics, after the repair at global
routing and the second route. Crossings count the nets with pins on both sides
of a macro row on the globally placed database.

.. list-table::
   :header-rows: 1

   * - run
     - labels, placement
     - crossings small row / row A / row B
     - WNS (ns)
     - TNS (ns)
   * - r05
     - none
     - 232 / 324 / 98 (clock-tree database)
     - -1.549
     - n/a
   * - r06
     - waves from registers
     - 382 / 249 / 85
     - -2.865
     - -49.5
   * - r07
     - waves from registers and macros, refined
     - 340 / 222 / 55
     - -3.154
     - -11.6
   * - r07 trial
     - as r07, timing-driven (virtual)
     - 340 / 222 / 55
     - -3.796
     - -18.8
   * - r08
     - as r07, result queue in the lanes band
     - 186 / 222 / 55
     - -1.144
     - -8.8
   * - r08 trial
     - as r08, setup repair at global routing
     - 186 / 222 / 55
     - -0.104
     - -0.14

Global routing had zero overflow in every run, with at most six extra
iterations (r06), against 15 in r05.

Band-share check
----------------

``scripts/check_floorplan.tcl`` now requires that at least 95% of each unit's
registers and clock gates lie in its band. On r08's placement every unit has
100%. It fails, as it must, on a database placed from r06's floorplan without
the fences (and with r06's unit table): 22 of 35 units are under 95%, among them

.. code-block:: text

   FAIL u_control: 6 of 145 registers and gates in the lanes band
   FAIL u_cmd: 54 of 138 registers and gates in the north band
   FAIL u_window: 0 of 32 registers and gates in the central band
   FAIL g_lane[0].u_lane: 134 of 160 registers and gates in the lanes band

Reset trees
-----------

Each net that clears more than 64 registers gets a planned tree at placement
(``flow/reset_tree.tcl``): 3,944 sinks under 569 buffers and 415 under 62.
Recovery at the slow corner and removal at the fast corner, mode ``func``,
placement parasitics, r08:

.. code-block:: text

   == before the reset trees: reset  recovery slow -530.975  removal fast 5.149
   == after the reset trees: reset  recovery slow 4.388  removal fast 0.571
   == after repair_design: reset  recovery slow 4.388  removal fast 0.572

Scan chains
-----------

In r08 the stitcher ended chain 1 on the reset synchronizer's first stage,
which the flow refuses, because that stage would then drive a port in mode
``func``. The last two flops of such a chain now trade places:

.. code-block:: text

   chain 1: u_reset_sync.stage\[1\]$_DFF_PN0_ now ends the chain, after the synchronizer's first stage
   scan chain lengths: 546 546 546 546 546 546 546 539

Not done here
-------------

No run was routed in detail and kept, and none was signed off. The trial
runs were made from copies of the flow in folders of their own, not from a
commit.

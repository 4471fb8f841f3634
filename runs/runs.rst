Runs
====

One row per run that decided something. Timing is mode ``func`` at the slow
corner with 5% OCV and 250 ps setup uncertainty, from the flow's own estimate at
the stage reached, except where a row names the sign-off command (extracted
parasitics). Hold is the worse of the two corners. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`r01_first_synthesis`
     - 227de3f
     - synthesis (unplaced timing)
     - -7.8
     - n/a
     - not run
     - not run
     - not run
     - 707,000 (hierarchical trial)
   * - :doc:`r02_first_placement`
     - f895e42
     - detailed placement
     - +0.030
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 594,321 synthesized
   * - :doc:`r03_first_full_pass`
     - 6e33d45
     - routed, GDS, whole sign-off run
     - -4.869 (sign-off)
     - -494.8 (sign-off)
     - -0.085 (sign-off)
     - 0 after extra iterations
     - 0 router violations; KLayout deck not finished
     - 594,321 synthesized
   * - :doc:`r04_chip_copies`
     - e6e7fea
     - global route
     - -2.190
     - -189.9
     - -0.091
     - 0 after extra iterations
     - not run
     - 606,231 synthesized
   * - :doc:`r05_bands_and_clock`
     - 391bdec
     - global route
     - -1.549
     - -81.3
     - +0.020
     - 0 after 15 extra iterations
     - not run
     - 611,513 at floorplan
   * - :doc:`r05_bands_and_clock`
     - bdbf909, ``make ECO=0``
     - routed, GDS, whole sign-off run
     - -3.302 (sign-off)
     - -160.9 (sign-off)
     - -0.023 (sign-off)
     - 0
     - 0 markers
     - 797,296 placed
   * - :doc:`r05_bands_and_clock`
     - 5f5349d, ``make signoff``
     - routed, ECO, GDS, whole sign-off run
     - -1.335 (sign-off)
     - -49.7 (sign-off)
     - met (sign-off)
     - 0
     - 0 markers
     - 798,534 placed
   * - :doc:`r06_band_fences` (r06)
     - b20de6b
     - global route, repair at global route
     - -2.865
     - -49.5
     - -0.008
     - 0 after 6 extra iterations
     - not run
     - 611,513 at floorplan
   * - :doc:`r06_band_fences` (r07)
     - trial of d32fde1's labels, result queue north
     - global route, repair at global route
     - -3.154
     - -11.6
     - +0.034
     - 0
     - not run
     - 611,513 at floorplan
   * - :doc:`r06_band_fences` (r08)
     - d32fde1
     - global route, repair at global route
     - -1.144
     - -8.8
     - -0.007
     - 0
     - not run
     - 611,513 at floorplan
   * - :doc:`r09_closure_run`
     - 872527b (RTL 623cdf5)
     - routed, ECO, GDS, whole sign-off run
     - -1.853 (sign-off)
     - -4.077 (flow's extraction)
     - +0.047 (sign-off)
     - 0
     - 0 markers
     - 614,561 at floorplan
   * - :doc:`r10_corner_capacitance`
     - 42f14d2 (RTL 623cdf5)
     - routed, extracted; stopped in the ECO by the session's end
     - -1.753 (flow's extraction, capacitance scaled per corner as sign-off scales it)
     - -22.236 (same)
     - -0.085 (same)
     - 0
     - not run
     - 614,561 at floorplan
   * - :doc:`r11_fitted_estimate`
     - d3dbba5 (RTL 623cdf5)
     - global route; the detailed route was stuck at 4 violations when the session ended
     - -1.793 (global route, estimate fitted to the extraction)
     - -9.493 (same)
     - +0.014 (same)
     - 0
     - not run
     - 614,561 at floorplan
   * - :doc:`r12_north_band`
     - 2ab52b3 (RTL 623cdf5), clean ``make signoff``
     - global route; routed (0 violations after 22 passes, 0 antennas); ECO's incremental global route not converged
     - -1.897 (global route, estimate fitted to the extraction); -3.075 routed and extracted
     - -10.756 (global route); -44.198 (routed)
     - +0.073 (global route)
     - 0
     - not run in this run
     - 614,561 at floorplan
   * - :doc:`r12_north_band`
     - 2ab52b3, ``make signoff ECO=0`` on the clean run's routed stages
     - final database without the ECO, GDS, views, whole sign-off run
     - -3.075 (sign-off)
     - -44.2 (sign-off)
     - met; removal in mode scan -0.071 (sign-off)
     - 0
     - pass
     - 921,051 placed
   * - :doc:`r13_eco_trials`
     - ab7162d, the ECO stage on a copy of r12's routed database (trial C)
     - ECO's detailed route; stopped at 2,241 violations after nine passes
     - -1.423 (repair's own estimate on the extraction)
     - not read
     - not read
     - 4,365 (incremental global route, congestion allowed)
     - not run
     - not read
   * - :doc:`r13_eco_trials`
     - 7aeff4f (two-cycle shift paths, port buffers and reset delay cell at global route) on r12's clock-tree database
     - global route with repair rounds and antenna diodes, three threads
     - -0.333 (global route)
     - -0.556 (global route)
     - +0.056 (global route)
     - 0
     - not run
     - not read
   * - :doc:`r14_release`
     - b941349 (RTL 623cdf5), release 1.0: clean ``make signoff``, stopped as its ECO began, then ``make signoff ECO=0`` in the same build folder
     - final database without the ECO (byte for byte r12's), GDS, views, whole sign-off run
     - -3.075 (sign-off)
     - -44.2 (sign-off)
     - met; removal in mode scan -0.071 (sign-off)
     - 0
     - pass
     - 921,051 placed
   * - :doc:`r15_head_flow`
     - 5cb7338: clean ``make signoff``, stopped in the detailed route
     - global route (twelve threads); detailed route stopped at pass 39 with 5 Metal2 spacing violations
     - -0.477 (global route)
     - -0.507 (global route)
     - +0.079 (global route)
     - 0
     - 5 router violations
     - not read
   * - :doc:`r16_central_channel`
     - 5cb7338 with the central channel's routing weight (1.2) and second placement (as a9060b6), on r15's synthesized netlist
     - global route on three threads, detailed route on twelve, final database
     - -0.081 (own extraction; +0.057 at global route)
     - -0.127 (own extraction)
     - +0.048 (own extraction)
     - 0
     - 0 router violations
     - not read
   * - :doc:`r17_clean_a9060b6`
     - eb03059 (flow of a9060b6, ``ECO=0``): clean ``make signoff``
     - final database without the ECO; clock-tree, global-route and routed databases byte for byte r16's
     - +0.057 (global route)
     - 0 (global route)
     - +0.042 (global route)
     - 0
     - 0 router violations after 8 passes
     - not read
   * - :doc:`r18_eco_trim`
     - the ECO of 00e5e80 (trial 1) and ebf8b4c (trial 2) on r17's routed database
     - ECO's detailed route, 0 violations after 4 passes in both trials
     - +0.088 (own extraction after trial 2; -0.062 after trial 1)
     - 0 (trial 2)
     - +0.047 (own extraction)
     - n/a (incremental)
     - 0 router violations
     - not read
   * - :doc:`r19_sram_steps`
     - 3024d25: clean ``make signoff``, stopped as the detailed route began
     - global route with three repair rounds and antenna diodes
     - -0.558 (global route)
     - -1.773 (global route)
     - +0.079 (global route)
     - 0
     - not run
     - not read
   * - :doc:`r20_eco_on_r17`
     - e6e3bca: ``make signoff`` on a copy of r17's build up to the routed database (stages unchanged), then the ECO, final stage and sign-off
     - final database with the trim ECO, GDS, views, whole sign-off run
     - +0.079 (sign-off)
     - 0 (sign-off)
     - +0.047 (sign-off)
     - 0
     - pass
     - 913,494 (sign-off)
   * - :doc:`r21_clean_e6e3bca`
     - e6e3bca, moved to 8be66fb during the detailed route: clean ``make signoff``, stopped as the ECO's detailed route began
     - routed database byte for byte r17's; ECO repair as r20's
     - -0.081 (own extraction, before the ECO)
     - -0.127 (own extraction, before the ECO)
     - +0.048 (own extraction)
     - 0
     - 0 router violations
     - not read
   * - :doc:`r22_clean_76aadce`
     - 76aadce (flow stages of e6e3bca): clean ``make signoff`` from an empty build folder
     - final database, GDS, views, own checks, whole sign-off run: SIGNOFF PASS
     - +0.079 (sign-off)
     - 0 (sign-off)
     - +0.047 (sign-off)
     - 0
     - pass
     - 913,494 (sign-off)
   * - :doc:`r23_clock_tree`
     - 80af64c (trials in clones before it)
     - clock tree and global route on r22's placement, ten trees; L is the flow of 80af64c
     - +0.190 (L, after repair at global route)
     - 0
     - +0.030 (L)
     - 0
     - not run
     - clock cells 28,223 (L, against 85,926)
   * - :doc:`r24_r25_power` (r24)
     - 1ad222e
     - clean ``make signoff``; SIGNOFF FAIL on clock-pin slew only (225.19 ps, 5 pins)
     - +0.145 (sign-off)
     - 0
     - +0.0056 (sign-off)
     - 0
     - 0 markers
     - 851,130; 41.73 mW
   * - :doc:`r24_r25_power` (r25)
     - a3ddcbe
     - ``make signoff`` from the ECO on r24's routed database; SIGNOFF PASS, release 1.2
     - +0.241 (sign-off)
     - 0
     - +0.0056 (sign-off)
     - 0
     - 0 markers
     - 851,191; 41.74 mW

   * - :doc:`r26_clean_a3ddcbe`
     - a3ddcbe
     - clean ``make signoff`` from an empty build folder; SIGNOFF PASS, release 1.2 (the same ``signoff.csv`` as r25)
     - +0.241 (sign-off)
     - 0
     - +0.0056 (sign-off)
     - 0
     - 0 markers
     - 851,191; 41.74 mW
   * - :doc:`r27_r30_sram_pin_rows` (r27)
     - a3ddcbe's flow, the first row outside each SRAM's halo blocked over its width
     - global route
     - -0.300
     - -2.418
     - +0.073
     - 0
     - not run
     - not read
   * - :doc:`r27_r30_sram_pin_rows` (r28)
     - 192d694 (the row blocked over the address and control pins)
     - ``make signoff`` from global placement on; SIGNOFF FAIL, antenna only (2 nets)
     - +0.266 (sign-off)
     - 0
     - +0.028 (sign-off)
     - 0
     - 0 markers; 2 nets over the antenna ratio
     - 855,878; 42.04 mW
   * - :doc:`r27_r30_sram_pin_rows` (r29, r30)
     - 192d694, 7e2e20a
     - clean runs stopped in detailed routing (global route as r28's)
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
   * - :doc:`r31_r32_spares` (trial)
     - 55efe73 (spare modules)
     - clean run stopped in detailed routing: CI's scan-shift build failed on the netlist (tie nets named as their cells)
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
   * - :doc:`r31_r32_spares` (r31)
     - 658c700 (64 spare modules)
     - clean ``make signoff``; SIGNOFF PASS, 28 checks; the spare check (36 cells beyond 200 um) and the view check (4 items on the spares) failed
     - +0.141 (sign-off)
     - 0
     - +0.0256 (sign-off)
     - 0
     - 0 markers
     - 865,140; 41.82 mW
   * - :doc:`r31_r32_spares` (r32, release 1.3)
     - 5185ff1 (70 spare modules over each band's width)
     - clean ``make signoff``; SIGNOFF PASS, 28 checks; every own check passed
     - +0.186 (sign-off)
     - 0
     - +0.0265 (sign-off)
     - 0
     - 0 markers
     - 866,762; 41.81 mW
   * - :doc:`r33_r34_release_1_4` (r33)
     - 4a7f29b (release 1.3's flow, later records)
     - clean rebuild to the final database, every stage with r32's MD5
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - 866,762
   * - :doc:`r33_r34_release_1_4` (r34, release 1.4)
     - 36df618, then a2b9083 before the ECO (beat sequence number, metal-only ECO)
     - clean ``make -j2 signoff``: release 1.3 rebuilt with r32's MD5, the ECO on it; SIGNOFF PASS on ``cfe_1_4``, 29 checks; every own check and the counter's mutants passed
     - +0.186 (sign-off)
     - 0
     - +0.0267 (sign-off)
     - 0
     - 0 markers
     - 866,762; 41.84 mW
   * - :doc:`r33_r34_release_1_4` (r35)
     - 4274bef (``signoff`` recipe builds release 1.3's GDS)
     - ``make -j2 signoff`` in r34's build folder, every stage unchanged; SIGNOFF PASS on ``cfe_1_4``, 29 checks, r34's figures
     - +0.186 (sign-off)
     - 0
     - +0.0267 (sign-off)
     - 0
     - 0 markers
     - 866,762; 41.84 mW
   * - :doc:`r36_r39_release_1_5` (r36)
     - working tree of a8998b0 (release 1.5 sources)
     - ``make finish`` and the sign-off command alone; every check passed but ``record`` (against release 1.3's record)
     - +0.342 (sign-off)
     - 0
     - +0.0620 (sign-off)
     - 0
     - 0 markers
     - 868,753; 42.25 mW
   * - :doc:`r36_r39_release_1_5` (r37)
     - a8998b0
     - clean ``make signoff``; SIGNOFF PASS, 28 checks, but our floorplan check failed (``u_part0`` 31 of 33 in its band); not signed off
     - +0.342 (sign-off)
     - 0
     - +0.0620 (sign-off)
     - 0
     - 0 markers
     - 868,753; 42.25 mW
   * - :doc:`r36_r39_release_1_5` (r38, release 1.5)
     - 74cc83f (the ECO returns a unit's strays to its band)
     - ``make signoff`` in r37's build folder, from the ECO on; SIGNOFF PASS, 28 checks, every own check passed
     - +0.342 (sign-off)
     - 0
     - +0.0620 (sign-off)
     - 0
     - 0 markers
     - 868,753; 42.28 mW
   * - :doc:`r36_r39_release_1_5` (r39)
     - 74cc83f
     - clean ``make signoff``, every database with r38's MD5; SIGNOFF PASS, 28 checks, every own check passed
     - +0.342 (sign-off)
     - 0
     - +0.0620 (sign-off)
     - 0
     - 0 markers
     - 868,753; 42.28 mW
   * - :doc:`r40_r43_release_1_6` (r40)
     - ca8290e (release 1.5's build inputs)
     - clean ``make signoff``, every database with r38's MD5; SIGNOFF PASS, 28 checks; the strict antenna count on its GDS failed (12 gates over 220 in ``u_win0`` and ``u_win2``)
     - +0.342 (sign-off)
     - 0
     - +0.0620 (sign-off)
     - 0
     - 0 markers
     - 868,753; 42.28 mW
   * - :doc:`r40_r43_release_1_6` (r41)
     - 3bbda7e, then a854b45
     - ``make -j2 signoff`` from r40's power grid; the tree stage crashed on diodes on SRAM clock nets, then the detailed route's script was edited under the run (stopped at its end)
     - +0.117 (global route)
     - 0
     - +0.181 (global route)
     - 0
     - not run
     - not read
   * - :doc:`r40_r43_release_1_6` (r42)
     - c0d5d1e
     - ``make -j2 signoff`` from r41's power grid; the detailed route stopped with DRT-0222 on a buffer that drove nothing
     - -0.080 (global route)
     - -0.100
     - +0.177 (global route)
     - 0
     - not run
     - not read
   * - :doc:`r40_r43_release_1_6` (r43)
     - ba79126 to the routed database, f0fc7ef from the ECO on
     - ``make -j2 signoff``; SIGNOFF FAIL (setup), the strict antenna count passed with no marker, the view check failed on 740 tie cells that drove nothing
     - -0.301 (sign-off)
     - -3.474
     - +0.0424 (sign-off)
     - 0
     - 0 markers
     - about 886,300; 42.56 mW
   * - :doc:`r40_r43_release_1_6` (r44)
     - 3337b7e (aeecb4f's flow)
     - ``make route-global`` from r43's global placement; 770 cells that drove nothing removed at placement
     - -0.004 (global route)
     - -0.004
     - +0.048 (global route)
     - 0
     - not run
     - not read
   * - :doc:`r45_r47_release_1_6` (r45)
     - 30a7d77 (aeecb4f's flow)
     - ``make -j2 signoff`` from r44's global route; SIGNOFF PASS, 28 checks, release 1.6; the strict antenna count passed (0 over 220, 4 standing)
     - +0.0352 (sign-off)
     - 0
     - +0.0528 (sign-off)
     - 0
     - 0 markers
     - 880,534; 42.44 mW
   * - :doc:`r45_r47_release_1_6` (r46)
     - aeecb4f's flow with a trial ECO that pushes neighbours aside
     - the ECO alone, on r43's routed database; not adopted
     - -0.112 (after the ECO)
     - -0.287
     - +0.038 (after the ECO)
     - 0
     - not run
     - not read
   * - :doc:`r45_r47_release_1_6` (r47)
     - 0311d9b (30a7d77's build inputs)
     - clean ``make -j2 signoff`` from an empty build folder; SIGNOFF PASS, 29 checks (the lock compared); every database byte for byte r45's
     - +0.0352 (sign-off)
     - 0
     - +0.0528 (sign-off)
     - 0
     - 0 markers
     - 880,534; 42.44 mW

Release records
---------------

- :doc:`release_1_1`: release 1.1 (commit 76aadce, run r22), its hand-off views with sizes and MD5s.
- :doc:`release_1_2`: release 1.2 (commit a3ddcbe, run r26), its hand-off views with sizes and MD5s.
- :doc:`release_1_3`: release 1.3 (commit 5185ff1, run r32), its hand-off views with sizes and MD5s.
- :doc:`release_1_4`: release 1.4 (commit 4274bef, runs r34 and r35), its hand-off views with sizes and MD5s.
- :doc:`release_1_5`: release 1.5 (commit 74cc83f, run r38), its hand-off views with sizes and MD5s.
- :doc:`release_1_6`: release 1.6 (commit 30a7d77, runs r45 and r47), its hand-off views with sizes and MD5s.

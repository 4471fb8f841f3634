r14: the release run of commit b941349
======================================

r14 is ``make signoff`` on a clean clone of commit b941349 with an empty build
folder, started at 08:29. The flow's stages at that commit are r12's, with
parasitics set for a session's own corners (commit 555a2ed) and an ECO stage
that routes without layer adjustments (b941349), so the run was meant to show
whether that ECO finishes. Its trials on copies of r12's routed database (see
:doc:`r13_eco_trials`) showed during the run that the ECO's detailed route
stalls, so make was stopped at 12:25, as soon as the ECO stage began (its
extraction session, which writes nothing that a later stage reads), and
``make signoff ECO=0`` was started in the same clone and build folder. Make
took every stage up to the routed database as built (their content stamps
matched) and finished that database without the ECO.

The stages ran as in r12, to the byte: ``7_route.odb`` and ``8_final.odb`` have
the same MD5 as r12's (``ac97fa93...`` and ``a10d4a3d...``). Synthesis to the
routed database took 3 hours 56 minutes (global route 09:04 to 09:23, detailed route to 12:25, zero
violations after 22 passes, one antenna round of 29 nets). Mode ``func``, slow
corner, the flow's own extraction: -3.075 / -44.198 ns, hold +0.178 ns (fast
+0.048 ns).

Sign-off
--------

``signoff run signoff/cfe.toml -j 8 --record``, from 12:28 to 13:30 (its DRC
check 3,740 s), gave the same verdict and figures as r12's run without the
ECO, and its ``--record`` wrote the same ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL cfe (not signed off): 25 passed; failed: slack, clocks; open: electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   slack setup/func/slow_1p08V_125C fail -3.0751 ns, u_aligner.shift[1] to u_aligner.used[122];
     78 of 9556 endpoints miss, by 44.2 ns in all
   slack removal/scan/fast_1p32V_m40C fail -0.070653 ns, rst_n to u_reset_sync.stage[0]/RESET_B
   clocks slew/func/typ_1p20V_25C fail 190.74 ps (at most 150), g_despreader[4]...accumulator_i[6]/CLK
   electrical port_buffers fail 67 ports meet logic with no buffer or pad between

r12's sign-off had also failed the goals check, on a pending row for the die
area that no longer failed; that row was gone at b941349, and goals passed. The
lock check was not applicable in the clone, which has no locked limits beside
it; ``signoff lock`` in the working checkout passed (0 of 1 locked files
missing or changed).

Our own checks on the same database: the views' read-back check passed 39 of
39 (the views are byte for byte r12's), the floorplan and band-share check
passed, the scan shift through the final netlist passed 16 of 16 and the
four-state check 3 of 3. The clock report gave insertion 2.927 / 3.204 /
3.522 ns and skew 0.596 ns at the slow corner, 1.282 / 1.403 / 1.533 ns and
0.251 ns at the fast, and the SRAM branch 0.356 and 0.269 ns ahead of the
register mean. On the final database with its extraction, the reset report gave
recovery +2.858 ns in mode ``func`` and +18.895 ns in ``scan`` at the slow
corner, and removal +0.466 ns in ``func`` and -0.035 ns in ``scan`` at the fast
corner (sign-off: -0.071 ns).

What was not run: the ECO stage (see above), metal fill (the top's fill run
must cover the block), and the hold margins at the ports, which were last read
in r05.

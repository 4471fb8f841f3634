r13: the ECO on r12's routed database, and two cycles for the aligner's settings
================================================================================

The ECO stage
-------------

In r10 and r12 the ECO's incremental global route never ended. Reading the
global router showed why. On a routed database it counts every routed wire
as an obstruction and then takes the layer adjustment off what is left, so the
rerouted nets met a fraction of the tracks that the detailed route had left
free. We tried the ECO on copies of r12's routed database (``7_route.odb`` and
its extraction, commit 2ab52b3's stages), the first three times on twelve
threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - repair's own estimate
     - nets losing their wires
     - global route
     - detailed route
   * - A (commit b941349)
     - no layer adjustment in the ECO session, the route may end congested
     - -1.946 ns, 746 cells changed
     - 2,766
     - 914 nets rerouted in about ten minutes, overflow 5,138
     - 29,164 violations after the first pass (8 min 39 s); stopped in the second
   * - B
     - as A, five congestion iterations, clock-pin buffers
     - -1.946 ns, 755 cells changed
     - 2,791
     - stopped after eight minutes, for trial C
     - not reached
   * - C (commit ab7162d)
     - as B, port buffers, the settings clock moved up its delay chain, and only nets whose
       pins or cells changed lose their wires
     - -1.423 ns, 939 cells changed
     - 906
     - 1,036 nets rerouted, overflow 4,365
     - 24,224, 5,620, 5,072, 2,634, 2,335, 2,310, 2,265, 2,247, 2,241 after passes 1 to 9;
       stopped at 09:41

Two more trials ran on three and four threads beside the release run's
detailed route, with the head's flow files (the two-cycle exception below
included):

- D: as C, and after the global route the wires of every net whose guides it
  had moved were destroyed too (5,320 nets beyond the 844 that the repair
  touched). Repair's own estimate reached -0.417 ns (``u_bist.bist_fail[2]``).
  The detailed route went 20,931, 4,883, 4,350, 1,909 and then stayed at about
  1,655 from the eighth to the tenth pass, 1,369 of them Metal4 shorts. It was
  stopped at 12:13.
- E: as C, with the nets on the SRAMs' pins and the cells on those nets kept
  from repair (``set_dont_touch``, 1,936 nets and 2,395 cells). repair_design
  stopped at once with RSZ-3006, because a kept register was the load of
  another net that it had to buffer.

Trial D's markers, written after every pass, place the stall: all but 68 of
its 1,437 markers in the tenth pass lie between x = 300 and 700 um and y = 0
and 300 um, around ``u_win2``'s pins, where about twenty nets each meet the
macro's supply straps or the macro itself on Metal4 some sixty times. Most of
those nets are ones that repair made (``net3347``, ``net3956`` and so on), and
one, ``_069593_``, ends on a pin of ``u_win2``. Which pins the others serve,
and why their guides cross the macro, was not read. Trial C's detailed route
stalled in the same way;
its ninth pass left these:

.. code-block:: text

   Viol/Layer      Metal4   Via4 Metal5
   Cut Spacing          0     24      0
   Metal Spacing      297      0    106
   Short             1670      0    150

It was stopped at 09:41 to give the machine to the release run's detailed
route. The global router also rerouted nets that had kept their wires (1,036
nets rerouted against 906 that lost wires in C), which trial D ruled out as the
cause. The ECO stage
therefore still does not finish, and ``make signoff`` now finishes the routed
database without it (``ECO=1`` runs it). The reset synchronizer's delay cell
and the port buffers, which only the ECO made, now go in at global route,
ahead of the one detailed route, and the clock-pin buffers after the first
global route. None of this has been routed yet.

The ECO's parts on their own, in trial C's session:

- port buffers: 70 ports, every output that met logic and ``res_ready``,
  ``rst_n`` and ``scan_mode``; five result bits tied low were left alone
- clock pins over 0.15 ns at the slow corner (the flow's extraction): two leaf
  nets of ``g_despreader[4]``, 4 and 3 registers, each group given an
  ``sg13g2_buf_4``. The same pins read 0.228 ns at the slow corner and 190.7 ps
  at sign-off's typical corner; the next pins read 0.161 ns and passed.
- the settings clock gate ``u_aligner.u_gate_settings`` moved up its chain of
  eight delay buffers by 0.519 ns at the slow corner. Paths into the settings
  registers had +3.785 ns. With the exception below this step has no purpose,
  so the flow no longer takes it.

Two cycles from ``shift`` to ``used``
-------------------------------------

r12's worst paths (-3.075 ns at the slow corner, 51 of its 78 failing
endpoints) run from ``u_aligner.shift`` through the barrel shifter into the
window flags ``u_aligner.used``. ``shift`` loads only at the end of a cycle in
which ``start`` is high, and ``used`` never loads at the next edge, because a
start waits for the committed lane work and the new span's first group reaches
``row_emit`` four edges later. Commit 88bc5ad gives these paths two cycles in
mode ``func`` (``set_multicycle_path -setup 2`` and ``-hold 1``, from the 4
``shift`` registers to the 352 ``used`` registers). A bench check under
``CFE_INTERNAL_CHECKS`` (``make bench-internal``) fails a run on a ``used``
load in the cycle after a start. On the RTL it passed 12 of 12 runs, with 88
starts checked and 4 edges at the fewest in every run. A copy of the RTL with
``row_emit`` also raised by ``start`` failed all twelve runs on this check.

On r12's routed database and extraction the patterns match exactly 4 and 352
cells, and the worst path gets a two-cycle required time:

.. code-block:: text

   Startpoint: u_aligner.shift[1]$_DFF_PN0_   Endpoint: u_aligner.used[122]$_DFF_PN0_   Corner: slow
                                       13.736   data arrival time
                              16.276   16.276   clock clk (rise edge)
                                       18.799   data required time
                                        5.063   slack (MET)

Mode ``func`` at the slow corner then reads -1.799 ns (``u_win0.q[26]`` to
``used[122]``, a true one-cycle path through the same shifter) and -11.36 ns
in total over 31 endpoints, against -3.075 and -44.20. Next come
``u_bist.bist_fail[2]`` (-1.305 ns), ``used[218]`` (-0.901 ns), the
despreaders' sums from ``u_code_gen.chips`` (-0.678 ns) and
``u_control.slot_overrun`` (-0.629 ns). Hold on the shift paths is still
checked at the launching edge (+0.651 ns at the fast corner). No run of the
flow has used the exception yet.

r27 to r30: rows kept free at the SRAMs' pins
=============================================

The ECO buffers SRAM pins over their limits just outside the macro halo
(``repair_macro_inputs`` and ``repair_macro_outputs`` in ``flow/eco.tcl``),
and its legalization keeps every other cell where it is, so a new buffer goes
to the nearest free sites. In r22 the rows below ``u_grid``'s SRAM were 91 to
99% full by then, and its four input buffers stood 163 to 178 um from their
pins; in r26 (release 1.2) its three stood 86.0 to 94.4 um from theirs. The
nearest row outside the halo is 30.24 um from the SRAM (31.68 um above the
lower window row). These runs keep that row free until the ECO.

r27 and r28 ran the flow of release 1.2 (a3ddcbe) with only the change
named, beside the clean run r26, on 15 cores. The change did not make a
release: r28 failed sign-off on antennas, six antenna rounds did not repair
that, and the commit that adds this record takes both flow changes out
again, so the flow is release 1.2's.

r27: the row over each SRAM's whole width (global route only)
-------------------------------------------------------------

A hard placement blockage over the first row outside the halo along each
SRAM's pin edge (the side nearer its signal pins), over the SRAM's width,
made at the end of global placement, after the north band and the central
channel are placed again, because the placer counts every blockage against
each region's area. Detailed placement then moves the cells out of it (largest
move 36.0 um against 13.5 um without it); repair, the tree and the global
route's legalizations keep out of it.

At global route (``make route-global``, 19:38 to 20:01):

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (no blockage)
     - r27 (whole width)
     - r28 (address and control pins)
   * - setup WNS before repair / after, slow
     - -0.138 / +0.190 ns
     - -0.193 / **-0.300** ns, TNS -2.418
     - -0.138 / +0.204 ns
   * - repair rounds
     - 1
     - 3
     - 2
   * - hold after repair, slow / fast
     - +0.030 / +0.033 ns
     - +0.205 / +0.073 ns
     - +0.093 / +0.081 ns
   * - delay cells
     - 430
     - 628
     - 687
   * - clock cells
     - 1,172, 28,223 um2
     - 1,173, 28,247 um2
     - 1,182, 28,441 um2
   * - register skew at the tree stage, slow / fast
     - 0.366 / 0.157 ns
     - not read
     - 0.544 / 0.188 ns
   * - register skew after repair at global route, slow / fast
     - 0.562 / 0.170 ns
     - 0.709 / 0.246 ns
     - 0.635 / 0.221 ns

r27's misses were in lane 1's accumulator and result registers
(``g_lane[1].u_lane.accumulator_q[20]`` -0.208 ns on placement estimates,
with propagated clocks), from ``g_lane[3].u_lane.twiddle_first`` through the
adder chain. That logic stands at y = 1,145 to 1,195 um, right below the
blocked row at 1,198.26 to 1,202.04 um under ``u_part1``. Not taken on.

r28: the row over each SRAM's address and control pins
------------------------------------------------------

The same blockage, only over the x span of each SRAM's address and control
pins (every signal pin but ``A_DIN``, ``A_DOUT``, ``A_BM`` and their BIST
twins), 20 um either side: about 72 um per SRAM, for example x = 1,574.97
to 1,647.10 um under ``u_grid``. The ECO removes the seven blockages before
it buffers, and fails if it does not find one per SRAM.

``make signoff`` from global placement on (20:13 to 22:27; stages up to the
power grid copied from r27's build folder, the same content): the ECO put
``u_grid``'s three input buffers (``A_BIST_ADDR[7]``, ``A_BIST_EN``,
``A_BIST_WEN``) 34.2, 34.0 and 35.8 um from their pins, in the kept row.
Of the seven output buffers, those of ``u_part0`` and ``u_win1`` stand 35.4 to
38.5 um from their pins, and ``u_win0``'s three 64.9 to 72.8 um, outside the
kept span.

The sign-off command gave **SIGNOFF FAIL** on one check, ``antenna``: two
nets over the ratio of 200, ``net7220`` on Metal4 at
``u_win2.u_capture_gate.u_cell/GATE`` (203.30) and ``net4922`` on Metal2 at
``u_sample_in.write_row[7]``'s D pin (216.42). The ECO's three antenna rounds
had found 4, 1 and 1 nets, and the route after the third left these two. Every
other check passed (27): setup +0.266 ns (``u_sample_in.count[3]`` to
``u_cmd.check_expired``), recovery +0.253 ns, hold +0.028 ns at the fast
corner (``bist_addr[0]`` to ``u_bist.mem_addr[0]``), clock-pin slew 89.75 ps,
power 42.04 mW, cell area 855,878 um2, IR drop 1.11 mV (0.093%) on ``VDD``.
Own checks: ``make check-views`` 39 passed, 0 failed.

Commit 192d694 holds this change.

r29: stopped
------------

A clean ``make signoff`` of 192d694, started at 21:58, was stopped in
detailed routing at 22:27, when r28's verdict came: its databases up to the
global route had r28's MD5s (``6_cts.odb`` 473c90a5..., ``7_1_global_route.odb``
4df575ac...), so it would have met the same antenna miss.

Six antenna rounds, on r28's routed database
--------------------------------------------

Commit 7e2e20a allowed up to six antenna rounds after each detailed route
instead of three (the rounds stop as soon as no net is over the ratio). Its
ECO, run alone on r28's routed database and extraction (22:29 to 23:23, beside
r30), found 4, 1, 1, 2, 1 and 1 nets over the ratio in its six rounds and ended
with one, ``net4922`` at ``u_sample_in.write_row[7]``'s D pin, 210.13 on
Metal2 against 200. More rounds do not converge on it.

Read from its wire on that database: ``net4922`` runs from ``wire4923``, an
``sg13g2_buf_8`` at y = 1,124 um, on Metal4 down to y = 813.5 um and then on
Metal2 for 233.1 um down the gap between the two window SRAMs of row A
(x = 868.3 um, the SRAMs end at 866.56 and start at 1,000.8 um) to the D pin
at y = 576.7 um. The seven diodes that the rounds put on the net stand by the
pin, but their stubs join the net through Metal3, so, as far as the wire
shows, none of them is joined to the Metal2 wire at the pin while only Metal2
exists, and none counts against that layer's ratio. The antenna rounds only
add diodes and reroute; they do not move such a wire to another layer. This
is the flow's weakness, not the kept rows': r26's ECO without them met 2, 1
and 0 nets in its rounds, and the same can happen to any net that the ECO's
route lays on Metal2 along that gap.

r30: stopped
------------

A clean ``make signoff`` of 7e2e20a, started at 22:29, was stopped in its
detailed route's first antenna round at 23:25: its global route had r28's MD5
(``7_1_global_route.odb`` 4df575ac...), and its detailed route, which needed
three rounds in r28, and its ECO would be those of the run above.

Outcome
-------

- Rows kept free over the SRAMs' address and control pins bring the ECO's
  SRAM input buffers to 34 to 36 um from their pins (r28; r26: 86 to 94 um),
  with setup, hold and power within their limits (setup +0.266 ns, hold
  +0.028 ns, 42.04 mW).
- They are not in the flow: the one run that took them to sign-off failed its
  antenna check, for a cause that is the ECO's antenna repair. Before they go
  in again, the ECO needs a repair for a net whose diodes cannot reach the
  layer that is over the ratio (a jumper to a higher layer, or a diode joined
  on that layer), and a clean ``make signoff`` with it.

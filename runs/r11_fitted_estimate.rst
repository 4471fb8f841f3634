r11: the estimate fitted to the design's own extraction
=======================================================

Diagnosis on r10's databases
----------------------------

r10's routed and extracted database read -1.753 ns at the slow corner where
its global route, timed on the platform's ``setRC.tcl`` values, had read
-0.298 ns. To find out which layer the estimate misjudges, each routed signal
net's length on Metal2 to Metal5 and its count of vias were read from r10's
``7_route.odb`` (``scripts/rc_lengths.py``) and set against the net's total
capacitance and resistance in the flow's own SPEF of the same database
(``scripts/rc_fit.py``; ``make rc-fit`` runs both). A least-squares fit over
the 52,472 nets of more than 5 um gives:

.. code-block:: text

   layer    fitted C    setRC.tcl C    fitted R     setRC.tcl R
   Metal2   0.125 fF/um   0.169          0.43 ohm/um   2.54
   Metal3   0.179         0.183          0.44          1.54
   Metal4   0.162         0.166          0.44          0.63
   Metal5   0.191         0.086          0.44          0.68
   via      0.17 fF       -              20.0 ohm      2.0
   mean over the routed length, vias included: 0.183 fF/um, 2.53 ohm/um

So the platform's values put Metal5, which carries 22% of the routed length
and most of the long nets, at less than half of what the rules extract. The
other layers are close on capacitance, and the resistances of the platform's
table are too high, with the via's too low.

With the fitted values set for each corner (capacitance scaled by 1.12 and
0.88 as before), r10's global-route database (``7_1_global_route.odb``, after
its repair and antenna diodes) was routed globally again and timed:

.. code-block:: text

   estimate            slow setup WNS / TNS      hold (slow)
   setRC.tcl values    -0.354 / -1.283 ns        +0.093 ns
   fitted values       -1.211 / -3.470 ns        -0.014 ns
   routed, extracted   -1.753 / -22.236 ns       -0.076 ns

and, net by net, the fitted estimate's SPEF against the extraction:

.. code-block:: text

   estimated  0 to  5 fF: 27,298 nets, extracted/estimated 0.71 in total
   estimated  5 to 10 fF: 11,444 nets, 0.90
   estimated 10 to 20 fF:  8,193 nets, 1.03 (90th percentile 1.27)
   estimated 20 to 50 fF:  7,000 nets, 1.06 (1.27)
   estimated 50 to 100 fF: 1,843 nets, 1.05 (1.27)
   estimated over 100 fF:  1,092 nets, 1.02 (1.25)

The nets that set the slack are now estimated without bias in total, with a
quarter more capacitance on one net in ten. The worst routed paths still read
worse than the estimate (``u_aligner.used[346]``: -1.753 routed, -0.276
estimated), because the nets on them are the ones that the detailed route
lengthened most: on that path each net extracts 1.2 to 1.5 times its fitted
estimate. The clock tree reads close as well: register insertion 3.374 ns
estimated against 3.314 ns extracted (3.552 on ``setRC.tcl``), SRAM lead
0.420 against 0.504 ns.

Clock insertion
---------------

Read on r10's routed database at the slow corner: the register tree's
insertion is about 3.3 ns, of which 1.5 ns on the path into
``u_cmd.check_expired`` are fifteen ``delaybuf_*`` (``sg13g2_buf_16``) that
the tree builder put in series between the root, the band roots and the
band's register tree to balance it against deeper branches. With 5% OCV, every
path whose launch and capture branches part near the root pays for that
padding twice. r11's tree stage reports the same mechanism: the tree builder's
latency balancing for ``clk`` inserted 162 delay buffers (CTS-0033, CTS-0036),
and register insertion came to 3.276 to 3.835 ns at the slow corner. Walking
each register's clock path back to the port on r11's tree database, by band
and clock gate:

.. code-block:: text

   branch                       registers  delay buffers  cells from the port
   central, gated                   1,922      0 to 11          19 to 25
   central, not gated                  44        15                28
   lanes, gated                     1,963      6 to 12          21 to 26
   lanes, not gated                    82        15                28
   north, gated / not gated      101 / 133   13 to 17 / 15     26 to 28
   south, gated / not gated        60 / 5     14 / 22          26 / 30

The one branch without padding is ``u_aligner.u_gate_window``'s: its 352
registers (the window and ``used`` flags) spread over the central channel, and
the tree under the one clock gate is 20 cells deep from the port. Every other
branch is padded to match it, by up to 1.5 ns. Splitting that gate's
registers among several clock gates by place, so that each gated tree stays
local, would shorten the whole tree; it was not tried in r11.

Trials at global route
----------------------

Three clean clones went from synthesis to global route side by side, each on
the fitted estimate (commit 6eca9fe and its variants):

- Gain-based fanout buffering (``repair_design -buffer_gain 4.0``, commit
  6eca9fe and variant 664edbd): the installed OpenROAD reports the option as
  deprecated (RSZ-0149) and stops with EST-0104 (inconsistent parasitics
  state). Both clones stopped at placement; the setting is empty from
  a09764e on.
- Global-route adjustments of 0.65 on Metal2 and 0.5 on Metal3 (a09764e): the
  first global route had no overflow, but read -1.575 ns and hold -0.584 ns at
  the slow corner (364 hold buffers went onto the window SRAMs' data inputs,
  whose clock the new route made late: SRAM lead 0.136 ns, 0.467 after the
  tree), and the new route after the first repair round was still taking
  congestion iterations after 50 minutes (GRT-0273, non-default rules taken off
  clock nets). Stopped.
- The earlier adjustments, 0.4 on Metal2 and 0.3 on Metal3 (d26ddeb): the first
  global route read -0.733 / -1.892 ns (hold -0.135 ns), with no overflow. The
  first repair round reached -0.284 ns, but the new route put
  ``u_cmd.check_expired`` at -3.223 ns, and after the second round the stage
  ended at -2.272 ns. On the saved database the path runs from
  ``u_sample_in.count[9]`` through an ``sg13g2_xnor2_1`` into 110 fF at 1.42 ns
  of slew and an ``sg13g2_nand2_1`` into 107 fF at 1.22 ns: only the first
  round had repaired slew. The ``sg13g2_nand2_1`` (``_150011_``) stood at
  y = 1,187 um, under the small SRAM ``u_part1``, while its driver and its only
  load stood in the north band at y = 1,383 to 1,391 um: a legalization had
  moved it across the macro row, about 200 um from its nets. The rest of the
  comparison spreads over 600 um of the north band (x = 663 to 1,257 um).

Commit d3dbba5 repairs slew and capacitance in every round, with up to three
rounds. r11 went on from the clone of d26ddeb: its global-route stage ran again
on that clone's tree database, since the stages up to the tree read the same
files in both commits (the stamps of ``make`` compare their content).

The north band
--------------

The comparison into ``u_cmd.check_expired`` is the worst path at every stage.
Its cells lie in the north band, which the floorplan made 36.4 um high (the
band floor, 35 um): nine rows over the core's 1,832 um. At floorplan the
band's padded cells filled 0.38 of it; on r11's global-route database the
cells above y = 1,340 um cover 37,106 um2, about 70% more, and they sit in the
middle of the band. Cell area per 100 um of the band, on the first trial's
global-route database:

.. code-block:: text

   x    0- 600 um:  3 to 45%
   x  600-1200 um: 88 to 91%
   x 1200-1400 um: 79%
   x 1400-1900 um:  0 to 39%

The placer's target density (0.75 with the cells' padding) lets the band's
cells gather where their nets pull, and the buffers that repair adds later
have nowhere to go but further along the row or, as ``_150011_`` did, across a
macro row. In nine rows a logic cone cannot gather in two dimensions, so the
comparison's 27 gates zigzag over 600 um of the band (x = 650 to 1,257 um on
r11's database). The design review's plan was a north band of about 70 um.
One trial of a taller north band ran beside r11 (branch ``north70``, commit
29b1327, a floor of 70 um for the north band alone, from synthesis): the
north band came to 70.5 um and the lanes and central bands to 376.1 and
236.3 um, whose padded cells then filled 0.71 and 0.73 of them (0.67 and 0.70
in r11). The north band, filled to only 0.20, got a placement region narrowed
to 462.8 um at the die's centre. After the tree's repair setup read -0.141 ns
(r11: +0.078 ns). The first global route did not converge: after 99 extra
congestion iterations, with the non-default rule taken off a clock net
(GRT-0273), it was stopped to free the cores for r11's route. So a taller north
band taken from the other bands at this die size costs routability; padding
the north band's cells, so that placement spreads them over the band's length
without taking height from the lanes, was tried next, on r11's power-grid
database with the flow's band fences and global placement in a scratch
session, reading the north band's cell area per 100 um afterwards:

- ``set_placement_padding -instances`` of 6 sites on each of the north band's
  cells: the same histogram as without it, to the tenth of a percent (52 to 64%
  between x = 600 and 1,400 um, 16 to 21% west of it). Global placement takes
  only its own ``-pad_left`` and ``-pad_right``, which pad every cell.
- A partial placement blockage over the north band's region at a maximum
  density of 45% and of 65%: global placement diverged both times (GPL-0305),
  as the placer counts a blockage against every region.

So none of the three ways tried spreads the north band's cells, and none is in
r11. A second placement of the north band alone, or a floorplan whose small
macro row leaves the north band's gaps where its nets go, are what remains to
try.

The run
-------

r11 is ``make signoff`` on the flow of commit d3dbba5. Its stages up to the
clock tree come from a clean clone of d26ddeb (empty build folder, started
21:05); d3dbba5 changes only ``flow/route.tcl``, so ``make`` ran the
global-route stage again from that clone's tree database and went on from
there (22:07). Mode ``func``, slow corner, the flow's own timing on the fitted
estimate:

.. code-block:: text

   placement, after repair_design (8,186 buffers)     -2.167 / -169.445 ns
   placement, after repair_timing (77 chained buffers removed)
                                                      -0.005 / -0.005
   tree, before repair                                -1.299 / -23.576, hold -0.452
   tree, after repair (303 chained buffers removed, 453 hold cells)
                                                      +0.078 / 0, hold +0.081
     register insertion 3.276 / 3.522 / 3.835 ns (skew 0.559), SRAM lead 0.467 ns
     utilization 64.6%
   global route                                       -0.733 / -1.892, hold -0.135
   round 1 (240 + 11 buffers, 195 + 8 resized, 6 hold)  -3.223 / -18.515
   round 2 (84 + 17 buffers, 77 hold)                 -1.879 / -5.734
   round 3 (64 + 25 buffers, 14 hold)                 -1.790 / -5.203
   antenna diodes                                     -1.793 / -9.493, hold +0.014
   overflow 0 at every route; 5,022,374 um of global route

The detailed route on twelve threads: pin access 5 min 41 s, passes 0 to 3 in
18.7, 14.8, 14.6 and 9.2 minutes (28,630, 12,048, 10,988 and 903 violations),
then 375, 215, 188 and 40 violations, and 4 (two shorts and two spacing
violations on Metal2) from the 18th pass on. At 01:45 it was in its 46th pass,
still at 4, with the limit at 64 passes and three antenna rounds to follow, so
it could not reach the ECO and sign-off before the session's end.

Trial: clock gates shared out by place
--------------------------------------

Branch ``gatesplit`` (commit 887a123, on the flow of d3dbba5) clones every clock gate that
drives more than 100 registers before the tree and shares its registers among
the clones west to east: ``u_aligner``'s window and previous gates (352 and
336 registers, four gates each), ``u_sample_in``'s row gate (256, three) and
``u_partial_store``'s serial gate (160, two). It ran the tree stage and the
global-route stage on r11's placed database, in a scratch folder:

.. code-block:: text

                                   r11              with the gates shared
   delay buffers (CTS-0036)        162              133
   after the tree, slow corner:
     register insertion mean/max   3.522 / 3.835    3.057 / 3.237 ns
     register skew                 0.559            0.418 ns
     SRAM lead                     0.467            0.615 ns
     setup before repair           -1.299 / -23.6   -1.146 / -36.1 ns
     setup after repair            +0.078           +0.027 ns
     hold cells                    453              298
   first global route              -0.733 / -1.892  -0.822 / -2.899 ns
     register insertion mean       3.357            2.899 ns, skew 0.493 (0.623)
   after repair round 1            -3.223           -0.981 ns
   after repair round 2            -1.879           -3.395 / -32.234 ns

The shared gates shorten the tree by about half a nanosecond and cut a third
of the hold cells. The repair rounds at global route are unstable either way:
a round that leaves the design near -1 ns comes back from its new route
between -1.9 and -3.4 ns. The full new route after each round, with the
legalization of the round's buffers in the crowded north band, is the first
suspect; an incremental route of the changed nets would keep the others'
routes. Neither change is on main.

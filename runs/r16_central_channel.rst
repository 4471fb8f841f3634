r16: the central channel's wires, and room for them
===================================================

r16 asks why r12's routed database reads about 1.2 ns worse at the slow corner
than its global route, and tries a floorplan and placement change at global
route and then in detail. Its analyses run on r12's databases (byte for byte
r14's); its trials on a scratch clone of commit 5cb7338 with the change, three
threads a stage up to the global route, with r15's synthesized netlist copied
in (the RTL and synthesis settings are the same). The second trial was then
routed in detail, finished and signed off as it stood.

Where the routed wires differ from the global route
---------------------------------------------------

``scripts/wire_gap.tcl`` writes every signal net's wire capacitance at the slow
corner, once from r12's global-route database routed again with the flow's
layers and adjustments (``WIRE_GAP_MODE=estimate``) and once from its routed
database with the flow's extraction (``extracted``). ``scripts/wire_gap.py``
sums the nets with at least 10 fF of estimated wire by band:

.. code-block:: text

   band            nets   estimate  extracted   ratio
   north            547     17.3 pF     16.3 pF   0.943
   small row        140     10.9 pF     10.6 pF   0.972
   lanes           8300    243.2 pF    233.5 pF   0.960
   window row A     136     21.6 pF     21.9 pF   1.014
   central         9504    360.1 pF    409.8 pF   1.138
   window row B     114     11.5 pF     11.2 pF   0.975
   south            126      4.6 pF      3.9 pF   0.847

Only the central channel's nets come out longer than the global route had
them, by 14% over the band and by 22 to 23% in its densest 100 x 200 um
tiles (x 400 to 800 um, y 300 to 400 um, above window row B's pins). The
slow-corner paths that miss are there: on the path from ``u_win0.q[26]`` to
``u_aligner.used[122]`` every net in the shifter's gates is 1.2 to 1.65 times
its estimate (``u_aligner.row[26]`` 53.8 to 89.0 fF), and on the BIST compare
into ``bist_fail[2]`` the net of ``fanout5457`` (an ``sg13g2_buf_2``) went from
105 to 401 fF, 1,739 um of wire for a 448 um box. 62 nets of over 20 fF came
out more than 1.6 times their estimate, all of them with their pins in the
channel; one with a 476 um box took 1,994 um of wire, 817 um of it along the
south edge of window row B.

``scripts/route_use.py`` gives the routed track use by strip on r12's routed
database (signal wire over the length of that layer's tracks, halos counted
with the band):

.. code-block:: text

   strip          height   Metal2   Metal3   Metal4   Metal5
   north          66.4 um       9%      24%       3%       9%
   small row     118.8 um       3%       0%       4%       0%
   lanes         458.8 um      27%      37%      11%      10%
   window row A  191.3 um       2%       0%       5%       0%
   central       307.6 um      31%      52%      29%      49%
   window row B  191.3 um       2%       0%       3%       0%
   south          64.3 um       3%      12%       1%       4%

The global route estimated 360 pF of wire in the channel against 243 pF in the
lanes band, which holds 1.6 times its cells. The window bus runs the whole
width of the channel to the eight despreaders, and both window rows' pins face
it. Over the macro rows no signal wire runs: Metal5, the only layer free there,
runs east-west like the rows.

Could the global route see it?
------------------------------

A capacity reduction over the channel alone (y 304 to 552 um), on top of the
flow's layer adjustments, was tried on r12's global-route database so that the
global route's wires would detour where the detailed route's did: Metal2 0.7,
Metal3 0.6, Metal4 and Metal5 0.45, and then 0.3, 0.3, 0.2 and 0.2. Both
started the router's overflow iterations and had not ended them after 15
iterations (stopped). The flow's own global route already needs 12 to 16 of
those iterations in each round (r15). The channel's capacity is used up, so
the remedy is more room, not a different estimate.

The change
----------

``flow/floorplan.tcl`` counts the central channel's cells 1.2 times when the
bands share the core's height, and ``flow/place.tcl`` places the channel's
cells a second time on their own, at their padded density plus the placement
margin, as it already did for the north band. The channel gets 277.9 um
instead of 247.6 um (lanes 368.6 um instead of 398.8 um); padded densities are
0.62 and 0.73, where r15 had 0.70 and 0.67.

Trial 1 had the weight at 1.3 and no second placement. The lanes band's 0.75
set a target density of 0.80, and the placer packed the channel's cells into
its middle at about that density and left its first and last 150 um nearly
empty (cell area per 100 um tile, ``5_place.odb``), so the wires gained little
room. Its global route still read +0.033 ns after the antenna diodes, with 5
to 6 overflow iterations a round. Trial 1's make was stopped during the tree
stage; the global-route stage that had already begun from its tree database
finished on its own, and these are its figures.

Trial 2 is the change as committed. Against r15, which is the same flow
without it (figures from r15's own logs, twelve threads):

.. code-block:: text

                                         r15 (5cb7338)      trial 2
   channel / lanes band height           247.6 / 398.8 um   277.9 / 368.6 um
   clock skew, slow corner, global route 0.652 ns           0.482 ns
   first global route, slow setup        -0.234 ns          -0.323 ns
   repair rounds                         3                  1
   after the antenna diodes, slow setup  -0.477 / -0.507    +0.057 / 0
   after the antenna diodes, fast hold   +0.083 ns          +0.050 ns
   overflow iterations a round           12 to 16           6
   global-route usage (gcell edges)      1,889,805          1,815,514
   Metal4 / Metal5 demand                76,771 / 122,156   61,403 / 109,154
   clock-pin buffers at global route     3                  4
   estimated wire, central channel       401.0 pF           339.5 pF
   estimated wire, lanes band            336.1 pF           355.5 pF
   estimated wire, all bands             813.4 pF           760.5 pF

The estimated wire is ``scripts/wire_gap.tcl``'s estimate mode on each
global-route database, summed by the band of each net's mean pin position.
Trial 2's channel holds 15% less wire on 10% more height. All units stayed in
their bands (100% of labelled cells). The trial ran on three threads, where the
flow pins twelve, so its global route can differ a little from what
``make`` gives.

Trial 2 routed in detail
------------------------

Trial 2's global-route database was then routed in detail with the flow's
detailed-route step (``ROUTE_STEP=detail flow/route.tcl``) on twelve threads,
from 16:26 to 18:36, sharing the cores with r15's detailed route until 18:24.
It reached zero violations in eight passes, where r15 stood at five after 39
and r12 needed 22:

.. code-block:: text

   main route       23972 9432 8591 393 7 2 2 0
   antenna round 1  34 nets over the ratio, then 1855 205 134 0
   antenna round 2   5 nets, then 611 55 42 0
   antenna round 3   1 net, then 224 18 13 0
   antennas after the route: 0 nets over the ratio

The flow's extraction step (``ECO_STEP=extract flow/eco.tcl``) and a timing
session on the flow's corners gave, in mode ``func`` (our own timing session,
not the sign-off command):

.. code-block:: text

   == routed, extracted
   slow  setup WNS -0.081 TNS -0.127  hold WNS 0.084 TNS 0.000
   fast  setup WNS 2.781 TNS 0.000  hold WNS 0.048 TNS 0.000

The two endpoints that miss are ``u_control.slot_overrun[1:0]``: from the
window sequencer's ``row`` register in the central channel through 20 gates and
three ``sg13g2_buf_8`` across window row A to the lanes band, with the capture
clock 0.34 ns earlier than the launch. r12's routed database read -1.799 ns on
the same exception set (31 endpoints). The global route's +0.057 ns became
-0.081 ns, where r12's became 1.2 ns worse. By band, ``scripts/wire_gap.py``
now gives 1.044 for the central channel (r12: 1.138) and 0.982 for the lanes
band (0.960), and ``scripts/route_use.py``:

.. code-block:: text

   strip          height   Metal2   Metal3   Metal4   Metal5
   north          66.4 um       9%      25%       3%      11%
   small row     118.8 um       3%       1%       4%       0%
   lanes         428.6 um      28%      40%      14%      14%
   window row A  191.3 um       2%       0%       5%       0%
   central       337.9 um      28%      45%      14%      33%
   window row B  191.3 um       2%       0%       2%       0%
   south          64.3 um       3%       4%       1%       2%

Clock (``scripts/clock_report.tcl``): insertion 2.860 / 3.070 / 3.363 ns and
skew 0.504 ns at the slow corner, 1.144 / 1.216 / 1.319 ns and 0.176 ns at the
fast; the SRAM branch 0.348 and 0.236 ns ahead. Utilization 64.9%. The same
session's ``report_check_types`` against the flow's own limits (slew 0.75 ns,
fanout 6) and the kit's capacitance limits listed: five SRAM BIST pins over
their slew limit (worst ``u_grid`` ``A_BIST_WEN`` 0.48 ns against 0.38 at the
slow corner; ``u_win2`` ``A_BIST_DIN[51]`` and ``[59]`` 0.61 against 0.60),
``u_win1`` ``A_DOUT[44]`` just over its 0.06 pF, 26 other pins between 0.75
and 0.80 ns (the kit allows 2.51), and 48 nets over a fanout of 6, nine of them
over the kit's 8 (9 and 10 loads), after the antenna rounds added diodes. The
floorplan and band-share check passed on the final database (``u_bist`` 63 of
64, ``u_result`` 173 of 177, every other unit whole in its band).

Sign-off of the trial
---------------------

The trial's routed database was finished with the flow's finish step
(``FINISH_FROM=7_route flow/finish.tcl``, 18:37 to 18:44) and streamed to GDS
with the Makefile's stream recipe, and ``signoff run signoff/cfe.toml -j 8
--record`` ran on it in the trial's folder from 18:47 to 19:35 (its DRC check
2,889 s):

.. code-block:: text

   SIGNOFF OPEN cfe (not signed off): 26 passed; open: slack, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   slack setup/func/slow_1p08V_125C fail -0.081258 ns, u_window.row[1] to
     u_control.slot_overrun[1]; 2 of 9556 endpoints miss, by 0.1267 ns in all
   electrical slew/func/slow_1p08V_125C fail 3 pins over; worst
     u_grid.u_mem/A_BIST_WEN 0.6685 ns (at most 0.5952), u_win2.u_mem/A_BIST_DIN[51] 0.6127 ns
   electrical capacitance/func/slow_1p08V_125C fail u_win1.u_mem/A_DOUT[44] 65.67 fF (at most 64)
   electrical slew/func/typ and fast: u_grid.u_mem/A_BIST_WEN, A_BIST_ADDR[0] (the same in mode scan)
   clocks slew/func/typ_1p20V_25C pass 108.09 ps (at most 150)
   slack hold/func/fast pass +0.048 ns; removal/scan/fast pass +0.008 ns (rst_n to u_reset_sync.stage[0])
   ir drop/VDD pass 0.0845 %, drop/VSS 0.0819 %
   power total pass 55.54 mW
   drc, lvs, routing, antenna, goals, mutants, gatesim, equiv: pass

OPEN means that all that failed is on the pending list, whose rows now give
these figures. Against r14 the slack, clock-pin slew, removal, port-buffer and
capacitance misses are gone or smaller; removal in mode ``scan`` passes by only
8 ps at the fast corner. The ``--record`` wrote the trial folder's
``runs/signoff.csv`` (setup -0.081258 ns, hold 0.008154 ns, power 55.54 mW,
cell area 913,240 um2, wire 3,654,520 um); the project's ``runs/signoff.csv``
keeps r14's, the last clean run. The views, the scan shift through the final
netlist and the four-state check were not run on the trial.

Not run
-------

The trial is not a clean ``make signoff``: its stages up to the tree ran on
three threads, the flow pins four, and its global route on three where the
flow pins twelve. A clean run of the committed flow comes next.

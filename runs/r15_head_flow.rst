r15: a clean run of commit 5cb7338, stopped in the detailed route
=================================================================

r15 is ``make signoff`` on a clean clone of commit 5cb7338 with an empty build
folder, started at 14:07. It was to route the flow that follows release 1.0
for the first time: the two-cycle exception on the aligner's ``shift`` paths,
the reset synchronizer's delay cell, a buffer at each port that meets logic and
buffers ahead of clock pins whose estimated slew is high, all at global route
(commits 88bc5ad and 7aeff4f), with the ECO stage off.

Stages
------

Synthesis to the tree database took 39 minutes (14:07 to 14:46) (tree 0.608 ns of skew at the
slow corner, SRAM branch 0.478 ns ahead). The global-route stage (14:46 to
15:01, twelve threads) buffered 84 ports and put three buffers ahead of clock
pins estimated over 0.11 ns (``g_despreader[4]``'s accumulator clock, two
nets, and ``u_partial_store``'s serializer clock):

.. code-block:: text

   == after global route
   slow  setup WNS -0.234 TNS -0.354  hold WNS -0.141 TNS -3.839
   == after repair at global route, round 1
   slow  setup WNS -0.315 TNS -0.547  hold WNS 0.013 TNS 0.000
   == after repair at global route, round 2
   slow  setup WNS -0.022 TNS -0.022  hold WNS 0.074 TNS 0.000
   == after antenna repair
   slow  setup WNS -0.477 TNS -0.507  hold WNS 0.079 TNS 0.000
   fast  setup WNS 2.741 TNS 0.000  hold WNS 0.083 TNS 0.000

The router needed 12 to 16 overflow iterations in each of its global routes
before it reached zero overflow.

The detailed route started at 15:01. Its violations after each pass:

.. code-block:: text

   27792 11448 10492 1504 422 251 142 60 59 40 40 10 10 10 10 10 11 7 7 6 6 5 5 5 ...

From the 22nd pass on it stood at 5 Metal2 spacing violations, and at 18:24,
in the 39th pass (of at most 64), the run was stopped. By then r16 had shown
that the central channel's tracks are used up, and commit a9060b6 gives the
channel more room; r16's trial of that change routed to zero violations in
eight passes. r15 left no routed database, so it has no extracted timing and
no sign-off figures. Between 16:26 and 18:24 it shared the cores with r16's
trial (24 threads on 15 cores), which slowed both but changes neither's
result at a fixed thread count.

What r15 decided: the flow of 5cb7338 is not routed further; the next full run
is of a9060b6 or later.

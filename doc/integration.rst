Integration notes
=================

Mulhouse-CFE is delivered as a hard block for the demodulator top: GDS, LEF,
Liberty at the slow and fast corners, the final netlist, SPEF and the SDC of
both modes. The README says which of these views have been built so far.

Placement and pins
------------------

The three streams leave on the north edge in the canceller's pin order, west to
east: ``smp_``, ``cmd_``, ``res_``, each bus least significant bit first, so the
block can sit directly south of its cancellation engine. Clock, reset, scan and
SRAM test pins are on the south edge, with ``clk`` in the middle. Signal pins
are on Metal4. The block uses Metal1 to Metal5
for signals; TopMetal1 and TopMetal2 carry its power grid, and the supply pins
``VDD`` and ``VSS`` are its TopMetal2 stripes. The top must not route signals
over the block on Metal5 or below.

Clock
-----

``clk`` is the only clock, 122.88 MHz. Inside the block the seven SRAM macros
hang on a branch about 0.5 ns ahead of the register tree. The block's timing
views include its own insertion delay, and every stream port is registered
next to its pin except ``res_ready``, which reaches the output queue's pop
through a short path.

Timing views
------------

``make handoff`` writes the Liberty views from the routed database and its
extracted parasitics, each corner in an OpenROAD session of its own, so that
the fast view cannot take the slow corner's clock-to-output. The views are
written without the clock port's driving cell, which would otherwise count into
every arc and make hold at the top look better than flat timing shows. The SDC
written beside them is the functional constraint set as read for that session.

Port budgets
------------

.. list-table:: Port budgets in mode ``func`` (8.138 ns)
   :header-rows: 1

   * - ports
     - direction
     - outside the block
     - inside the block
   * - ``smp_data``, ``smp_valid``
     - in
     - 3.3 ns
     - 4.588 ns
   * - ``smp_ready``
     - out
     - 3.3 ns
     - 4.588 ns
   * - ``cmd_data``, ``cmd_last``, ``cmd_valid``
     - in
     - 3.7 ns
     - 4.188 ns
   * - ``cmd_ready``
     - out
     - 3.7 ns
     - 4.188 ns
   * - ``res_data``, ``res_valid``
     - out
     - 4.1 ns
     - 3.788 ns
   * - ``res_ready``
     - in
     - 4.1 ns
     - 3.788 ns
   * - ``bist_*``, ``scan_in_*``
     - in
     - 3.3 ns
     - 4.588 ns
   * - ``bist_fail``, ``scan_out_*``
     - out
     - 3.3 ns
     - 4.588 ns

.. list-table:: Port budgets in mode ``scan`` (40 ns)
   :header-rows: 1

   * - ports
     - direction
     - outside the block
     - inside the block
   * - every port
     - in and out
     - 16 ns
     - 23.75 ns

Reset and test
--------------

``rst_n`` may be asserted at any time and is released through the block's own
synchronizer. In mission mode ``scan_mode``, ``scan_en`` and ``bist_en`` must be
tied low. Scan uses eight chains (``scan_in_0`` to ``scan_in_7``, ``scan_out_0`` to
``scan_out_7``) shifted at 25 MHz with ``scan_mode`` and ``scan_en`` high. The SRAM
test sequence is given in the interface document.

Power
-----

The static IR drop budget of the requirements is 3% of the supply per rail for
the whole chip. The block's share must be agreed with the top, because the drops
of the levels add: the block is signed off with its supply fed at its TopMetal2
stripes, and the figure it reaches is in the README.

Integration notes
=================

Mulhouse-CFE is a hard block of 1,866.95 x 1,436.11 um for the demodulator top,
which places four instances, one per beam channel, each directly south of its
own cancellation engine. The block has one clock, ``clk``, at 122.88 MHz, and
one supply pair, ``VDD`` and ``VSS``. These notes give what the top needs to
place, power, clock and time the instances.

The figures are release 1.3's. They come from run r32, a clean
``make signoff`` of commit 5185ff1 from an empty build folder, whose final
database met every check of the sign-off command (README, *Sign-off*), and
from ``make clock-report`` and ``make check-views`` in the same run. Release
1.3 keeps release 1.2's outline, pins, supply, SRAM places and clock tree plan
and adds the spare cells of the section *Spare cells*. Release 1.2's figures
are those of run r26 (commit a3ddcbe); where a figure below is older, it names
its run. Release 1.4 is release 1.3 with a metal-only change, and its last
section gives what differs, from run r34 (commit 4274bef's inputs); every
figure before it holds for release 1.4 too, within the changes it lists.

Views
-----

``make handoff`` writes the views into ``build/cfe/handoff`` from the final
database (``VIEWS_DB``, by default ``build/cfe/8_final.odb``), each in an
OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``cfe.gds``
     - the layout with its filler cells (``sg13g2_fill_1`` to ``_8``), streamed by KLayout
       with the kit's cell and SRAM layouts, without metal fill
   * - ``cfe.lef``
     - the abstract, with the die as ``SIZE``, every signal pin on Metal4 at the edge,
       ``VDD`` and ``VSS`` on TopMetal2, and obstructions over the whole outline on
       Metal1 to Metal5 and on the block's TopMetal1 supply wires
   * - ``cfe.v``
     - final netlist, without supply pins and filler cells
   * - ``cfe_pg.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell and as ports
       (``write_verilog -include_pwr_gnd``), for the top's LVS
   * - ``cfe.spef``
     - parasitics extracted by OpenRCX from the routed database, at the rules'
       nominal capacitance
   * - ``cfe_slow.spef``, ``cfe_fast.spef``
     - the same parasitics for the slow and fast corners: ``*C_UNIT`` is 1.12 pF and
       0.88 pF, so the capacitance is the nominal figure times 1.12 and 0.88
   * - ``cfe_slow.lib``, ``cfe_fast.lib``
     - timing models of mode ``func`` at 1.08 V, 125 C and at 1.32 V, -40 C (the
       SRAMs' fast view is the kit's 1.32 V, -55 C one, the only fast corner it has)
   * - ``cfe_func.sdc``, ``cfe_scan.sdc``
     - the constraints of each mode as OpenROAD resolved them, readable on
       ``cfe.v`` alone

The platform has one extraction rules file, with a single process corner. The
slow and fast corners take its capacitance times 1.12 and 0.88, as the
sign-off extraction does, and the flow times and repairs each corner on that
capacitance. The slow view is timed with ``cfe_slow.spef`` at the slow Liberty
corner and the fast view with ``cfe_fast.spef`` at the fast one; the top should
read the same file at each corner. The flow's finishing stage
places only filler cells, and the GDS carries no metal fill. The top's fill
run must therefore cover the block's area.

``make check-views`` reads every view back in fresh sessions. It fails if a
view is missing or has a line it cannot read, if the abstract's size is not the
die, if a pin's name, direction, edge or north-edge order differs from
*Mulhouse-CFE interface*, if a netlist's ports differ from the RTL top and its eight
scan chains, if either SDC needs anything outside the folder or raises a
warning on ``cfe.v``, or if a Liberty view disagrees with flat timing of the
database at its corner or with the port budgets below.
``make check-views VIEWS_FAULT=pin`` and ``VIEWS_FAULT=corner`` check a copy
with two north pins exchanged or the two Liberty files swapped, and pass only
when the check fails on that fault.

Placement and pins
------------------

The 167 stream pins are on the north edge in the canceller's pin order, west to
east: ``smp_``, ``cmd_``, ``res_``, each bus least significant bit first, from
``smp_data[0]`` at x = 52.8 um to ``res_ready`` at x = 1,813.9 um, about
10.6 um apart. Each pin is a Metal4 shape of 0.24 x 1.0 um at the die edge.

The south edge holds ``clk`` in the middle (x = 933.6 um), the reset, test mode
and SRAM test pins west of it, and the sixteen scan pins east of it.

Keep-outs and layers
--------------------

The block uses Metal1 to Metal5 for signals over its whole area, and the
abstract obstructs those layers up to the outline. The top therefore keeps its
cells and its Metal1 to Metal5 wires outside the outline. TopMetal1 carries the
block's vertical supply stripes (4 um wide, every 75.6 um) and the ring's east
and west sides, which the abstract gives as obstructions. TopMetal2 carries the
horizontal stripes and the ring's north and south sides, which together are the
supply pins. The top may cross the block only on TopMetal1 and TopMetal2, in
the gaps between these wires.

The north edge faces the canceller's pins. Where the canceller's pins do not
line up with the block's at their 10.6 um pitch, the top needs a routing
channel between the two for the 167 stream nets. The south edge needs room for
the clock, reset, scan and SRAM test nets, which are all driven from the top.

Clock
-----

``clk`` is the only clock. The register tree has a root buffer in each of the
block's four logic bands, and the seven SRAM macros hang on a branch of their
own that reaches them ahead of the registers, for their read-data setup and
input hold. The figures below are from ``scripts/clock_report.tcl`` on the final
database with its SPEF, one corner per session (``make clock-report``, run r32).

.. list-table::
   :header-rows: 1

   * - corner
     - register insertion delay, min / mean / max
     - register skew
     - SRAM clock pins
     - SRAM branch ahead of the register mean
   * - slow
     - 2.012 / 2.238 / 2.680 ns
     - 0.668 ns
     - 1.672 to 1.851 ns
     - 0.480 ns
   * - fast
     - 0.816 / 0.912 / 1.078 ns
     - 0.262 ns
     - 0.653 to 0.758 ns
     - 0.213 ns

Release 1.2's tree (run r26) had 2.029 / 2.249 / 2.679 ns and 0.650 ns of
skew at the slow corner, and 0.822 / 0.915 / 1.068 ns and 0.246 ns at the fast
corner. Release 1.1's (run r20) had 2.728 / 2.927 / 3.206 ns and 0.478 ns,
and 1.204 / 1.282 / 1.390 ns and 0.186 ns.

These figures count the SDC's ``sg13g2_buf_4`` driving ``clk``, as sign-off
does. From the pin itself, with the 50 ps edge that the views are written with,
the mean register arrival is 2.062 ns at the slow corner and 0.873 ns at the
fast corner (``make check-views``, run r32; r26: 2.070 and 0.877 ns). The top's clock tree builder
balances each instance's ``clk`` pin as a sink with that much insertion delay
behind it.

The Liberty's setup, hold and clock-to-output arcs count from the ``clk`` pin
and already include the insertion delay. The views also carry it as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs for the top's clock
tree builder: 1.492 to 2.505 ns at the slow corner and 0.614 to 1.040 ns at the
fast corner (rise and fall, SRAM clock pins included, run r32; r26: 1.533 to
2.500 and 0.629 to 1.030 ns). Time the views with propagated
clocks, because with an ideal clock OpenSTA takes the block's own insertion
delay out of its arcs.

Port budgets
------------

The SDC's input and output delays are the time given to the logic outside the
block. Both count from the mean clock arrival at the block's registers. The SDC
names the register whose clock arrival is nearest that mean at every corner as
the reference pin of every delay. The block uses the rest of the period, less
the 250 ps setup uncertainty. Every ``-min`` delay is 0 ns, with 50 ps hold
uncertainty. The top may therefore change an input at the mean register clock
arrival, and the block holds each output at least 50 ps past it.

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

``res_ready`` is the only stream port without a register at its pin, because it
drives the output queue's pop directly. ``rst_n`` is asynchronous and has no budget. Its
assertion reaches the reset synchronizer within one period, counted from the
pin without clock latency, and its release is retimed by the synchronizer.
``scan_mode`` and ``scan_en`` are constant in mode ``func``. In that mode the
scan inputs are still timed into the first flop of each chain, and
``scan_out_*`` follow the last flop of each chain.

``make check-views`` reads each Liberty view as the top sees it, an instance
of the block behind the SDC's ``sg13g2_buf_4`` drivers with a propagated
clock, and holds its figures to these tables. An input's setup plus the mean
register clock arrival, and an output's clock-to-output less that arrival, must
fit the time inside the block, and the hold figures must meet the 0 ns minimum
outside. The time that the views take inside the block, per port group and at
its worst port (run r32):

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - inside the block
     - slow view
     - fast view
   * - ``smp_data``, ``smp_valid``
     - in
     - 4.588 ns
     - 1.142 ns
     - 0.453 ns
   * - ``smp_ready``
     - out
     - 4.588 ns
     - 0.705 ns
     - 0.299 ns
   * - ``cmd_data``, ``cmd_last``, ``cmd_valid``
     - in
     - 4.188 ns
     - 1.753 ns
     - 0.683 ns
   * - ``cmd_ready``
     - out
     - 4.188 ns
     - 1.072 ns
     - 0.426 ns
   * - ``res_data``, ``res_valid``
     - out
     - 3.788 ns
     - 1.394 ns
     - 0.541 ns
   * - ``res_ready``
     - in
     - 3.788 ns
     - 2.426 ns
     - 0.883 ns
   * - ``bist_*``, ``scan_in_*``
     - in
     - 4.588 ns
     - 1.468 ns
     - 0.542 ns
   * - ``bist_fail``, ``scan_out_*``
     - out
     - 4.588 ns
     - 1.512 ns
     - 0.660 ns

The check also holds the views' hold figures to the 0 ns minimum outside the
block, and they met it at both corners (run r32). The margins by which they
meet it were read in run r05 (inputs may change up to 0.478 ns before the mean
register clock arrival at the slow corner and 0.243 ns at the fast corner,
outputs change no earlier than 0.291 and 0.139 ns after it) and were not read
again since. Each Liberty view agreed with flat timing of the same database
within 80 ps at all 418 figures: worst 66.9 ps at the slow corner
(``scan_in_2``) and 19.1 ps at the fast (``smp_data[26]``), run r32.

Timing views
------------

Each Liberty view is written in a session with only its corner loaded, because
with both loaded the fast view would take the slow corner's clock-to-output.
``write_timing_model`` sets port delays, loads, derates and source latency
aside, and the arcs hold no OCV derate and no clock uncertainty. The top applies
its own derates and uncertainty to them as to any cell. Note that a
``-cell_delay`` derate scales the clock-to-output arcs, while the setup and hold
arcs follow ``-cell_check``.

The views are written without driving cells, with a 50 ps transition on every
input. A driving cell would count its delay into every arc of its port, on top
of the top's own driver, and the clock port's into every arc of the block,
which makes hold at the top look better than flat timing. The supply ports,
which ``write_timing_model`` lists as signal inputs, are taken out of the
views. Each view models mode ``func`` with ``scan_mode`` and ``scan_en`` low.
The top times scan shift flat or with ``cfe_scan.sdc`` on ``cfe.v``.

``make check-views`` times the database flat with the hand-off SPEF, and each
Liberty view as an instance behind the same drivers, from the functional
constraints without port delays, derates and uncertainty. Each input's setup
and hold and each output's latest and earliest clock-to-output must agree
within 80 ps. The views were written with an ideal 50 ps edge at each input,
while behind the SDC's ``sg13g2_buf_4`` the inputs reach their first cell with
an edge of 0.028 to 0.262 ns at the slow corner and 0.011 to 0.086 ns at the
fast corner (run r12). In run r05 a view of the other corner was off by 0.8 to
2.4 ns, which is how the check tells the corners apart.

.. list-table:: Liberty against flat timing, 418 figures per corner (run r12)
   :header-rows: 1

   * - corner
     - median
     - 95% within
     - largest
   * - slow
     - 8.7 ps
     - 20.3 ps
     - 60.4 ps, the setup of ``scan_in_2``
   * - fast
     - 14.4 ps
     - 19.1 ps
     - 19.1 ps, the setup of ``smp_data[15]``

In run r05 the outputs agreed within 5 ps and the sample inputs gave the larger
differences (setup up to 78 ps shorter than flat timing's at the slow corner),
so the top keeps 80 ps of its margin on the inputs' setup. In r12 the largest
difference is 60.4 ps; which ports give the other large differences was not
read. In r20 the largest are 63.1 ps at the slow corner (``scan_in_5``) and
19.1 ps at the fast (``smp_data[58]``); the medians were not read. In r26
they are 62.2 ps (``scan_in_5``) and 19.1 ps (``smp_data[58]``), with medians
of 4.9 and 15.3 ps and 95% within 12.4 and 19.0 ps. In r32 they are 66.9 ps
(``scan_in_2``) and 19.1 ps (``smp_data[26]``), with medians of 5.1 and
15.2 ps and 95% within 12.3 and 19.0 ps.

Power
-----

The chip's static IR drop limit is shared between the block and the top,
because their drops add. The block is held to its share
(*Mulhouse-CFE specification*, section *Floorplan*), which is about six times
its measured drop, and the top keeps 2.5% per rail from its supply to the
block's TopMetal2 pins. The block's drops were measured at the workload's power
of 41.81 mW (release 1.2: 41.74 mW), with every supply pin shape held at the
supply along its length:

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - share of the 1.2 V supply
   * - ``VDD``
     - 0.964 mV
     - 0.080%
   * - ``VSS``
     - 0.677 mV
     - 0.056%

The figures come from the sign-off command's ``power`` and ``ir`` checks on the
final database of run r32, static and at the typical corner, with the ``VDD``
and ``VSS`` pin shapes on TopMetal2 as the feed. The worst drops lie near
(865.2, 1164.8) um for ``VDD`` and (924.9, 1198.0) um for ``VSS``. Release
1.2's (r26) were 1.02 mV and 0.69 mV, near (865.2, 1164.8) and
(891.3, 1198.1) um.

TopMetal2 is the kit's top layer. The top reaches the block's stripes at their
east and west ends, where its own TopMetal2 stripes meet them. Fed at the ends
alone, the stripes' own resistance adds to the block's drop, and the top counts
that part in its 2.5%.

Reset and test
--------------

``rst_n`` may be asserted at any time and is released through the block's
two-stage synchronizer. While it is low, and for the two cycles after it rises,
``smp_ready``, ``cmd_ready`` and ``res_valid`` are low and ``bist_fail`` is 0.

In mission mode the top ties these inputs:

.. list-table::
   :header-rows: 1

   * - ports
     - tie
   * - ``scan_mode``, ``scan_en``, ``bist_en``
     - low
   * - ``scan_in_0`` to ``scan_in_7``
     - low
   * - ``bist_sel``, ``bist_addr``, ``bist_data``, ``bist_men``, ``bist_wen``, ``bist_ren``
     - low

``scan_out_0`` to ``scan_out_7`` and ``bist_fail`` may be left open.

Full scan has eight chains, shifted at 25 MHz with ``scan_mode`` and
``scan_en`` high (mode ``scan``). Each runs from ``scan_in_N`` to
``scan_out_N``. Chains 0 to 6 hold 539 flops and chain 7 holds 537, 4,310 in
all (stitched at global placement, run r12).

The SRAM test is entered with ``rst_n`` high and ``scan_mode`` and ``scan_en``
low by raising ``bist_en`` with ``bist_men`` low. Eight cycles later the
functional logic is held in reset and the collar drives the macros' BIST ports,
and the top gives one access per cycle on ``bist_sel``, ``bist_addr``,
``bist_data`` and ``bist_men`` with ``bist_wen`` or ``bist_ren``. A read given
in cycle ``t`` sets the macro's bit of ``bist_fail`` from cycle ``t + 4``. A
pulse of ``rst_n`` with ``bist_en`` high clears ``bist_fail`` and keeps the
block in SRAM test. To leave, the top holds ``bist_men`` low for two cycles,
drops ``bist_en`` and pulses ``rst_n``. *Mulhouse-CFE interface*, section
*SRAM test*, gives the sequence in full, with the macro numbering.

Spare cells
-----------

The block carries 70 spare modules for a metal-only change of its function
once the top has taken its base layers. Each module holds two NAND2, two
NOR2, two inverters, an AOI21, a 2:1 mux, an XOR2, a buffer, one scan flop
with asynchronous reset (the design's register type) and five tie cells, 16
cells in all; *Mulhouse-CFE specification*, section *Floorplan*, gives the
cells, the rule that placed them and the measure that they meet.

.. list-table::
   :header-rows: 1

   * - location
     - modules
     - names
   * - north band
     - 8
     - ``spare_north_0_*`` to ``spare_north_7_*``
   * - lanes band
     - 28
     - ``spare_lanes_0_*`` to ``spare_lanes_27_*``
   * - central channel
     - 20
     - ``spare_central_0_*`` to ``spare_central_19_*``
   * - south band
     - 6
     - ``spare_south_0_*`` to ``spare_south_5_*``
   * - gaps of window row A, of window row B
     - 3 each
     - ``spare_windowa_0_*`` to ``_2_*``, ``spare_windowb_0_*`` to ``_2_*``
   * - gaps of the small SRAM row
     - 2
     - ``spare_smallrow_0_*``, ``spare_smallrow_1_*``

The last part of each name is the function (``nand2_0``, ``nand2_1``,
``nor2_0``, ``nor2_1``, ``inv_0``, ``inv_1``, ``aoi21``, ``mux2``, ``xor2``,
``buf``, ``flop``, ``tielo_0`` to ``tielo_3``, ``tiehi``), and each tie net
carries its tie cell's name with ``_net`` added. Every register and gate of
the final database has a module within 200 um (x plus y). The 1,120 spare
cells take 15,368 um2, 1.8% of the cell area, and leak 0.19 uW at the typical
corner; at the workload they draw no other power (run r32).

Every input of a spare is tied low through a tie cell of its own module, and
no spare output reaches the design. The spare flops' clock pins are tied low
as well, so they are no sinks of the clock tree and draw no clock power, and
a flat timing run of the top lists their 70 clock pins as unclocked. They
are in both netlist views and in the GDS like any other cell.

A metal-only change wires spares in on the block's signal layers, Metal2 to
Metal5, with Via1 to Via4: it cuts a spare's inputs from their tie net and
routes new nets to its pins, which the cells carry on Metal1. The block's
signal nets have no Metal1 wire of their own, only Via1 cuts down to the
cells' pins (r32's final DEF), so Metal1 changes only by the landing pads of
new Via1 cuts. Everything below it stays as it is (the wells, Activ,
GatPoly, the implants and Cont), and so do the block's supply wires on
TopMetal1 and TopMetal2.
The top must therefore keep the block's base layers as delivered and take the
changed block's GDS, netlists and timing views in its place. The outline,
the pins and the abstract do not change.

Release 1.4 change
------------------

Release 1.4 gives the result beat its sequence number in bits 15:13
(*Mulhouse-CFE interface*, *Result beat*). It is release 1.3's final layout
with a metal-only change: the base layers, the cells and their places, the
outline, the pins and the abstract are release 1.3's, and so are the supply
grid, the clock tree's cells and the scan chains. The change wires 15 spare
cells of three modules in the lanes band, south of the small SRAM row, and
routes 30 nets again; every other wire is release 1.3's
(*Mulhouse-CFE specification*, *Release 1.4 change*).

.. list-table::
   :header-rows: 1

   * - mask
     - against release 1.3
   * - below Metal1 (wells, Activ, GatPoly, implants, Cont)
     - unchanged
   * - Metal1
     - only the pads of the Via1 cuts that the change adds or removes (44 cuts in one stream only)
   * - Via1, Metal2, Via2, Metal3, Via3, Metal4
     - changed
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged

``make signoff`` writes release 1.4's views into ``build/eco/handoff`` and
the layer report into ``build/eco/logs/mask_diff.txt`` (r34: differing
shapes on Metal2, Metal3 and Metal4, and Via1, Via2 and Via3 cells in one
stream only). The ``res_data[15:13]`` arcs of release 1.4's Liberty start from
the counter flops, whose clocks arrive 0.13 ns after the registers' mean at
the slow corner, and the three pins carry 0.056 to 0.088 pF of their own wire
in it, because their buffers sit in the lanes band and their nets cross the
small SRAM row. The SDC files name ``g_lane[0].u_lane.accumulator_q[19]`` as
the port budgets' reference register, where release 1.3's named
``accumulator_q[17]``; the budgets are the same.

A block already taped out on release 1.3's base layers can therefore take
release 1.4 with new masks from Metal1 to Metal4 alone. The top replaces the
block's GDS, both netlists, the SPEF and both Liberty files with release
1.4's, and keeps the LEF, whose pins and obstructions are unchanged. Its own
timing must be run again with the new Liberty, which now has arcs on
``res_data[15:13]``. The scan chains, their lengths and order are unchanged,
so the top's test patterns stay as they are. The three counter flops are
outside the chains, and the top's functional test sees them through the
result port. After the top's clock-domain crossing it compares each beat's
number with its own count of received beats.

.. list-table::
   :header-rows: 1

   * - module
     - cells used
   * - ``spare_lanes_27``
     - ``flop``, ``nand2_0``, ``inv_0``, ``mux2``, ``buf``
   * - ``spare_lanes_21``
     - ``flop``, ``nand2_0``, ``inv_1``, ``xor2``, ``buf``
   * - ``spare_lanes_24``
     - ``flop``, ``nand2_0``, ``inv_0``, ``xor2``, ``buf``

The tie cells ``cfe``, ``cfe_8889`` and ``cfe_8890`` held ``res_data[13]`` to
``res_data[15]`` low in release 1.3. They stay in place with their outputs
unconnected, so the SPEF has no net on them and a netlist reader sees three
tie cells without a load. Of the 1,120 spare cells 1,105 are free, and 67
modules are whole:

.. list-table::
   :header-rows: 1

   * - location
     - whole modules
     - free cells
   * - north band
     - 8
     - 128
   * - lanes band
     - 25
     - 433
   * - central channel
     - 20
     - 320
   * - south band
     - 6
     - 96
   * - gaps of window rows A and B
     - 6
     - 96
   * - gaps of the small SRAM row
     - 2
     - 32

Every register and gate still has free spare cells within 200 um, counted to
the mean of a module's free cells. Counted to whole modules alone, 93 cells
near the three used modules are farther, up to 239.1 um
(``u_grid.u_mem_8922``), so the next change there that needs a flop or a
``buf_4`` takes one from ``lanes_22``, ``lanes_20`` or farther.


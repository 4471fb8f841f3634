Integration notes
=================

Mulhouse-CFE is a hard block of 1,865.56 x 1,435.05 um for the demodulator top,
which places four instances, one per beam channel, each directly south of its
own cancellation engine. The block has one clock, ``clk``, at 122.88 MHz, and
one supply pair, ``VDD`` and ``VSS``. These notes give what the top needs to
place, power, clock and time the instances.

These notes describe release 1.6, and the figures are run r45's. Run r45 is
``make -j2 signoff`` of commit 30a7d77. Its build folder held the databases
of run r44 up to the global route, whose input stamps matched, so r45 ran the
detailed route, the ECO, the final stage, the views, the sign-off command and
our own checks. The sign-off command gave SIGNOFF PASS on 28 checks (README,
*Sign-off*), and ``make clock-report``, ``make check-views`` and
``make check-spares`` ran on the same final database. Release 1.6 is release
1.5's function laid out again with antenna diodes at the SRAMs. Its outline
and pin positions are release 1.5's, and its measured figures are new
(*Release 1.6 change*). A figure that run r45 did not measure again names the
run that measured it.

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
     - the same parasitics for the slow and fast corners, with ``*C_UNIT`` at 1.12 pF
       and 0.88 pF, so the capacitance is the nominal figure times 1.12 and 0.88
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
corner and the fast view with ``cfe_fast.spef`` at the fast one, and the top
should read the same file at each corner. The flow's finishing stage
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
``smp_data[0]`` at x = 52.80 um to ``res_ready`` at x = 1,812.96 um, about
10.6 um apart. Each pin is a Metal4 shape of 0.24 x 1.0 um at the die edge.

The south edge holds ``clk`` in the middle (x = 932.64 um), the reset, test mode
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
database with its SPEF, one corner per session (``make clock-report``, run r45).

.. list-table::
   :header-rows: 1

   * - corner
     - register insertion delay, min / mean / max
     - register skew
     - SRAM clock pins
     - SRAM branch ahead of the register mean
   * - slow
     - 1.959 / 2.259 / 2.686 ns
     - 0.726 ns
     - 1.877 to 1.934 ns
     - 0.354 ns
   * - fast
     - 0.781 / 0.914 / 1.080 ns
     - 0.299 ns
     - 0.735 to 0.784 ns
     - 0.160 ns

The tree of release 1.5 (run r38) had 1.961 / 2.271 / 2.704 ns and 0.743 ns
of skew at the slow corner, and 0.775 / 0.918 / 1.078 ns and 0.303 ns at the
fast corner, and its SRAM branch led the register mean by 0.545 and 0.235 ns.

These figures count the SDC's ``sg13g2_buf_4`` driving ``clk``, as sign-off
does. From the pin itself, with the 50 ps edge that the views are written with,
the mean register arrival is 2.082 ns at the slow corner and 0.874 ns at the
fast corner (``make check-views``, run r45). The top's clock tree builder
balances each instance's ``clk`` pin as a sink with that much insertion delay
behind it.

The Liberty's setup, hold and clock-to-output arcs count from the ``clk`` pin
and already include the insertion delay. The views also carry it as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs for the top's clock
tree builder, which span 1.697 to 2.509 ns at the slow corner and 0.694 to
1.040 ns at the fast corner (rise and fall, SRAM clock pins included, run r45).
Time the views with propagated clocks, because with an ideal clock OpenSTA
takes the block's own insertion delay out of its arcs.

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
its worst port (run r45):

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
     - 1.098 ns
     - 0.428 ns
   * - ``smp_ready``
     - out
     - 4.588 ns
     - 0.684 ns
     - 0.286 ns
   * - ``cmd_data``, ``cmd_last``, ``cmd_valid``
     - in
     - 4.188 ns
     - 1.616 ns
     - 0.632 ns
   * - ``cmd_ready``
     - out
     - 4.188 ns
     - 0.925 ns
     - 0.378 ns
   * - ``res_data``, ``res_valid``
     - out
     - 3.788 ns
     - 1.209 ns
     - 0.446 ns
   * - ``res_ready``
     - in
     - 3.788 ns
     - 2.011 ns
     - 0.728 ns
   * - ``bist_*``, ``scan_in_*``
     - in
     - 4.588 ns
     - 1.607 ns
     - 0.679 ns
   * - ``bist_fail``, ``scan_out_*``
     - out
     - 4.588 ns
     - 1.194 ns
     - 0.513 ns

The check also holds the views' hold figures to the 0 ns minimum outside the
block, and they met it at both corners (run r45). The margins by which they
meet it were read in run r05 and were not measured again for releases 1.5
and 1.6.
In r05 the inputs could change up to 0.478 ns before the mean register clock
arrival at the slow corner and 0.243 ns at the fast corner, and the outputs
changed no earlier than 0.291 and 0.139 ns after it.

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
an edge of 0.028 to 0.131 ns at the slow corner and 0.011 to 0.049 ns at the
fast corner (run r45). In run r05 a view of the other corner was off by 0.8 to
2.4 ns, which is how the check tells the corners apart.

.. list-table:: Liberty against flat timing, 424 figures per corner (run r45)
   :header-rows: 1

   * - corner
     - median
     - 95% within
     - largest
   * - slow
     - 6.9 ps
     - 14.2 ps
     - 29.3 ps, the setup of ``scan_in_2``
   * - fast
     - 15.0 ps
     - 19.1 ps
     - 19.1 ps, the setup of ``smp_data[57]``

At both corners the largest difference is an input's setup. In run r05 the
outputs agreed within 5 ps, and the sample inputs' setup was up to 78 ps
shorter than flat timing's at the slow corner, so the top keeps 80 ps of its
margin on the inputs' setup.

Power
-----

The chip's static IR drop limit is shared between the block and the top,
because their drops add. The block is held to its share
(*Mulhouse-CFE specification*, section *Floorplan*), which is about seven times
its measured drop, and the top keeps 2.5% per rail from its supply to the
block's TopMetal2 pins. The block's drops were measured at the workload's power
of 42.44 mW, with every supply pin shape held at the supply along its length:

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - share of the 1.2 V supply
   * - ``VDD``
     - 0.870 mV
     - 0.073%
   * - ``VSS``
     - 0.779 mV
     - 0.065%

The figures come from the sign-off command's ``power`` and ``ir`` checks on the
final database of run r45, static and at the typical corner, with the ``VDD``
and ``VSS`` pin shapes on TopMetal2 as the feed. The worst drops lie near
(966.7, 271.7) um for ``VDD`` and (994.3, 911.0) um for ``VSS``.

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

``scan_out_0`` to ``scan_out_7`` and ``bist_fail`` may be left open. The
clock must run while ``rst_n`` is released, and ``bist_en`` must be low during
the power-up reset, because the SRAM test's mode registers have no
asynchronous reset and are set by the clock edges of the reset
(*Mulhouse-CFE interface*, section *SRAM test*).

Full scan has eight chains, shifted at 25 MHz with ``scan_mode`` and
``scan_en`` high (mode ``scan``). Each runs from ``scan_in_N`` to
``scan_out_N``. Chains 0 to 6 hold 540 flops and chain 7 holds 533, 4,313 in
all, in release 1.5's order (*Release 1.6 change*), and the scan shift
simulation of run r45's final netlist passed through every chain.

The SRAM test is entered with ``rst_n`` high and ``scan_mode`` and ``scan_en``
low by raising ``bist_en`` with ``bist_men`` low. Eight cycles later the
functional logic is held in reset and the collar drives the macros' BIST ports,
and the top gives one access per cycle on ``bist_sel``, ``bist_addr``,
``bist_data`` and ``bist_men`` with ``bist_wen`` or ``bist_ren``. A read given
in cycle ``t`` sets the macro's bit of ``bist_fail`` from cycle ``t + 4``. A
pulse of ``rst_n`` with ``bist_en`` high clears ``bist_fail`` and keeps the
block in SRAM test. To leave, the top holds ``bist_men`` low for two cycles,
drops ``bist_en`` and pulses ``rst_n``. *Mulhouse-CFE interface*, section
*SRAM test*, gives the sequence in full, with the macro numbering and the
accesses that a reset drops.

Spare cells
-----------

The block carries 70 spare modules for a metal-only change of its function
once the top has taken its base layers. Each module holds two NAND2, two
NOR2, two inverters, an AOI21, a 2:1 mux, an XOR2, a buffer, one scan flop
with asynchronous reset (the design's register type) and five tie cells, 16
cells in all. *Mulhouse-CFE specification*, section *Floorplan*, gives the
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
carries its tie cell's name with ``_net`` added. Every module is free, and
every register and gate of the final database has one within 200 um (x plus
y), the farthest at 180.0 um. The 1,120 spare cells take 15,368 um2, 1.7% of
the cell area, and leak 0.19 uW at the typical corner. At the workload they
draw no other power (run r45).

Every input of a spare is tied low through a tie cell of its own module, and
no spare output reaches the design. The spare flops' clock pins are tied low
as well, so they are no sinks of the clock tree and draw no clock power, and
a flat timing run of the top lists their 70 clock pins as unclocked. They
are in both netlist views and in the GDS like any other cell.

A metal-only change wires spares in on the block's signal layers, Metal2 to
Metal5, with Via1 to Via4. It cuts a spare's inputs from their tie net and
routes new nets to its pins, which the cells carry on Metal1. The block's
signal nets have no Metal1 wire of their own, only Via1 cuts down to the
cells' pins (r45's final DEF), so Metal1 changes only by the landing pads of
new Via1 cuts. Everything below it stays as it is (the wells, Activ,
GatPoly, the implants and Cont), and so do the block's supply wires on
TopMetal1 and TopMetal2.
The top must therefore keep the block's base layers as delivered and take the
changed block's GDS, netlists and timing views in its place. The outline,
the pins and the abstract do not change.

Release 1.6 change
------------------

Release 1.6 is release 1.5's function, built from the same patched sources
and laid out again. An ``sg13g2_antennanp`` diode is placed on every SRAM
input, just outside the macro halo at its pin, and beside every gate that an
SRAM output drives, 2,034 in run r45's final database. The outline and the
pin positions do not change, and the LEF is release 1.5's byte for byte. The
top replaces every other view:

- the GDS
- both netlists, which carry the diodes and new buffers
- the three SPEF files
- both Liberty files
- both SDC files, which name new instances

The top's own timing, power, IR drop, LVS and antenna checks must then be run
again. The diodes change no function, but they add load at the SRAM pins and
at the gates that the SRAMs drive. The port budgets keep their form, and only
the time that the views take inside the block is new (*Port budgets*).

The scan chains keep release 1.5's order. Each of the 4,383 flops (4,313
scan flops and the 70 spare flops) has the same predecessor on its scan
input, traced through buffers, in r45's final database as in that of run r40,
a rebuild of release 1.5. The netlist's gates differ from release 1.5's, so
the top must run its ATPG again on the new netlist.

Our strict antenna count (*Verification*, section *Own checks on the
layout*) passed on r45's GDS with no gate over 1.1 times the limit. Four
gates stand within that allowance, in two hold delay cells (``hold11469`` at
200.7 on Metal3 and ``hold11408`` at 200.0 on Metal2, against 200). No SRAM
pin and no gate that an SRAM drives is marked.

Antennas in release 1.5
-----------------------

Release 1.5's GDS breaks the technology's cumulative antenna ratio on nets
into two window SRAMs. Read by our strict antenna count (*Verification*,
section *Own checks on the layout*), which counts a diode or a driver only
from the metal layer that joins it, 12 gates inside ``u_win0`` and
``u_win2`` reach 230.0 to 238.6 on Metal4 against the limit of 200 (run r40,
a clean rebuild of release 1.5 with r38's databases byte for byte). The
sign-off command's antenna check, which reads the routed wires and not the
SRAMs' own wires and gates, passed it. Release 1.6 mends the fault with its
SRAM diodes and is signed off (run r45, *Release 1.6 change*). A top that
took release 1.5 should take release 1.6 in its place.

Release 1.5 change
------------------

Release 1.5 is a new layout of release 1.4's function with two corrections,
not a metal-only change. Every mask differs from release 1.4's, and so does
every view. The top replaces all of them:

- the GDS
- the LEF, with the new outline and pin positions (*Placement and pins*)
- both netlists
- the three SPEF files
- both Liberty files
- both SDC files

The top's own timing, power, IR drop and LVS must then be run again.

The sequence counter of ``res_data[15:13]`` is now synthesized with the rest
of the result unit, and its three flops are in the scan chains. The chains
and their lengths therefore differ from release 1.4's (*Reset and test*), and
the top must generate its scan patterns again from the new netlist.

Two behaviours at the ports change:

- The ``EXPIRED`` check counts the rows from the span's first row back to the
  row being gathered as an unsigned number. In release 1.4 a span
  2^19 + ``V`` + 1 to 2^19 + 256 rows back, with ``V`` below 257, was read
  from rows written before a reset and returned ``OK``. It now returns
  ``EXPIRED`` (*Mulhouse-CFE interface*, section *Result beat*).
- A pulse of ``rst_n`` with ``bist_en`` high keeps the block in SRAM test.
  ``smp_ready`` and ``cmd_ready`` stay low, and the collar takes accesses from
  cycle 3, with the cycle in which ``rst_n`` rises counted as cycle 1
  (*Mulhouse-CFE interface*, section *SRAM test*). In release 1.4 the readies
  rose for one cycle and the accesses of the first four cycles were lost.

The counter uses no spare cell, so all 70 spare modules are free again
(*Spare cells*).

r31 and r32: spare modules for metal-only changes, release 1.3
================================================================

Release 1.3 adds spare modules to release 1.2's layout, so that a late change
of function can be made in metal once the top has taken the block's base
layers (*Mulhouse-CFE specification*, section *Floorplan*, *Spare cells*). The
RTL stays at 623cdf5. The same release also reads the ECO's constraints again
on the extracted wires, which was the cause of the 5.6 ps fast-corner hold on
``bist_en`` in release 1.2.

What ran
--------

Every run below is ``make signoff`` in a clean clone of its commit with an
empty build folder, on 15 cores, on 23 December 2026.

- **55efe73** (00:03 to 00:40): stopped in detailed routing. CI on the same
  commit failed its scan-shift build, because Verilator rejected the netlist:
  each spare tie net had its tie cell's name (``Instance has the same name as
  variable: 'spare_central_0_tiehi'``). Verilog keeps nets and instances in
  one name space, so the netlist views were not legal either. 658c700 adds
  ``_net`` to the tie nets' names, and CI passed on it (469 s).
- **r31**, 658c700 (00:40 to 02:09, 1 hour 29 minutes): **SIGNOFF PASS**, 28
  checks, ``power_mw`` 41.824, setup +0.141 ns, hold +0.0256 ns. ``make``
  exited 2 on two of our own checks. The spare check failed its 200 um
  measure: 36 port and hold buffers along the south edge and at the north
  band's west end stood 202 to 393 um from a module, because the band lines
  covered only the x-range of the cells at global placement, and the south
  band then had one module over its cells in the middle. The view check failed
  4 of 39 items on the spares alone: each SDC read on the netlist reported the
  64 spare flops' clock pins as unclocked, and 768 spare outputs with no load
  had no parasitics.
- Fixes: dd1fb45 lays the band lines over each band's whole width (north band
  8 modules, south band 6, 70 in all). On r31's final database the new lattice
  would put every cell within 179 um of a module (a scratch reading, outside
  the repository). 5185ff1 lets the view check pass exactly the spare flops'
  clock pins and the spare outputs without a load, and fail on anything else:
  on a copy of r31's views with ``u_cmd.check_expired``'s clock pin tied to 0
  in ``cfe.v`` and net ``*101`` taken out of both corner SPEFs, it failed 4
  items (65 unclocked pins, ``_111391_/Y`` unannotated), and it passed 39 of
  39 on r31's own views.
- **r32**, 5185ff1 (02:12 to 03:31, 1 hour 19 minutes): **SIGNOFF PASS**, 28
  checks, and every own check passed, the spare check with it. ``make``
  exited 0. This is release 1.3.

Stage ends of r32 (log times): global placement 02:15, placement 02:20, clock
tree 02:23, global route 02:25, detailed route and extraction 02:50, ECO
03:04, final stage and GDS 03:05, views 03:07, our own checks 03:15; the
sign-off command ended at 03:31, its DRC check taking 1,573 s. The detailed route met 22,974, 8,383, 7,984, 260, 17 and 0
violations in passes 0 to 5, then antenna rounds routed back to 0.

Placing the spares
------------------

The modules go in after global placement and scan stitching, before the last
legalization of the global placement stage. Each one moves along its line to
the least crowded 30 um square within 15 um, read from the cell area of the
global placement: the squares that the 70 modules took held 0.00 to 0.88 of
their area in cells, median 0.40, where the lanes band as a whole is at 0.58.
r32's ``5_1_global_place.log`` gives each band's cell area against its box:

.. code-block:: text

   utilization before spares: band north    0.328, spares 0.0000
   utilization before spares: band lanes    0.577, spares 0.0000
   utilization before spares: band central  0.515, spares 0.0000
   utilization before spares: band south    0.048, spares 0.0000
   utilization legalized: band north    0.355, spares 0.0263
   utilization legalized: band lanes    0.586, spares 0.0091
   utilization legalized: band central  0.524, spares 0.0086
   utilization legalized: band south    0.069, spares 0.0210

The stage's last legalization moved cells by at most 36.1 um (r26: 13.5 um),
for the same 2% of HPWL. On the
final databases the bands' cell area without filler and decap cells is 0.500,
0.697, 0.684 and 0.114 of their boxes in r32, against 0.475, 0.687, 0.675 and
0.094 in r26 (north, lanes, central, south; a scratch reading of both final
databases, outside the repository). Around the 70 module centres the other
cells fill 0.00 to 0.99 of the 30 um square, median 0.51, in r32's final
database. The layout picture ``runs/cfe_bands.png`` marks each module as an
orange square.

Timing through the stages
-------------------------

Worst setup slack at the slow corner in mode ``func``, in ns, from the flow's
own reports and then from the sign-off command:

.. list-table::
   :header-rows: 1

   * - stage
     - r26 (release 1.2)
     - r31
     - r32
   * - placement, after repair (estimate)
     - -0.006
     - -0.004
     - -0.003
   * - clock tree, after repair
     - +0.107
     - +0.172
     - +0.117
   * - global route, after the antenna repair
     - +0.190
     - +0.073
     - +0.197
   * - routed and extracted, before the ECO
     - +0.240
     - +0.139
     - +0.188
   * - after the ECO
     - +0.206
     - +0.141
     - +0.186
   * - sign-off
     - +0.241
     - +0.141
     - +0.186 (``g_lane[3].u_lane.twiddle_first`` to ``g_lane[1].u_lane.result_q[9]``)

Port budgets in the ECO
-----------------------

The port delays count from the register whose clock arrival is nearest the
mean (``at_mean_arrival``), which the constraints pick when they are read. The
ECO read them before the extracted wires, and on r26's final database that
pick was ``u_aligner.oldest[10]``, 24 ps later at the fast corner than sign-off's
``g_lane[3].u_lane.result_i[12]`` (0.894 against 0.870 ns). The ECO therefore
read +0.030 ns of hold on ``bist_en`` where sign-off read +0.0056, which the
hold margin of 0.02 ns did not reach. Read again after the extracted wires, the
same database gave +0.0060 ns (a scratch session on r26's final database). The
ECO now reads its constraints again once the SPEF is in:

.. code-block:: text

   r31  == routed, extracted, before the ECO                  fast  hold WNS 0.037
        == routed, extracted, port budgets on the extracted tree  fast  hold WNS 0.012
        [INFO RSZ-0046] Found 2 endpoints with hold violations.
        == routed, extracted, after the ECO                   fast  hold WNS 0.027
        sign-off: hold +0.0256 ns, bist_sel[0] to u_bist.select_pin[0], fast corner
   r32  == routed, extracted, before the ECO                  fast  hold WNS 0.037
        == routed, extracted, port budgets on the extracted tree  fast  hold WNS 0.024
        [INFO RSZ-0033] No hold violations found.
        sign-off: hold +0.0265 ns, bist_en to u_bist.enable_pin, fast corner

In r31 the ECO's two hold buffers went on the inputs ``bist_en`` and
``bist_addr[1]``, ahead of their port buffers. In r32 the ECO's figure and
sign-off's agree within 3 ps, and the path was above the margin already, so
the ECO added nothing for it.

Release 1.2 against release 1.3
-------------------------------

All figures are the sign-off command's unless a row says otherwise. Register
clock arrivals are from ``make clock-report`` on each final database. Power by
cell class is the sign-off command's per-instance table
(``build/signoff/cfe/power/instances.tsv``) summed by the classes of
``scripts/power_classes.tcl``, spares as a class of their own. The join was
done by a short script outside the repository, and its totals equal the
sign-off figures (41.7375 and 41.8147 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (release 1.2)
     - r32 (release 1.3)
   * - cell area
     - 851,191 um2
     - 866,762 um2, of which 15,368 um2 of spares
   * - cells and macros over the core (``clock_report.tcl``)
     - 62.5%
     - 63.1%
   * - clock tree buffers (cells, area)
     - 1,177, 28,314 um2
     - 1,176, 28,299 um2
   * - insertion, slow corner (min, mean, max), skew
     - 2.029, 2.249, 2.679 ns; 0.650 ns
     - 2.012, 2.238, 2.680 ns; 0.668 ns
   * - insertion, fast corner (min, mean, max), skew
     - 0.822, 0.915, 1.068 ns; 0.246 ns
     - 0.816, 0.912, 1.078 ns; 0.262 ns
   * - SRAM branch ahead of the register mean, slow and fast
     - 0.465, 0.215 ns
     - 0.480, 0.213 ns
   * - clock-pin slew, typical corner
     - 102.9 ps
     - 106.1 ps
   * - clock tree power
     - 9.468 mW
     - 9.501 mW
   * - registers
     - 12.264 mW
     - 12.266 mW
   * - logic
     - 8.893 mW
     - 8.914 mW
   * - signal and reset buffers
     - 5.950 mW
     - 5.968 mW
   * - SRAMs
     - 3.889 mW
     - 3.889 mW
   * - inverters, clock gates, delay cells
     - 1.274 mW
     - 1.277 mW
   * - spares (1,120 cells)
     - none
     - 0.000 mW; leakage 0.190 uW at the typical corner
   * - total power at the workload
     - 41.7375 mW
     - 41.8147 mW (goal at most 45.0)
   * - setup, hold (slow, fast)
     - +0.241, +0.0056 ns
     - +0.186, +0.0265 ns
   * - IR drop, VDD and VSS
     - 1.02 mV (0.085%), 0.69 mV (0.058%)
     - 0.964 mV (0.080%), 0.677 mV (0.056%)
   * - wire length
     - 3,479,590 um
     - 3,501,390 um

The spare cells' leakage is 0.190 uW of the block's 15.0 uW at the typical
corner; their tie inputs never switch, and their flops take no clock.

Spare check on r32's final database
-----------------------------------

``make check-spares`` ran inside ``make signoff`` (``build/cfe/logs/check_spares.log``):

.. code-block:: text

   PASS north: 8 spare modules, 8 expected
   PASS lanes: 28 spare modules, 28 expected
   PASS central: 20 spare modules, 20 expected
   PASS south: 6 spare modules, 6 expected
   PASS windowa: 3 spare modules, 3 expected
   PASS windowb: 3 spare modules, 3 expected
   PASS smallrow: 2 spare modules, 2 expected
   PASS every module holds its 16 cells with their masters
   PASS every spare input is tied off in its own module (0 not: )
   PASS no spare output reaches the design (0: )
   PASS spare cells and tie nets kept from change (0 not: )
   PASS spare cells placed (0 not)
   PASS 55359 registers and gates within 200 um of a spare module (farthest 179.0 um, fanout2168; 0 beyond: )
   PASS build/cfe/handoff/cfe.v: 1120 spare instances, 1120 in the database
   PASS build/cfe/handoff/cfe_pg.v: 1120 spare instances, 1120 in the database
   spare cells: 1120 in 70 modules, 15368.0 um2
   spare checks passed

The same check fails on faults, run on r32's final database with the check of
the commit after 5185ff1. In 5185ff1 its two fault modes stopped before
checking (ODB-0362 and ODB-0370), because odb refuses to delete or disconnect
a cell kept from change; the fault modes now release the module first:

.. code-block:: text

   make check-spares SPARE_FAULT=module
     FAIL lanes: 27 spare modules, 28 expected
     FAIL 55359 registers and gates within 200 um of a spare module (farthest 252.3 um, _106234_; 173 beyond: ...)
     the check fails on the module fault, as it must
   make check-spares SPARE_FAULT=untie
     FAIL every spare input is tied off in its own module (1 not: spare_central_3_nand2_0/B)
     the check fails on the untie fault, as it must

The other own checks passed on r32's final database: floorplan ("floorplan
checks passed", with "no spare flop in a chain (0 of 70)"), scan shift 16 of
16, four-state 3 of 3, views 39 of 39. The sign-off command's LVS compared
121,346 instances and 56,969 nets with no fault, so the spares reach the GDS
and LVS as they are in the netlist.

The flops are kept from change only after the tree builder, because it can
stop on a flop kept from change (ODB-0370). A trial of ``flow/cts.tcl`` on
r32's placed database with the spare flops kept from the start (a copy of the
flow outside the repository) built the same tree, 1,139 buffers and
26,953 um2 after the tree builder as in r32, so with the clocks tied off the
precaution was not needed. The comment in ``flow/spares.tcl`` says so since
the commit after 5185ff1.

Left as it was
--------------

The tree builder's single leaf for registers of one gated clock far apart
(run r24) is left to the ECO, which splits such leaves by location and met
the clock-pin slew limit in r32 (106.1 ps against 150). A fix in the tree
stage would change the tree of every gated clock, and with it the whole
placement after the tree, and it needs a trial of its own.

The spare flops show as 70 unclocked register pins in every session that
reads the constraints; the flow's ``check_constraints`` and the view check
accept exactly those pins. The measure holds for the cells of r32's final
database; a cell that a later ECO adds at an empty row end farther than 200 um
from every module is not covered by it. The spare check reads the module
content from ``flow/spares.tcl``, the same table that placed the spares, so an
error in that table would pass the check.

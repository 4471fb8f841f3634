r33 and r34: the beat sequence number as a metal-only ECO, release 1.4
========================================================================

Release 1.4 puts the result beat's sequence number in bits 15:13
(*Mulhouse-CFE specification*, *Sequence number* and *Release 1.4 change*) as
a metal-only change of release 1.3's final layout. Release 1.3's RTL, bench,
vectors, model and scripts stay as they are; the changed RTL, model, vectors
and bench are patches in ``eco/beat_number``, and the ECO is a script on the
database that ``make`` rebuilds from release 1.3's scripts.

What ran
--------

- **r33**, a rebuild of release 1.3 at 4a7f29b in a clean clone with an empty
  build folder (``make build/cfe/8_final.odb``, 23 December 2026, 04:25 to
  05:39, beside other work). Every stage's database had r32's MD5, the final
  one ``77f22f2319e0b94eb5085f2f47c401f0``: the commits after 5185ff1 change
  no result of the flow, and a rebuild is byte for byte r32's. No ECO ran
  before this was known.
- Trials on a copy of r32's final database, outside the repository, while the
  ECO was written (below).
- **r34**, ``make -j2 signoff`` in a clean clone with an empty build folder,
  started at 06:37 on 36df618. At about 06:44, before any ECO stage, the clone
  was moved to a2b9083, which changes ``signoff/cfe_1_4.toml`` (no
  ``frozen.except``, below), the design review, the mask report and the
  ``signoff`` recipe of the Makefile, which the running make had already read;
  no input of a build stage differs between the two commits. Release 1.3's
  final database was ready at 07:47 with r32's MD5 again, the ECO ran from
  07:47 to 07:51, and the sign-off command ran from 07:52 to 08:19. ``make`` exited 0 at 08:19:30,
1 hour 42 minutes after the start, beside CI and a trial sign-off run.
  Our own checks ran beside it and passed. The mask report, which a2b9083's
  recipe runs and 36df618's did not, was run by hand on r34's GDS files with
  the same command, after ``make build/cfe/8_final.gds`` wrote release 1.3's
  GDS, which the recipe did not yet ask for (the Makefile now does).

- **r35**, ``make -j2 signoff`` of 4274bef in r34's build folder (08:26 to
  08:54). 4274bef makes the ``signoff`` recipe build release 1.3's GDS, which
  the mask report reads and a clean run of a2b9083 would have lacked. Every
  stage's inputs were unchanged; the sign-off command, the views, our own
  checks, the mutants and the mask report ran again and gave r34's SIGNOFF
  PASS, figures and ``runs/signoff.csv``, and ``make`` exited 0. The views
  without a date record have r34's MD5s. A first start of r35 on a2b9083, by
  mistake before the clone had moved, was stopped after a minute; it had
  emptied r34's sign-off folder and view folder, whose figures were already
  taken down here.

The ECO's own steps took 4 minutes: the netlist edit 1, the routing 2 (127 s
in the router's session), the finish and the GDS 1. r34's ECO databases have
the MD5s of the last trial's (``eco_routed.odb``
``5677ebf54639ef8c13b2d248e1e60aa6``, ``8_final.odb``
``4bd04a2b1d7b496e2cef7a2693942953``).

Trials on r32's database
------------------------

- The first route, with ``xor2`` and ``inv_0`` of each module, ended after 64
  passes with 5 shorts on Metal2, at the output pins of ``lanes_27``'s
  ``xor2`` and ``lanes_21``'s ``inv_0``, under wires of ``net8916``,
  ``net1727`` and ``tail_step[11]``, which the router must leave in place.
  ``lanes_27`` makes its XOR with the ``mux2`` now, and ``lanes_21`` uses
  ``inv_1``; the next route was clean after four passes.
- With the nearest free leaf of any kind, bits 1 and 2 went to
  ``clknet_leaf_7_clk_band_lanes``, which feeds clock gates, and were clocked
  about 0.3 ns early: hold at ``res_data[15]`` -0.06 ns and ``res_data[14]``
  -0.01 ns at the fast corner (the flow's timer). Leaves that clock flops only
  gave +0.22 and +0.27 ns.
- A route that laid every changed net afresh left Metal5 16.80 um shorter and
  three Via4 cuts fewer: the ``res_valid`` register's net ran partly on Metal5.
  Kept as it was, with its new load in the list, the global router passed the
  net over and the detailed router added nothing to it (0 boxes added, the new
  pin open), also with guides made for it. The net now keeps its wire, and a
  branch net of the driver's output pin and the new load is routed in the
  router's session with the old wire held, then added to the net's wire. The
  first version branched from the nearest load on every net that only gained
  loads and ended after 64 passes with 17 violations between branches and
  their own nets' wires, among them a Via1 spacing; only the ``res_valid``
  net is branched now, from its driver, and the router ended with none.
- The first sign-off trial listed the layers that may change under
  ``frozen.layers``; the command reads that list as the layers that must not
  change, and failed on Metal1 to Metal4. It lists Via4 to TopMetal2 now. The
  next trial failed ``frozen`` on ``listed: 18 frozen.except names that match
  no change``: with ``ports``, ``placement``, ``base_layers``, ``pins``,
  ``pin_order`` and ``outline`` kept, no used spare changes a kept item, and
  the command takes an except name only where it matches a change. The used
  cells are named in the configuration's comment instead.

The change
----------

.. list-table::
   :header-rows: 1

   * - module
     - flop at (um)
     - cells used
   * - ``lanes_27``
     - (1553.8, 1186.9)
     - ``flop``, ``nand2_0``, ``inv_0``, ``mux2``, ``buf``
   * - ``lanes_21``
     - (1447.7, 1111.3)
     - ``flop``, ``nand2_0``, ``inv_1``, ``xor2``, ``buf``
   * - ``lanes_24``
     - (1379.0, 1134.0)
     - ``flop``, ``nand2_0``, ``inv_0``, ``xor2``, ``buf``

The tie cells ``cfe``, ``cfe_8889`` and ``cfe_8890``, which held
``res_data[13]`` to ``[15]`` low, stay in place, disconnected. The 30 changed
nets are the nine new nets of the counter (``beat_number_delivery``,
``_delivery_n``, ``_carry1``, ``_carry1_n``, ``_carry2``, ``_carry2_n``,
``_next0`` to ``_next2``), its three state nets
``u_result.beat_number[0]`` to ``[2]``, the three port nets (``net``,
``net8881``, ``net8882``), the nine tie nets of the three modules that lost
pins, the clock leaf, the three reset nets, the ``res_ready`` tap
``port_buffer_net10668`` and the ``res_valid`` register's net
``port_buffer_net10669``, which alone keeps its old wire and gains a branch.

.. list-table::
   :header-rows: 1

   * - sink net
     - loads before
     - loads after
     - new load, distance to the net's nearest old pin
   * - ``clknet_4_14__leaf_clk_band_lanes_regs`` (free leaf, flops only)
     - 5
     - 8
     - the three counter flops, 37.6, 86.5 and 133.0 um
   * - ``net2896`` (result unit's reset tree)
     - 6
     - 7
     - ``spare_lanes_27_flop/RESET_B``, 10.2 um
   * - ``rst_tree_2_lanes_0_177``
     - 3
     - 4
     - ``spare_lanes_21_flop/RESET_B``, 13.7 um
   * - ``net2937``
     - 6
     - 7
     - ``spare_lanes_24_flop/RESET_B``, 6.4 um
   * - ``port_buffer_net10669`` (``res_valid`` register)
     - 4
     - 5
     - ``spare_lanes_27_nand2_0/A``
   * - ``port_buffer_net10668`` (``res_ready`` after its port buffer)
     - 1
     - 2
     - ``spare_lanes_27_nand2_0/B``

Wire length and vias, release 1.3 against release 1.4 (r34,
``build/eco/wire_compare.txt``; 30 of 56,209 nets differ, all of them listed
as changed; special nets, cells and block pins the same):

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.3 (um or cuts)
     - release 1.4
     - change
   * - Metal2
     - 876,387.54
     - 876,658.64
     - +271.10
   * - Metal3
     - 1,445,494.25
     - 1,446,866.02
     - +1,371.78
   * - Metal4
     - 435,056.24
     - 435,961.89
     - +905.64
   * - Metal5
     - 744,452.83
     - 744,452.83
     - 0
   * - Via1
     - 177,381
     - 177,395
     - +14
   * - Via2
     - 184,730
     - 184,781
     - +51
   * - Via3
     - 22,464
     - 22,477
     - +13
   * - Via4
     - 11,249
     - 11,249
     - 0

The east gap of the small SRAM row (x 1,141.9 to 1,402.6 um) had 453 of its
542 Metal2 tracks and 482 of its 542 Metal4 tracks free at the row's
mid-height before the change, and 453 and 479 after: the three port nets cross
it on Metal4. The mask report (``eco/beat_number/mask_diff.py``, r34's GDS
files) finds differing shapes on Metal2 (334), Metal3 (230) and Metal4 (25),
and via cells in one stream only of Via1 (44), Via2 (213) and Via3 (35), whose
Metal1 pads are the only change on Metal1. Nothing differs on Via4 or above,
nor below Metal1.

Timing of the new paths (the flow's timer in ``finish.tcl``, both corners in
one session on its own extraction):

.. list-table::
   :header-rows: 1

   * - paths
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - into the counter flops (from ``res_ready``, ``res_valid`` and the counter)
     - +1.59 (``lanes_24``), +1.83, +2.05
     - +0.13 (``lanes_27``, from ``res_ready``), +0.24, +0.24
   * - counter to ``res_data[13]``, ``[14]``, ``[15]``
     - +2.74, +2.92, +3.09
     - +0.31, +0.27, +0.22
   * - clears of the counter flops (recovery, removal)
     - +4.24, +4.56, +4.79
     - +0.92, +1.01, +1.10

The counter flops' late clock arrival is 2.476 to 2.482 ns against a register
mean of 2.350 ns at the slow corner. The whole design's worst slacks by the
same timer are those of release 1.3: setup +0.186 ns, hold +0.040 ns.

Sign-off
--------

r34's ``signoff run signoff/cfe_1_4.toml -j 8 --record`` in r34 gave **SIGNOFF PASS
cfe_1_4: 29 passed; not applicable: lock, rebuilt, levels, faults, record**
(the clone has no lock folder beside it; ``signoff lock`` in the project passes,
and ``record`` writes ``runs/signoff.csv``). Its DRC check took 1,656 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r32, ``cfe``)
     - release 1.4 (r34, ``cfe_1_4``)
   * - setup, mode ``func``, slow corner
     - +0.186374 ns
     - +0.186374 ns (the same path)
   * - hold, fast corner (``bist_en`` to ``u_bist.enable_pin``)
     - +0.026494 ns
     - +0.026744 ns
   * - output setup, slow corner (``res_valid``)
     - +2.3234 ns
     - +2.2201 ns
   * - setup, typical corner (``res_ready`` to ``u_result.g_stall[4].copy``)
     - +2.1551 ns
     - +2.1151 ns
   * - recovery, slow corner
     - +0.38278 ns
     - +0.38198 ns
   * - clock-pin slew, typical corner
     - 106.07 ps, 4,310 pins
     - 106.07 ps, 4,313 pins
   * - port skew, slow corner
     - 0.19481 ns
     - 0.19413 ns
   * - power at the workload
     - 41.8147 mW (clock 9.821)
     - 41.8376 mW (clock 9.832)
   * - cell area
     - 866,762 um2
     - 866,762 um2
   * - wire length
     - 3,501,390 um
     - 3,503,940 um
   * - registers proved equal to the synthesized netlist
     - 4,310 of 4,310
     - 4,313 of 4,313
   * - logic cells of ``files.synth``
     - 43,575
     - 43,667
   * - mutants in control logic caught
     - 17 of 20
     - 18 of 20

The ``[frozen]`` check passed 12 of 12 items: 0 changes to the ports, the
placement, the base layers, the pins, their order, the outline and each of
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Its figures:
``cells_added`` 0, ``cells_removed`` 3, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 30. The three removed cells match the three tie cells, which
``final.v`` lists with no connection while they stay placed (``start.txt``
and ``final.txt`` hold the same 121,346 instances). Equivalence, gate
simulation (24 of 24), LVS (11 of 11) and the electrical check (19 of 19, no
pin over its slew, capacitance or fanout limit) passed. ``runs/signoff.csv``
now holds r34's ``cfe_1_4`` rows beside r32's ``cfe`` rows.

Own checks on r34's ECO database
--------------------------------

- Floorplan check (``CFE_PLACED_DB=build/eco/8_final.odb``): passed.
- Scan shift through the eight chains of the final netlist: 16 passed, 0
  failed; 4,310 scan flops in the chains, the three counter flops outside them.
- Four-state check on the patched RTL, with ``res_data[15:13]`` held known in
  every cycle after reset: 3 passed, 0 failed. On a copy of the RTL whose
  counter has no reset it failed ("sequence xxx" in the reset phase).
- View check with ``VIEWS_UNLOADED="cfe cfe_8889 cfe_8890"``: 39 passed, 0
  failed. On release 1.4's views without the setting (the trial database) it
  failed the SPEF annotation at both corners on exactly ``cfe/L_LO``,
  ``cfe_8889/L_LO`` and ``cfe_8890/L_LO``.
- Spare check with the 15 used cells: passed, 1,105 cells free, 67 modules
  whole, every register and gate within 179.0 um of a module's free cells.
  Counted to whole modules alone, 93 cells near the used modules are farther
  than 200 um, up to 239.1 um; the check prints that as a note. On the trial
  database it failed with no used cells named (28 inputs untied, 7 outputs in
  the design) and with ``spare_lanes_22_buf`` named as used but not wired in.
- Counter mutants (``make mutants-1.4``): 6 of 6 killed.
- Wiring comparison (``compare_wires.py``): only the 30 listed nets differ.
  On the routing trial it failed on a result where one held net had been
  rerouted, and on one with a VDD Via4 moved by 480 nm.
- The ECO's start check stopped with FLW-0111 on r32's ``7_2_eco.odb``.

What was not checked
--------------------

- The router's session sees the held clock nets without their non-default
  spacing, so a new wire next to a clock trunk is held to the default
  spacing only; the sign-off DRC passed on the result.
- The branch on the ``res_valid`` net joins the old wire through the
  register's output pin; no run measured the branch's own antenna ratio beyond
  the router's session check and the sign-off antenna check.
- The port nets of ``res_data[15:13]`` run 393 to 511 um from their buffers in
  the lanes band to the pins, where every other result bit's buffer sits at
  its pin; the Liberty gives those pins 0.056 to 0.088 pF of their own wire.
  They met their budgets and the electrical checks.

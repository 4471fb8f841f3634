Release 1.4: the beat sequence number in metal, and its hand-off views
=======================================================================

Release 1.4 is commit **4274bef**. The clean run r34 ran on 36df618 and,
from before its ECO, on a2b9083; every build stage's inputs are the same in
all three commits, and the later two change the sign-off configuration (no
``frozen.except``) and add the mask report and release 1.3's GDS to the
``signoff`` recipe. r35 ran 4274bef's ``make -j2 signoff`` in r34's build
folder with the same result (:doc:`r33_r34_release_1_4`). It is release 1.3's final layout with a
metal-only change that puts the result beat's sequence number in bits 15:13.
The base layers, cells, places, outline, pins, supply grid, clock tree cells
and scan chains are release 1.3's. The change uses 15 spare cells of modules
``lanes_27``, ``lanes_21`` and ``lanes_24`` and routes 30 nets again; the
masks from Metal1 (Via1 pads only) to Metal4 change, and nothing from Via4 up.

Run r34, ``make -j2 signoff`` in a clean clone with an empty build folder
(23 December 2026, 06:37 to 08:19), rebuilt release 1.3's final database
with r32's MD5 (``77f22f2319e0b94eb5085f2f47c401f0``), ran the ECO on it and
gave **SIGNOFF PASS** (29 checks passed) on ``signoff/cfe_1_4.toml``, with
``power_mw`` 41.84 against the goal of at most 45.0 (release 1.3: 41.81), and
the floorplan, scan-shift, four-state, view and spare checks and the counter's
mutants passed on the same database. Release 1.4's final database
``build/eco/8_final.odb`` has the MD5 ``4bd04a2b1d7b496e2cef7a2693942953``.

The hand-off views
------------------

``make signoff`` writes the views of ``build/eco/8_final.odb`` into
``build/eco/handoff/`` (``make handoff VIEWS_DB=build/eco/8_final.odb
HANDOFF=build/eco/handoff``). Sizes and MD5s are those of r34's files.

.. list-table::
   :header-rows: 1

   * - view
     - path under ``build/eco/handoff/``
     - bytes
     - MD5 (r34)
     - against release 1.3
   * - layout (GDS, fill cells, no metal fill)
     - ``cfe.gds``
     - 63,247,180
     - ``e849f4e977f2b40bd4879f2bdaf2eb6c`` (date records)
     - Metal1 to Metal4 and Via1 to Via3 changed
   * - abstract (LEF)
     - ``cfe.lef``
     - 39,132
     - ``67542ddc8adc066d7b2626fa62526ad4``
     - the same file
   * - timing, slow corner (Liberty)
     - ``cfe_slow.lib``
     - 159,298
     - ``0429fcb9731b10f8bc47e2b9edba71b4``
     - arcs on ``res_data[15:13]``
   * - timing, fast corner (Liberty)
     - ``cfe_fast.lib``
     - 159,299
     - ``33e10ef1251ad89e387eb8cac14b563e``
     - arcs on ``res_data[15:13]``
   * - netlist
     - ``cfe.v``
     - 6,393,823
     - ``f25bf0651fe64b26d73347887ffdf3ca``
     - the counter wired in
   * - power-aware netlist
     - ``cfe_pg.v``
     - 8,093,490
     - ``c3042eddd2f81368c0482d703be78420``
     - the counter wired in
   * - parasitics, nominal extraction (SPEF)
     - ``cfe.spef``
     - 57,463,206
     - ``5039cd860a60b0dc945e1ed810f321ca`` (date record)
     - 30 nets changed
   * - parasitics, slow corner (SPEF, capacitance x 1.12)
     - ``cfe_slow.spef``
     - 57,463,209
     - ``12d507725885ae3b5017d01e8e057eb1`` (date record)
     - 30 nets changed
   * - parasitics, fast corner (SPEF, capacitance x 0.88)
     - ``cfe_fast.spef``
     - 57,463,209
     - ``7022122517282a1c3307d22524376dee`` (date record)
     - 30 nets changed
   * - constraints, mode ``func`` (SDC)
     - ``cfe_func.sdc``
     - 136,865
     - ``3702c425d22b7611e69110a1344daefc``
     - port budgets now against ``g_lane[0].u_lane.accumulator_q[19]``'s clock pin
   * - constraints, mode ``scan`` (SDC)
     - ``cfe_scan.sdc``
     - 97,236
     - ``6c474340f93cb94b11dc2a8d09f30478``
     - as for mode ``func``

As for release 1.3, the GDS and the SPEF files carry the date of the build
that wrote them, so their MD5s change on every build; the other views carry
no date. The LEF is release 1.3's byte for byte: outline, pins and
obstructions are unchanged. Both SDC files differ from release 1.3's only in
the reference pin of the port budgets, the register nearest the registers' mean
clock arrival, which the three counter flops moved from
``g_lane[0].u_lane.accumulator_q[17]`` to ``accumulator_q[19]``. The views are read back by ``make check-views``
with the three released tie cells named in ``VIEWS_UNLOADED`` (39 passed, 0
failed in r34), and ``make check-spares`` finds the 1,120 spare instances in
both netlists as in the database. doc/integration.rst, section *Release 1.4
change*, says what the top does to take the change.

Release 1.2: the signed-off design and its hand-off views
==========================================================

Release 1.2 is commit **a3ddcbe**, the commit that the clean run r26 built
(:doc:`r26_clean_a3ddcbe`). It has release 1.1's RTL, outline, pins, supply
and SRAM places, and a clock tree built to its sinks' need
(:doc:`r23_clock_tree`, :doc:`r24_r25_power`).

Run r26, ``make signoff`` of a3ddcbe in a clean clone with an empty build
folder (22 December 2026, 19:07 to 20:46), gave **SIGNOFF PASS** (28 checks
passed), with ``power_mw`` 41.74 against the goal of at most 45.0, and the
floorplan, scan-shift, four-state and view checks passed on the same
database. Its final database ``build/cfe/8_final.odb`` has the MD5
``99a35435aa8d8d4b7e2fb20d7515c6c6``.

The hand-off views
------------------

``make handoff`` writes the views of ``build/cfe/8_final.odb`` into
``build/cfe/handoff/``, as for release 1.1 (:doc:`release_1_1`). Sizes and
MD5s are those of r26's files.

.. list-table::
   :header-rows: 1

   * - view
     - path under ``build/cfe/handoff/``
     - bytes
     - MD5 (r26)
     - rebuilt by
   * - layout (GDS, fill cells, no metal fill)
     - ``cfe.gds``
     - 62,521,940
     - ``d2bbbc64c9cbc29431ddf124cb78ae78`` (date records)
     - ``make finish``, copied by ``make handoff``
   * - abstract (LEF)
     - ``cfe.lef``
     - 39,132
     - ``67542ddc8adc066d7b2626fa62526ad4``
     - ``make handoff`` (``VIEW=lef``)
   * - timing, slow corner (Liberty)
     - ``cfe_slow.lib``
     - 156,488
     - ``61bf1de194f44232510c9632988a23d6``
     - ``make handoff`` (``VIEW=liberty VIEW_CORNER=slow``)
   * - timing, fast corner (Liberty)
     - ``cfe_fast.lib``
     - 156,489
     - ``919dffdceef4d1ebcb1d1b65074c3486``
     - ``make handoff`` (``VIEW=liberty VIEW_CORNER=fast``)
   * - netlist
     - ``cfe.v``
     - 6,267,461
     - ``d4d646efe92de62d0021f1f6ff28697e``
     - ``make handoff`` (``VIEW=netlist``)
   * - power-aware netlist
     - ``cfe_pg.v``
     - 7,934,086
     - ``956036ce372c96850433ebc7c5370cc0``
     - ``make handoff`` (``VIEW=netlist``)
   * - parasitics, nominal extraction (SPEF)
     - ``cfe.spef``
     - 56,673,347
     - ``96b2b0b0f28b7cd2caf96d65fd3d95f8`` (date record)
     - ``make handoff`` (``VIEW=spef``)
   * - parasitics, slow corner (SPEF, capacitance x 1.12)
     - ``cfe_slow.spef``
     - 56,673,350
     - ``043f1b344075f6d02b5e92e34c419751`` (date record)
     - ``make handoff`` (``VIEW=spef``)
   * - parasitics, fast corner (SPEF, capacitance x 0.88)
     - ``cfe_fast.spef``
     - 56,673,350
     - ``1abc28582bc5dcdc975fb556873343f3`` (date record)
     - ``make handoff`` (``VIEW=spef``)
   * - constraints, mode ``func`` (SDC)
     - ``cfe_func.sdc``
     - 136,431
     - ``8f425d462fe10ebe5d81955090d49a5c``
     - ``make handoff`` (``VIEW=sdc VIEW_MODE=func``)
   * - constraints, mode ``scan`` (SDC)
     - ``cfe_scan.sdc``
     - 96,802
     - ``0795f03cf03cac9dd8c32bbaed9014bf``
     - ``make handoff`` (``VIEW=sdc VIEW_MODE=scan``)

The GDS and the three SPEF files hold the date of the build that wrote them
(the GDS's BGNLIB and BGNSTR records, the SPEF's ``*DATE`` line), so their
MD5s change on every build; compare them leaving those records out, or
compare the final database's MD5 above. The other views carry no date. The
abstract's MD5 is release 1.1's: the outline, pins and obstructions did not
change.

The views are read back by ``make check-views`` (39 passed, 0 failed in r26);
doc/integration.rst gives the port budgets, the clock, IR drop and test access
that the top needs with them, from r26.

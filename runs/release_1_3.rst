Release 1.3: spare modules for metal-only changes, and its hand-off views
=========================================================================

Release 1.3 is commit **5185ff1**, the commit that the clean run r32 built
(:doc:`r31_r32_spares`). It has release 1.2's RTL (623cdf5), outline, pins,
supply, SRAM places and clock tree plan, and adds 70 spare modules of 16 cells
each (1,120 cells, 15,368 um2) for a metal-only change of function, placed
over every band and macro row gap, with every register and gate within 200 um
of a module. The ECO also reads its constraints again on the extracted wires.

Run r32, ``make signoff`` of 5185ff1 in a clean clone with an empty build
folder (23 December 2026, 02:12 to 03:31), gave **SIGNOFF PASS** (28 checks
passed), with ``power_mw`` 41.81 against the goal of at most 45.0, and the
floorplan, scan-shift, four-state, view and spare checks passed on the same
database. Its final database ``build/cfe/8_final.odb`` has the MD5
``77f22f2319e0b94eb5085f2f47c401f0``.

The hand-off views
------------------

``make handoff`` writes the views of ``build/cfe/8_final.odb`` into
``build/cfe/handoff/``, as for release 1.2 (:doc:`release_1_2`). Sizes and
MD5s are those of r32's files.

.. list-table::
   :header-rows: 1

   * - view
     - path under ``build/cfe/handoff/``
     - bytes
     - MD5 (r32)
     - rebuilt by
   * - layout (GDS, fill cells, no metal fill)
     - ``cfe.gds``
     - 63,231,424
     - ``14a70be22347bf9828ce2a7b603b3d26`` (date records)
     - ``make finish``, copied by ``make handoff``
   * - abstract (LEF)
     - ``cfe.lef``
     - 39,132
     - ``67542ddc8adc066d7b2626fa62526ad4``
     - ``make handoff`` (``VIEW=lef``)
   * - timing, slow corner (Liberty)
     - ``cfe_slow.lib``
     - 156,487
     - ``4daca6808781d4af76ff8b80215d1591``
     - ``make handoff`` (``VIEW=liberty VIEW_CORNER=slow``)
   * - timing, fast corner (Liberty)
     - ``cfe_fast.lib``
     - 156,488
     - ``d0859649c0e6b59f9419824e53ec5d21``
     - ``make handoff`` (``VIEW=liberty VIEW_CORNER=fast``)
   * - netlist
     - ``cfe.v``
     - 6,393,222
     - ``50b861c2f803b739eff3115ca134aaa8``
     - ``make handoff`` (``VIEW=netlist``)
   * - power-aware netlist
     - ``cfe_pg.v``
     - 8,092,907
     - ``2173f500164d44408a6d3edad2a6b0f4``
     - ``make handoff`` (``VIEW=netlist``)
   * - parasitics, nominal extraction (SPEF)
     - ``cfe.spef``
     - 57,446,599
     - ``0feea0e628054af33b676c7a9efff7d3`` (date record)
     - ``make handoff`` (``VIEW=spef``)
   * - parasitics, slow corner (SPEF, capacitance x 1.12)
     - ``cfe_slow.spef``
     - 57,446,602
     - ``d8925c3d2333b340a8690b7f8a102839`` (date record)
     - ``make handoff`` (``VIEW=spef``)
   * - parasitics, fast corner (SPEF, capacitance x 0.88)
     - ``cfe_fast.spef``
     - 57,446,602
     - ``deab32d7f1cc939db080823d40e4e3bd`` (date record)
     - ``make handoff`` (``VIEW=spef``)
   * - constraints, mode ``func`` (SDC)
     - ``cfe_func.sdc``
     - 136,865
     - ``8cf3372426b330623c6d05458e9794e8``
     - ``make handoff`` (``VIEW=sdc VIEW_MODE=func``)
   * - constraints, mode ``scan`` (SDC)
     - ``cfe_scan.sdc``
     - 97,236
     - ``1f3ad03e5274bc8e46bf7e7a99780012``
     - ``make handoff`` (``VIEW=sdc VIEW_MODE=scan``)

The GDS and the three SPEF files hold the date of the build that wrote them
(the GDS's BGNLIB and BGNSTR records, the SPEF's ``*DATE`` line), so their
MD5s change on every build; compare them leaving those records out, or
compare the final database's MD5 above. The other views carry no date. The
abstract's MD5 is release 1.1's and 1.2's: the outline, pins and obstructions
did not change.

The netlists and the GDS now hold the 1,120 spare cells; doc/integration.rst,
section *Spare cells*, says how a metal-only change reaches them. The views
are read back by ``make check-views`` (39 passed, 0 failed in r32), and
``make check-spares`` finds the same 1,120 spare instances in both netlists as
in the database. doc/integration.rst gives the port budgets, the clock, IR
drop and test access that the top needs with them, from r32.

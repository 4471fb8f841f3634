Release 1.6: SRAM antenna diodes, and its hand-off views
=========================================================

Release 1.6 is commit **30a7d77**. Run r45, ``make -j2 signoff`` of 30a7d77
in a clone whose build folder held r44's databases up to the global route
(25 December 2026, 00:02 to 01:14), gave **SIGNOFF PASS** (28 checks) on
``signoff/cfe.toml``, passed the strict antenna count and every own check
(:doc:`r45_r47_release_1_6`). Run r47, a clean ``make -j2 signoff`` of
0311d9b (the same build inputs) from an empty build folder, rebuilt every
database with r45's MD5 and gave SIGNOFF PASS with 29 checks, the ``lock``
check included. The final database ``build/cfe/8_final.odb`` has the MD5
``f44d20f8fe37c7a0a0a504d51f7a23e0``.

The function is release 1.5's, built from the same patched sources. The
layout is new: an ``sg13g2_antennanp`` stands on every SRAM input, just
outside the halo at its pin, and beside every gate that an SRAM output
drives, 2,034 in all. The outline, the pins, the scan chains and the port
budgets are release 1.5's.

The hand-off views
------------------

``make signoff`` writes the views of ``build/cfe/8_final.odb`` into
``build/cfe/handoff/`` (``make handoff``). Sizes and MD5s are those of r45's
files.

.. list-table::
   :header-rows: 1

   * - view
     - path under ``build/cfe/handoff/``
     - bytes
     - MD5 (r45)
     - note
   * - layout (GDS, fill cells, no metal fill)
     - ``cfe.gds``
     - 64,822,670
     - ``9968ba4aa93dd5c42b18d5fcad2f74eb``
     - date records; the SRAM diodes, and every layer differs from release 1.5
   * - abstract (LEF)
     - ``cfe.lef``
     - 39,090
     - ``e12bdc2fabb35345f4b1fa276f99a041``
     - release 1.5's, byte for byte
   * - timing, slow corner (Liberty)
     - ``cfe_slow.lib``
     - 159,300
     - ``8c4d542718b00dd706d3cd43538088ce``
     - new figures
   * - timing, fast corner (Liberty)
     - ``cfe_fast.lib``
     - 159,300
     - ``cc5854690aa1e20ac54330b1715f2598``
     - new figures
   * - netlist
     - ``cfe.v``
     - 6,495,045
     - ``2ff5da31610cb85a0c802f66aac32c60``
     - a new netlist, with the diodes
   * - power-aware netlist
     - ``cfe_pg.v``
     - 8,256,230
     - ``b964a69445b3289b2f9ab8609c0ac004``
     - a new netlist, with the diodes
   * - parasitics, nominal extraction (SPEF)
     - ``cfe.spef``
     - 58,897,430
     - ``a89d0fbf15cf0703f9f7e8a13722cbcb``
     - date record
   * - parasitics, slow corner (SPEF, capacitance x 1.12)
     - ``cfe_slow.spef``
     - 58,897,433
     - ``9b9703524668ac3fadba04e0b55eae49``
     - date record
   * - parasitics, fast corner (SPEF, capacitance x 0.88)
     - ``cfe_fast.spef``
     - 58,897,433
     - ``86a299f304551247c18863936675b8e6``
     - date record
   * - constraints, mode ``func`` (SDC)
     - ``cfe_func.sdc``
     - 131,223
     - ``01661bb126fe31f88030746ca9c0d75d``
     - new instance names
   * - constraints, mode ``scan`` (SDC)
     - ``cfe_scan.sdc``
     - 91,594
     - ``75fe452f66ed3676debfa5e2a109fbbf``
     - new instance names

The GDS and the SPEF files carry the date of the build that wrote them, so
their MD5s change on every build; the other views carry no date. The LEF is
byte for byte release 1.5's, because the diodes sit inside the block. The
views are read back by ``make check-views`` (39 passed, 0 failed in r45),
and ``make check-spares`` finds the 1,120 spare instances in both netlists
as in the database, all free. doc/integration.rst, section *Release 1.6
change*, says what the top replaces.

Release 1.5: a new layout with two faults mended, and its hand-off views
=========================================================================

Release 1.5 is commit **74cc83f**. Run r38, ``make signoff`` of 74cc83f in
the build folder of the clean run r37 of a8998b0 (23 December 2026, 19:22 to
20:03), took r37's databases up to the routed one, whose build inputs are the
same in both commits, ran the ECO, the final stage and the views again, and
gave **SIGNOFF PASS** (28 checks) on ``signoff/cfe.toml``, with every own
check passed (:doc:`r36_r39_release_1_5`). Run r39, a clean ``make signoff``
of 74cc83f from an empty build folder (19:28 to 20:55), rebuilt every database
with r38's MD5 and gave the same verdict and figures. Its final database
``build/cfe/8_final.odb`` has the MD5 ``674483fbda8a6922b38afd393dde6e67``.

The sources are release 1.3's ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` with the patches of ``eco/beat_number`` and ``release/1_5``,
which ``make source`` applies to a copy in ``build/src``. Against release
1.4 the function changes in two places (*Mulhouse-CFE interface*, status
``EXPIRED`` and *SRAM test*), the sequence counter's flops join the scan
chains (4,313 flops, seven chains of 540 and one of 533), and the die is
1,865.56 x 1,435.05 um in place of 1,866.95 x 1,436.11 um. Every mask and
every view differs from release 1.4's.

The hand-off views
------------------

``make signoff`` writes the views of ``build/cfe/8_final.odb`` into
``build/cfe/handoff/`` (``make handoff``). Sizes and MD5s are those of r38's
files.

.. list-table::
   :header-rows: 1

   * - view
     - path under ``build/cfe/handoff/``
     - bytes
     - MD5 (r38)
     - note
   * - layout (GDS, fill cells, no metal fill)
     - ``cfe.gds``
     - 63,234,892
     - ``8909f61fe0193c4c8a77e6e25b9c6309``
     - date records; every layer differs from release 1.4
   * - abstract (LEF)
     - ``cfe.lef``
     - 39,090
     - ``e12bdc2fabb35345f4b1fa276f99a041``
     - the new outline and pin positions
   * - timing, slow corner (Liberty)
     - ``cfe_slow.lib``
     - 159,298
     - ``aac20b3c631915436b6dc72347242e60``
     - new arcs
   * - timing, fast corner (Liberty)
     - ``cfe_fast.lib``
     - 159,299
     - ``b245a57d1b303644477d29473ec7a6cd``
     - new arcs
   * - netlist
     - ``cfe.v``
     - 6,373,735
     - ``1bb380e93f70e2e7208a71d1163199c3``
     - a new netlist
   * - power-aware netlist
     - ``cfe_pg.v``
     - 8,068,950
     - ``ee4d53c0d69cc95f3ea0f226af0fecbc``
     - a new netlist
   * - parasitics, nominal extraction (SPEF)
     - ``cfe.spef``
     - 57,392,761
     - ``03876901ee57264b4dc0f506781c78b0``
     - date record
   * - parasitics, slow corner (SPEF, capacitance x 1.12)
     - ``cfe_slow.spef``
     - 57,392,764
     - ``2a2e807bb0427602eadfd2bc7a54ed8e``
     - date record
   * - parasitics, fast corner (SPEF, capacitance x 0.88)
     - ``cfe_fast.spef``
     - 57,392,764
     - ``9ecad84a27f9abaccca10323d9d3d54a``
     - date record
   * - constraints, mode ``func`` (SDC)
     - ``cfe_func.sdc``
     - 141,205
     - ``4596890a2546c13d2b7b7e9810073b21``
     - the new names
   * - constraints, mode ``scan`` (SDC)
     - ``cfe_scan.sdc``
     - 101,576
     - ``22d7df00b8f83ddbe8267ebf0872bf66``
     - the new names

The GDS and the SPEF files carry the date of the build that wrote them, so
their MD5s change on every build; the other views carry no date. The LEF, both
netlists and both SDC files are byte for byte those of r37, because moving two
cells back into their band changed no connection; the Liberty files differ
from r37's in their figures. The views are read back by ``make
check-views`` (39 passed, 0 failed in r38), and ``make check-spares`` finds
the 1,120 spare instances in both netlists as in the database, all free.
doc/integration.rst, section *Release 1.5 change*, says what the top
replaces.

r18: the ECO as a trim
======================

r16's trial database signed off with two setup endpoints (-0.081 ns at the
slow corner) and six SRAM pins over their limits. r18 tries the ECO stage on
that routed database (``7_route.odb`` and its extraction, in the scratch clone
of r16), as a trim: only what the extracted wires still miss, with small
margins. Both trials ran on twelve threads, beside other runs.

What the trials changed
-----------------------

The ECOs of r10 to r13 also removed buffer chains and repaired with the global
route's margins (15% of slew and capacitance, 0.1 ns of setup, 0.05 ns of
hold). They changed 750 to 940 cells, destroyed the wires of 900 to 2,800 nets,
and their detailed routes stalled at 1,600 to 2,200 violations (r13). The trim
keeps the same steps with margins of 5% on slew and capacitance, 0.05 ns on
setup and 0.02 ns on hold, and no buffer-chain removal.

Before either trial, the flow's own extraction read the same setup slack as
sign-off:

.. code-block:: text

   == routed, extracted, before the ECO
   slow  setup WNS -0.081 TNS -0.127  hold WNS 0.084 TNS 0.000
   fast  setup WNS 2.781 TNS 0.000  hold WNS 0.048 TNS 0.000

Trial 1 (``flow/eco.tcl`` of commit 00e5e80, without the SRAM-output step)
--------------------------------------------------------------------------

- repair_design met 30 slew, 24 fanout and 6 capacitance violations, resized
  10 cells and inserted 53 buffers; setup repair resized 2 cells on the 2
  failing endpoints; no hold violation
- 265 cells new, resized, moved or reconnected; the wires of 108 nets
  destroyed; the incremental global route rerouted 142 nets; legalization
  moved one cell 163 um
- detailed route: 2,343, 744, 736 and 0 violations after passes 0 to 3; the
  antenna rounds then left 0 nets over the ratio

.. code-block:: text

   == routed, extracted, after the ECO
   slow  setup WNS -0.062 TNS -0.062  hold WNS 0.081 TNS 0.000
   fast  setup WNS 2.788 TNS 0.000  hold WNS 0.048 TNS 0.000
   _124262_/B                              0.75    1.23   -0.48 (VIOLATED)
   fanout11173/X                           0.75    1.18   -0.43 (VIOLATED)
   u_grid.u_mem/A_BIST_WEN                 0.60    0.72   -0.12 (VIOLATED)
   u_win1.u_mem/A_DOUT[44]                 0.06    0.07   -0.00 (VIOLATED)

The route converged, but the repair did harm. 165 pins were over a limit
after it. Reading the database:

- Fanout repair counted antenna diodes as loads (sign-off does not). On
  ``net4284`` it put ``fanout11173``, an ``sg13g2_buf_2``, beside the driver at
  (1,064, 427) um and gave it all the loads, up to y = 1,194 um, while
  ``ANTENNA_76`` stayed alone on the old net at (909, 1,191) um. The two nets
  then each ran about 760 um, and the new buffer drove its share at 1.18 ns.
- Slew repair put ``wire11177``, an ``sg13g2_buf_2``, on u_grid's
  ``A_BIST_WEN`` net at (693, 1,232) um, 710 um from u_grid's pin, which went
  from 0.669 to 0.72 ns at the slow corner.
- ``u_win1`` ``A_DOUT[44]`` stayed at 65.7 fF. The flow's timer reports the
  views' 64 fF limit on extracted wires, but repair_design does not buffer a
  net that a macro drives.

Trial 2 (``flow/eco.tcl`` and ``flow/settings.tcl`` of commit ebf8b4c)
----------------------------------------------------------------------

The ECO now lifts the flow's own limits (fanout 6, slew 0.75 ns) to keep
repair to the views' limits, buffers SRAM outputs over 58 fF at their pins
(``repair_macro_outputs``), and buffers each group of a macro's inputs on one
net whose slew is over 0.50 ns at the slow corner (``repair_macro_inputs``).

- 7 SRAM outputs buffered (58.3 to 65.7 fF) and 8 SRAM input groups on
  u_grid, u_part0, u_part1 and u_win2, among them the nets of u_grid's
  ``A_BIST_WEN`` and ``A_BIST_ADDR[0]`` and of u_win2's ``A_BIST_DIN[51]``
- repair_design still met 9 fanout violations: the views' own limit of 8
  stays when set_max_fanout lifts the flow's, and 9 nets reach 9 or 10 loads
  only with their diodes. It inserted 9 buffers. Setup repair resized 2 cells
- 106 cells new, resized, moved or reconnected, the wires of 30 nets
  destroyed; legalization moved one cell 146 um
- detailed route: 1,122, 633, 627 and 0 violations after passes 0 to 3; one
  net over the antenna ratio, 0 after the second round. The stage took 49
  minutes beside two other runs.

.. code-block:: text

   == routed, extracted, after the ECO
   slow  setup WNS 0.088 TNS 0.000  hold WNS 0.093 TNS 0.000
   fast  setup WNS 2.781 TNS 0.000  hold WNS 0.047 TNS 0.000
   u_win0.u_mem/A_BIST_DIN[7]              0.60    0.61   -0.01 (VIOLATED)
   u_win0.u_mem/A_BIST_DIN[31]             0.60    0.61   -0.01 (VIOLATED)

Setup is met with 0.088 ns to spare, hold is unchanged, and no output is
over capacitance. Two of u_win0's BIST data pins are over slew by 0.01 ns;
which of the nine fanout repairs reached them was not read. Trial 2 was not
finished or signed off.

Changes that followed
---------------------

- Commit 3024d25: in the ECO, nets whose loads other than diodes are within
  the fanout limit of 8 are kept from repair while repair_design runs
  (``hold_diode_nets``). On the same routed database and extraction,
  repair_design then met no fanout violation (5 slew and 6 capacitance
  violations, 4 buffers); that session did not route.
- Commits 00e5e80 to 3024d25 also put the two SRAM steps into the repair rounds
  at global route (48 fF and 0.40 ns on the global route's estimate). On r16's
  global-route database they took 21 outputs and 21 input groups, and u_grid's
  ``A_BIST_WEN`` went from 0.57 to 0.15 ns at the slow corner. In the clean
  run of 3024d25 (r19) the stages with them missed setup at global route, and
  commit e6e3bca took them out again: the SRAM steps and ``hold_diode_nets``
  now sit in ``flow/eco.tcl`` alone, with the limits of trial 2.
- ``make signoff`` runs the ECO by default (``ECO=1``).

A dry run of commit e6e3bca's ECO on the same database, stopped after
repair_design, buffered the same 7 outputs and 8 input groups and kept 9
nets from repair.

r21: the clean run of the trim ECO's flow, stopped in the ECO
=============================================================

r21 is ``make signoff`` from an empty build folder, in a clean clone made at
commit e6e3bca at 22:02. At 00:12, during its detailed route, the clone was
moved to commit 8be66fb, which differs from e6e3bca only in
``signoff/pending`` (emptied) and in run records; none of them is an input of
a stage. r21 ran beside r17's and r20's sign-off runs and the trials.

Stage ends (log times): synthesis 22:04, floorplan 22:04, placement 22:22,
clock tree 22:29, global route 22:37, detailed route 00:32 (three antenna
rounds of 34, 5 and 1 nets, then 0).

The clock-tree and routed databases have the same MD5 as r17's
(``6_cts.odb`` 6d138e14…, ``7_route.odb`` df5d23e7…), so the clean flow of
e6e3bca reproduces the routed database on which r20's ECO ran. The
synthesized netlists differ only in their source attributes, which name the
clone's folder. Its ECO then
began exactly as r20's:

.. code-block:: text

   == routed, extracted, before the ECO
   slow  setup WNS -0.081 TNS -0.127  hold WNS 0.084 TNS 0.000
   fast  setup WNS 2.781 TNS 0.000  hold WNS 0.048 TNS 0.000
   SRAM outputs over 58 fF: 7 buffered
   SRAM input groups over 0.50 ns: 8 buffered
   nets over 8 loads only by their diodes: 9, kept from repair
   ECO: 31 cells new, resized, moved or reconnected, 0 removed; wires of 21 nets destroyed

The run was stopped at 00:37, at the start of the ECO's detailed route,
because the session had to end before the ECO, the final stage and the sign-off
command (about two hours more) could finish. A clean ``make signoff`` to the
sign-off command's verdict has therefore not been run on this flow; the
figures of the final database are r20's.

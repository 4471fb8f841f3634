r26: the clean run of release 1.2, signed off
=============================================

r26 is ``make signoff`` of commit a3ddcbe from an empty build folder, in a
clean clone of its own (build folder a new, empty directory), from 19:07 to
20:46 on 22 December 2026 (1 hour 39 minutes), on 15 cores. From 19:38 on,
two placement trials (r27 and r28, :doc:`r27_r30_sram_pin_rows`) ran beside
it with four threads each, so the run time is longer than on a quiet machine.

The sign-off command gave **SIGNOFF PASS** (28 checks passed). Its
``--record`` wrote ``runs/signoff.csv``, which came out identical to the
committed record of run r25, and the two pictures ``runs/cfe_route.png`` and
``runs/cfe_bands.png`` came out identical to r25's. r25 had run the ECO, the
final stage and the sign-off of a3ddcbe in the build folder of the clean run
r24 of 1ad222e (:doc:`r24_r25_power`); r26 built every stage afresh and
reached the same figures.

Stage ends
----------

Log times: synthesis 19:13, floorplan, scan and power grid 19:14, global
placement 19:17, placement 19:24, clock tree 19:28, global route 19:31,
detailed route and extraction 20:07, ECO 20:23, final stage and GDS 20:24;
views, reports and our own checks 20:24 to 20:32; the sign-off command 20:24
to 20:46 (its DRC check 1,271 s).

The detailed route met 22,138, 8,392, 7,487, 248, 3 and 0 violations after
passes 0 to 5, then antenna rounds that were each routed back to 0
violations.

Figures
-------

.. code-block:: text

   power_mw          41.7375   (goal at most 45.0; release 1.1: 55.5506)
   setup_slack_ns    +0.241255 (u_sample_in.count[3] to u_cmd.check_expired)
   hold_slack_ns     +0.005579 (bist_en to u_bist.enable_pin, fast corner)
   cell_area_um2     851,191   (release 1.1: 913,494)
   wire_length_um    3,479,590
   IR drop           VDD 1.02 mV (0.085%), VSS 0.69 mV (0.058%)

   7_route.odb       a229b979483b12db316385d71314cf68
   7_2_eco.odb       e0ae898ec50fd2da3c4a25690343d0a9
   8_final.odb       99a35435aa8d8d4b7e2fb20d7515c6c6

Clock (``make clock-report`` on the final database): register insertion at
the slow corner 2.029 / 2.249 / 2.679 ns (min / mean / max), skew 0.650 ns;
at the fast corner 0.822 / 0.915 / 1.068 ns, skew 0.246 ns; SRAM clock pins
0.465 and 0.215 ns ahead of the register mean.

Own checks on the same database
-------------------------------

- Floorplan: every unit's share in its band, "floorplan checks passed".
- Scan shift on the final netlist: 16 passed, 0 failed.
- Four-state: 3 passed, 0 failed.
- Views: ``make check-views``, 39 passed, 0 failed.

SRAM pin buffers
----------------

The ECO buffered five SRAM inputs and six outputs. Each buffer's distance
from its SRAM pin (x plus y, from the buffer's centre), read on the final
database: ``u_grid``'s ``A_ADDR[0]``, ``A_BIST_EN`` and ``A_BIST_WEN`` 86.0,
92.7 and 94.4 um (r22: 163 to 178 um for four pins); ``u_part1``'s
``A_BIST_REN`` and ``A_BIST_WEN`` 52.4 and 56.6 um; the outputs of
``u_part0`` and ``u_win0`` 38.0 to 72.8 um. The nearest row outside the halo
is 30.24 um from the SRAM. All met their slew and capacitance limits at
sign-off.

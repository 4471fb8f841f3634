r17: a clean run of the central channel's flow
==============================================

r17 is ``make signoff`` of commit eb03059 (the flow of a9060b6, with
``ECO=0`` as that commit's default) on a clean clone with an empty build
folder, started at 19:54. The stages ran four threads each and the detailed
route twelve, beside the trials of r18 and the runs r19 and r20.

Stage ends (log times): floorplan 19:56, placement 20:13, clock tree 20:21,
global route 20:29, detailed route 22:18 (1 hour 49 minutes beside two other
runs of twelve threads).

The flow's own figures, mode ``func``, slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns), slow / fast
   * - clock tree, after repair
     - -0.036 / -0.036
     - +0.082 / +0.081
   * - global route, before repair
     - -0.323 / -1.134
     - -0.241 / -0.004
   * - after one repair round
     - +0.054 / 0
     - +0.029 / +0.050
   * - after antenna repair
     - +0.057 / 0
     - +0.042 / +0.050

The detailed route met 23,972, 9,432, 8,591, 393, 7, 2, 2 and 0 violations
after passes 0 to 7. Three antenna rounds (34, 5 and 1 nets over the ratio)
left 0.

The clock-tree, global-route and routed databases have the same MD5 as
r16's trial (``6_cts.odb``, ``7_1_global_route.odb``, ``7_route.odb``), so
the trial's analyses and sign-off figures hold for this clean run, and the
ECO trials of r18 ran on this very routed database.

The sign-off command ran from 22:19 to 23:16 (its DRC check 3,397 s) and gave
the same verdict and figures as r16's trial:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 259 s
           fail setup/func/slow_1p08V_125C: -0.081258 ns (at least 0), u_window.row[1]$_DFF_PN0_/Q to u_control.slot_overrun[1]$_DFFE_PN0P_/D; 2 of 9556 endpoints miss, by 0.1267 ns in all
   OPEN  electrical   11 of 19 items passed, 253 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_grid.u_mem/A_BIST_WEN 0.6685 ns (at most 0.5952), u_win2.u_mem/A_BIST_DIN[51] 0.6127 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_win1.u_mem/A_DOUT[44] 65.67 fF (at most 64)
           fail slew/func/typ_1p20V_25C: 2 pins over; worst u_grid.u_mem/A_BIST_WEN 0.5735 ns (at most 0.476), u_grid.u_mem/A_BIST_ADDR[0] 0.4867 ns (at most 0.476)
           fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_grid.u_mem/A_BIST_WEN 0.4828 ns (at most 0.38), u_grid.u_mem/A_BIST_ADDR[0] 0.405 ns (at most 0.38)
   PASS  drc          3 of 3 items passed, 3397 s
   SIGNOFF OPEN cfe (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Mode ``scan`` has the same electrical misses. Power 55.542 mW; the worst hold or
removal slack 0.008 ns (removal in mode ``scan`` at the fast corner). On the
final database ``scripts/check_floorplan.tcl`` passed, the scan-shift check
passed 16 of 16, the four-state check 3 of 3, and ``make check-views`` 39 of
39.

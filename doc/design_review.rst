Design review
=============

The plan was reviewed against the requirements before design work began, and a
second review of the plan added three cases (S1 to S3). Findings C1 to C3 and
C6 come from reading the routed design of run r05, and C4 and C5 from the
sign-off command's mutant check and the formal proofs of the frozen RTL. Each
finding below gives the failing case as it was worked through the plan, its
severity, the fix now in the specification, and the bench run or run record
that covers it. Bench runs
are named as in ``design.json`` (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The sequencer reads rows r, r+1, r+2 on consecutive edges and a row
       write raises the stall. Capture flops that load whatever the stall take
       r+2 while the aligner is frozen on r, so r+1 is lost and r+2 is seen
       twice. The same happens on the partial buffers in the lane phase.
     - serious
     - Each SRAM and its capture register are two pipeline stages. No read is
       issued in a stalled cycle, the row write goes in with ``A_REN`` low,
       and the capture register is clock-gated by the stall with no mux on
       ``DOUT``.
     - ``random1``, ``random2`` (steals in every phase), ``workload``
   * - R2
     - A descriptor accepted at t=280 passed the one-row check, but its reads
       started at t=1,025 after its first row was overwritten at t=900, and it
       returned OK on wrong samples.
     - serious
     - The command port takes a descriptor's last word only when its reads can
       start at once. The window checks are made then, and every row write is
       compared with the span's oldest unread row up to the last read.
     - ``errors``, ``window``
   * - R3
     - D0 accepted at 0 and D1 at 300 while the lanes were busy: D1's result
       left 2,069 cycles after acceptance, against the limit of 1,400.
     - serious
     - Just-in-time acceptance (R2, S1), so each estimate's partials complete
       as the lanes free up.
     - ``latency``
   * - R4
     - With ``res_ready`` registered at its pin, a result taken at one edge is
       still presented in the next cycle and taken again.
     - serious
     - ``res_ready`` drives the output queue's pop directly. ``res_valid`` and
       ``res_data`` stay registered.
     - ``backpressure``
   * - R5
     - A span from before a reset looked fully written once the counter passed
       it again, and was read from pre-reset rows with status OK. After a reset
       of this block alone its numbering could not be realigned.
     - serious
     - The valid row count ``V`` turns any span that starts before the first
       row written since reset into ``EXPIRED``. ``SAMPLE_INDEX`` loads the
       number of the next sample.
     - ``reset``, ``config``
   * - R6
     - A row write and a read went in on the cycle that ``A_BIST_EN`` rose, and
       estimates in flight completed on BIST data.
     - serious
     - ``bist_en`` holds the functional logic in reset until a reset with
       ``bist_en`` low (G2). The collar switches ``A_BIST_EN`` only after a
       cycle with ``A_MEN`` and ``A_BIST_MEN`` low, and each SRAM wrapper
       asserts it.
     - ``bist``
   * - R7
     - A first count of 37,000 cells at eight lanes put four lanes nearer
       33,000, which gives 2,112 cycles per estimate.
     - serious
     - ``LANES`` is 8 or 16, whichever comes nearer 33,000. If both are well
       off, ``LANES`` stays 8 and the documents correct the planned size.
     - first synthesis, in ``runs/``
   * - R8
     - About 240 nets cross the window rows, and a 60 um gap gives 150 to 175
       north-south tracks.
     - minor
     - A middle gap of about 100 um, side gaps as channels, and a floorplan
       script that compares each gap's crossings with its tracks.
     - floorplan check, global-route overflow
   * - R9
     - With 40 um halos the bands came to 1,291 to 1,411 um against a core of
       1,291 to 1,346 um, and the lanes band was 69% dense.
     - minor
     - Bands derived by the floorplan script from the outline.
     - placement density in the run record
   * - R10
     - 866 macro input pins need 0.1 to 0.3 ns of hold at the slow corner:
       about 870 delay cells, not 350.
     - minor
     - Budgeted, with room outside each macro's halo on its pin edge.
     - hold repair report after the clock tree
   * - R11
     - The span's last sample is ``S + 7 + 2 * 2047``, so the span is 4,102
       samples, not 4,103.
     - minor
     - Corrected.
     - ``window`` (span ending at the newest sample)
   * - R12
     - An ``EXPIRED`` descriptor accepted behind an estimate in flight had
       nowhere to wait.
     - minor
     - An in-order queue of four accepted descriptors.
     - ``random1``, ``random2``
   * - R13
     - A frequency returned in bins would be read with a step that a later
       configuration write had changed.
     - minor
     - The result carries the frequency as a phase increment per partial.
     - ``config``
   * - R14
     - The rule for three equal powers can never apply: the lowest address
       wins a tie, so both lower neighbours are strictly below the peak.
     - minor
     - Removed. The peak unit asserts that the divider never sees a zero
       denominator.
     - ``flat``
   * - R15
     - A span 8,192 samples ahead blocked the stream for about 256,000 cycles
       and expired the descriptors behind it.
     - minor
     - A span waits only if it ends at most 512 samples ahead, else
       ``EARLY``.
     - ``errors`` (512 waits, 513 is ``EARLY``)
   * - R16
     - Words left over from a packet cut by a reset were parsed as a header.
     - minor
     - A header marker, and after reset the parser drops words up to the next
       ``cmd_last`` unless the first word is a marked header.
     - ``reset``
   * - R17
     - With ``bist_sel`` at 7, a 512-address march aliased addresses 256 to
       511 onto the 256-word macros and flagged them as failing.
     - minor
     - Addresses above 255 leave the 256-word macros idle and uncompared.
     - ``bist``
   * - S1
     - A is accepted at 0 from idle. Its reads end near 262, but its lane phase
       starts near 280. In between the sequencer and the second partial buffer
       are free and no lane phase is running, so B is accepted at 262 and waits
       for A's whole lane phase: its result leaves about 2,100 cycles after
       acceptance.
     - serious
     - Partials being written count as committed lane work. The next reads
       start only when the committed lane work is at most 280 cycles.
     - ``latency``, ``workload``
   * - S2
     - A ``SAMPLE_INDEX`` write queued behind a held descriptor applied about
       1,000 cycles after the port took it, so eight sample words were
       numbered wrongly and every later span was 16 chips off.
     - serious
     - The port takes the write's last word only when every earlier packet
       has been handled, and the new index applies to the first sample word
       taken in a later cycle.
     - ``config``, ``errors``
   * - S3
     - After an index load, rows written before the load stayed valid under
       the new numbering, and a span over them returned OK on wrong samples.
     - serious
     - An index load sets ``V`` to 0, discards the partial row and ends any
       span in its reads with ``OVERRUN``. A row gathered partly before the
       load is not counted valid.
     - ``config``, ``window``, ``errors``
   * - C1
     - No placement constraint held the units to the bands, so lanes 4 and 5
       and the window sequencer lay on both sides of window row A (run r05).
       Their nets detoured through the row's gaps: the setup misses at the
       slow corner, the slew at ``u_win0``'s address and the one clock pin over
       150 ps.
     - serious
     - Every cell is labelled with a band from the synthesized hierarchy, and
       global placement fences each band. The bands are sized from their
       cells' area.
     - band-share check in ``scripts/check_floorplan.tcl``, closing run
   * - C2
     - The synchronized reset was buffered by fanout repair, and the ECO's
       repair buffered it again: recovery into ``u_part0`` went from +0.80 to
       -0.70 ns (run r05).
     - serious
     - A planned buffer tree per reset net at placement, one branch per band,
       kept from every later repair.
     - recovery and removal in both modes at every stage
       (``make reset-report``), closing run
   * - C3
     - The ECO's route had no antenna round after it, and 20 nets over the
       ratio became 37 (run r05).
     - minor
     - An antenna round (diodes, then a detailed route of what they changed)
       follows every detailed route, the ECO's included.
     - antenna check of the closing run
   * - C4
     - Four mutants of the control draw survived the bench on the frozen RTL
       of commit 5a03017: 92 (``cfe_partial_store`` writing partials in a
       stalled cycle), 105 (``head_estimate`` without the order count), 108
       (``lane_valid`` stuck at 1) and 110 (``row_valid`` stuck at 1). With
       92, an estimate finished one or two cycles early, which no run
       measured. On the RTL of commit 623cdf5 the same draw leaves 104 (a
       lane's ``twiddle_valid`` never reset) in place of 92.
     - minor
     - The bench holds every estimate alone in the pipeline to the stall-exact
       latency, which catches 92. The others change no output of their unit,
       each proved by SymbiYosys.
     - ``latency`` (92), ``make formal``: ``lane_m104.sby`` (104),
       ``result_held.sby`` task ``m105`` (105), ``lane_m108.sby`` (108),
       ``aligner_m110.sby`` (110)
   * - C5
     - ``cfe_result`` had a holding register, with a clock gate and a stall
       term, for an estimate that finishes behind error results. No bench
       run loaded it, and a proof showed that it cannot load: an estimate's entry
       is queued at acceptance, and the errors ahead of it leave during the
       peak unit's 14 unstalled steps.
     - minor
     - Removed after freeze, at commit 623cdf5. ``cfe_result`` asserts
       instead that an estimate always finds its own entry at the head
       (``estimate_at_head``).
     - ``make formal``: ``result_held.sby`` tasks ``at_head`` (the assertion)
       and ``previous`` (the register of commit 52345c4 never loads, and the
       removal changes no output)
   * - C6
     - ``flow/settings.tcl`` defined a setup margin that no stage read.
     - minor
     - Removed with the next flow change.
     - ``grep setup_margin flow/settings.tcl`` finds nothing

Release 1.4 change
------------------

The plan of the beat sequence number as a metal-only change (specification,
*Sequence number* and *Release 1.4 change*) was read against the requirements
and the routed release 1.3 before the ECO was written. E1 to E8 are its
findings. The bench runs are those of ``eco/beat_number/design.json``, and the
sign-off is ``signoff/cfe_1_4.toml``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With the counter flops on ``res_data[15:13]`` directly, each pin hangs
       on a flop output that also feeds the incrementer, and the pins have no
       buffer, because the flow skips ports driven by tie cells.
     - serious
     - Each pin is driven by its own spare ``sg13g2_buf_4``, alone on the port
       net. ``res_ready`` is tapped after its port buffer and ``res_valid`` on
       its register's net.
     - the electrical check of the release 1.4 sign-off and the view check
       on release 1.4's views (run r34)
   * - E2
     - The result unit's reset nets are filled to the fanout limit, so three
       more clears on one of them break it.
     - serious
     - Each clear goes to the nearest net of the result unit's reset tree
       with fewer than eight loads (6, 3 and 6 loads before).
     - the fanout, recovery and removal checks of the release 1.4 sign-off
       (run r34)
   * - E3
     - Leaves carry up to eight sinks, and three modules about 150 um apart
       may not share one.
     - minor
     - Each flop goes to the nearest free leaf with fewer than eight loads,
       and only to a leaf that clocks flops alone: on a leaf that feeds clock
       gates the flops of bits 1 and 2 were clocked 0.3 ns early and missed
       hold at ``res_data[15:14]`` by up to 0.06 ns (trial on r32's database).
     - the clock-pin slew check of the release 1.4 sign-off and
       ``make clock-report`` on its database (run r34)
   * - E4
     - A lone ``BAD_PACKET`` beat is delivered with every clock enable of the
       result unit low, so a counter on a gated leaf would repeat a number.
     - minor
     - Struck: free leaves only.
     - ``+test=errors +then=lone_bad_packet``, and the equivalence check of
       the release 1.4 sign-off against the resynthesized RTL (run r34)
   * - E5
     - Removing the tie cells that held the pins would change the placement
       and the base layers, and leaving them unloaded trips the view check.
     - minor
     - They stay in place, disconnected, and the view check accepts exactly
       those three (``VIEWS_UNLOADED``).
     - the ``[frozen]`` check of the release 1.4 sign-off, and the view
       check, which fails on those three without the setting (run r34)
   * - E6
     - The result unit sits south of the small SRAM row and its pins north of
       it, and the macros block Metal1 to Metal4.
     - minor
     - The counter is on the south side, and only the three port nets cross
       the row, in its east gap, which the other result bits use. The ECO
       counts the gap's free tracks first.
     - ``build/eco/eco_edit.txt`` (the gap's tracks), the route report and
       the layer comparison of ``[frozen]`` (run r34)
   * - E7
     - The lock rule seemed to ask for a locked limits file of the ECO
       configuration's own name.
     - minor, not taken
     - None: the command asks for one only where a locked file of that name
       exists, so ``signoff/cfe_1_4.toml`` includes the locked
       ``signoff/cfe.limits.toml``.
     - the lock check of the release 1.4 sign-off (run r34)
   * - E8
     - ``[frozen]`` compares with the database that make rebuilds, so a
       rebuild that differs from release 1.3 would still pass.
     - minor
     - The ECO stops unless the rebuilt final database has run r32's MD5.
     - the ECO's first step: stops with FLW-0111 on r32's ``7_2_eco.odb``;
       the rebuild of run r33 and the clean run r34 had r32's MD5

Release 1.5 change
------------------

Release 1.5 mends two faults of the plan (G1, G2) in a new layout. The mends
were then read against the requirements, the documents and the mended RTL,
working each case cycle by cycle, and G3 to G7 are the findings. The bench
runs are those of ``release/1_5/design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - After a reset (``N`` and ``V`` at 0) a descriptor at ``S = 0x7FFFF3``
       has ``A = 0x800FF9``, negative, while ``S[23:4] - (N[23:4] - V)`` is
       0x7FFFF, positive as a signed 20-bit number. It was accepted with
       reads of rows written before the reset and returned ``OK``. Every span
       ``2^19 + V + 1`` to ``2^19 + 256`` rows back did so while ``V`` was
       below 257.
     - serious
     - ``EXPIRED`` when ``A <= 0`` and ``N[23:4] - S[23:4]`` (unsigned) is
       ``V`` or more, in the RTL, the model and the specification's table.
     - ``+test=window +then=expired_far_back``, also at sixteen lanes
       (``make bench-internal``); the model's ``test_window_check_far_back``
   * - G2
     - ``rst_n`` pulsed with ``bist_en`` high cleared the collar's mode
       registers, so ``smp_ready`` and ``cmd_ready`` were high for one cycle
       before the collar held the functional logic in reset again, and
       accesses in the first four cycles after the reset were lost.
     - serious
     - The mode registers have no asynchronous reset. ``hold`` is cleared
       only at an edge in reset with the registered ``bist_en`` low, so the
       block stays in SRAM test through ``rst_n``, and the collar takes
       accesses from the third cycle after ``rst_n`` rises.
     - ``+test=smoke +then=bist_reset``, also at sixteen lanes
   * - G3
     - With ``bist_en`` first sampled high at the first edge after ``rst_n``
       rises, ``hold`` and the synchronizer's second stage both rise at the
       second edge, so ``rst_n_func`` can pulse high for the difference of
       their clock-to-output delays.
     - minor
     - None: no register loads in the pulse, which starts after the timed
       removal check of that edge and ends long before the next edge. The
       documented entry raises ``bist_en`` only once the reset is released.
       The reason is given beside ``rst_n_func``.
     - the recovery and removal checks of sign-off; a zero-delay bench cannot
       show it
   * - G4
     - ``rst_n`` falling just before the edge that takes a write to a macro
       clears the collar's pin registers in the macro's setup window, so the
       word can be written wrongly and a later pass fails a good macro.
     - minor
     - Interface, *SRAM test*: ``rst_n`` stays free at any time, and the
       interface says that no access is made from the cycle before it falls
       to cycle 2 after it rises, and that the first two may leave their words
       undefined. A test program that reads such a word again first gives a
       cycle with ``bist_men`` low.
     - none (documented behaviour). The bench's ``bist_reset`` case pulses
       ``rst_n`` only after two or more cycles with ``bist_men`` low.
   * - G5
     - After ``rst_n`` in SRAM test, ``bist_en`` falling in the second cycle
       or later keeps the functional logic in reset, but the collar returns
       the macros to their functional ports at once, because no access has
       been given since the reset, and a write given then is lost.
     - minor
     - Interface, *SRAM test*: a later drop keeps the functional logic in
       reset until the next reset, with the macros back on their functional
       ports after the first cycle without an access.
     - none
   * - G6
     - With ``scan_mode`` high, ``rst_n_func`` is the pin, so ``bist_en``
       holds nothing and the readies rise during the SRAM test.
     - minor
     - Interface, *SRAM test*, and integration notes: the test is run with
       ``scan_mode`` and ``scan_en`` low.
     - none
   * - G7
     - The specification gave the ``EXPIRED`` margin's reason as the loss of
       the oldest valid row at the next row write, which holds only once
       ``V`` is 512.
     - minor
     - The specification gives the margin as one comparison for every ``V``,
       needed at ``V = 512``.
     - ``+test=window``

Release 1.6 change
------------------

The antenna count of release 1.5's GDS was read against the technology's
rules with the macros' layouts included (runs r40 to r45).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A net into an SRAM whose pins' side joins no diode or driver below
       Metal5 counts the SRAM's own wire (a third of the ratio for an
       ``A_BIST_ADDR`` pin, by the abstract's own figures) and the channel's
       wire against the SRAM's gates alone. The router's antenna check adds
       neither the macro's wire nor its gates' layout, so release 1.5 passed
       it with 12 gates over 220 in ``u_win0`` and ``u_win2``.
     - serious
     - An antenna diode on every SRAM input, just outside the halo at its
       pin, and beside every gate that an SRAM output drives, placed before
       repair, following their pins through every repair and locked once
       legalized (``flow/diodes.tcl``); the strict antenna count of the GDS
       in ``make signoff``.
     - the strict count: r40 fails (release 1.5); r43 and r45 pass, and r45
       signs off release 1.6


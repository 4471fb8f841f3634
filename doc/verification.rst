Verification
============

The reference model in ``model/cfe_model.py`` implements every numeric rule of
the specification. ``model/gen_cases.py`` uses it to write one folder of vectors
for each bench run into ``tests/cases/``: the sample words, a command script,
and the expected result beats. The generator is deterministic, so CI runs it
again and fails if the committed vectors differ. ``model/test_model.py`` checks
the model itself against plain integer arithmetic and known values.

The self-checking testbench ``tb/cfe_tb.sv`` was written from the specification
and the interface document alone. It drives the three streams from the vectors,
compares every result beat bit for bit and in order, and checks the port rules
that are visible at the pins: readies and ``res_valid`` low in reset, the first
transfer after each reset, the command port's pauses, a result never presented
twice, and the SRAM test sequence. A watchdog ends a run that stops making
progress.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does
     - review findings
   * - ``smoke``
     - window filled, three strong preambles
     -
   * - ``random1``
     - random descriptors, ``BIN_STEP`` writes, bad packets, ``EARLY`` and
       ``EXPIRED`` spans, random sample pacing and random ``res_ready``
     - R1, R12
   * - ``random2``
     - as ``random1`` with another mix, samples at one word per cycle (a write
       steal every four cycles) and ``res_ready`` toggling every cycle
     - R1, R12
   * - ``errors``
     - every status with the samples stopped, so the outcome is exact: 512
       samples ahead waits, 513 is ``EARLY``, the oldest row is ``EXPIRED``,
       six kinds of bad packet, ``OVERRUN`` by an index load during the reads
       and by back-pressure with the reads stalled
     - R2, R15, S2, S3
   * - ``window``
     - a span ending at the newest sample, spans at every alignment class
       (257 and 258 rows), the 24-bit counter's wrap, an index load in the
       middle of a row
     - R2, R11, S3
   * - ``config``
     - ``BIN_STEP`` changes between descriptors, an index load followed by
       descriptors in the new numbering, a span across the load
     - R5, R13, S2, S3
   * - ``reset``
     - reset in mid-traffic, a descriptor cut by a reset, spans into samples
       from before the reset, and a transfer in the first ready cycle after
       every reset
     - R5, R16
   * - ``bist``
     - SRAM test entered in mid-traffic, a march over 512 addresses with
       ``bist_sel`` at 7, reads against wrong patterns, ``bist_fail`` timing,
       exit and a descriptor afterwards
     - R6, R17
   * - ``latency``
     - six descriptors back to back with no back-pressure and no steals;
       prints ``FIGURE latency_cycles``
     - R3, S1
   * - ``workload``
     - fourteen descriptors back to back with samples at the nominal rate (one
       word every 128 cycles) after the window is filled; prints
       ``FIGURE cycles_per_estimate`` and gives the activity for power
     - R1, S1
   * - ``backpressure``
     - ``res_ready`` toggling every cycle for half the results and held high
       for the rest
     - R4
   * - ``flat``
     - all-zero samples (every power 0), a constant signal, an exact tie
       between two bins
     - R14

Assertions in the RTL cover the rules that cannot be seen at the pins: no SRAM
request in a stalled cycle, the power grid never written and read in one cycle,
the macros' ``A_BIST_EN`` switched only after a quiet cycle, the divider never
given a zero denominator, and the partial rounding never leaving 10 bits.

The whole bench runs under ``signoff run signoff/cfe.toml --only
lock,design,bench``, which also runs coverage and mutants when they are named.

Own checks on the layout
------------------------

Three scripts of our own check what the sign-off command does not trace. Each
was seen to fail once on a bad input, as the README records.

- ``scripts/scan_shift.sh DATABASE`` traces the eight chains in a stitched
  database, writes its netlist and shifts a pattern through every chain in
  Verilator with ``scan_mode`` and ``scan_en`` high. CI runs it on the globally
  placed database; ``make signoff`` runs it on the final, routed one.
- ``scripts/check_floorplan.tcl`` holds the floorplan and a placed or routed
  database to the floorplan targets: the settings, utilization and outline,
  the macros (count, orientation, halo, pins facing the logic), the ports'
  edges, order and layers, the supply grid's layers, the gaps' crossings
  against their tracks, the clock gates and their test enables, and the eight
  scan chains (each from its scan-in to its scan-out, balanced, every scan flop
  in one chain). CI runs it on the global placement; ``make signoff`` runs it
  with ``CFE_PLACED_DB`` set to the final database.
- ``scripts/xcheck.sh`` simulates the RTL in Icarus with four-state values and
  checks that no control output is unknown after reset.

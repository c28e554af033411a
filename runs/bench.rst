Testbench on the RTL
====================

The sign-off's bench check (``signoff run signoff/harleston_ssa.toml --only lock,design,bench``)
built the testbench in Verilator and passed all ten runs on the RTL at TAG_COUNT 13, in 408 s
including the build. It recorded these figures:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 408 s
   figures: bench_rx_line_rate_pct=100 bench_hold_response_lclk=8

In the hold run the four ports answered 22, 39, 30 and 23 uncontended HOLD events within 8 lclk
cycles at most, and 3 contended events (an ALIGN pair under way) within 10:

.. code-block:: text

   hold port 0: 22 uncontended events, longest 8 lclk; 0 contended, longest 0 lclk
   hold port 1: 39 uncontended events, longest 8 lclk; 1 contended, longest 8 lclk
   hold port 2: 30 uncontended events, longest 8 lclk; 0 contended, longest 0 lclk
   hold port 3: 23 uncontended events, longest 8 lclk; 2 contended, longest 10 lclk

The workload, at Gen2 with four ports each streaming 16 KB within the
burst bound while the emulator drains at 50 MHz, stalled no drive. Run one at a time the ten runs
took 24.9 s of simulation in all.

Before the runs passed, the testbench found these departures from the specification, each
mended in the RTL or, where the specification was settled the other way, in the documents:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - PAGES_N read 1 at idle, expected 0
     - the router keeps one spare page for line rate
     - specified (1 at idle once the spare is taken)
   * - read data not 0 with an ERROR response
     - the AHB slave kept the last read data
     - read data cleared at the address phase
   * - TX words 7B4A in lclk reset, expected 0
     - the framer reset to the ALIGN word
     - reset value 0
   * - receive FIFO assertion with a drive past the run-on bound
     - the assertion forbade an overflow that the link reports as a bad CRC
     - assertion removed, overflow case kept in the overrun run
   * - Data FIS of a READ DMA flagged with an error in gen1
     - the testbench issued a non-queued command with a queued one outstanding
     - testbench follows the ATA rule

Mutants (``signoff run ... --only mutants``): the first draw caught 24 of 30 and 13 of 20 in
control logic. Tests added for a PIO Setup whose Data FIS runs past its count and for a
test-mode phase of the resets run brought this to 25 of 30 (bar 26, not met) and 15 of 20 (bar
14, met). The survivors are listed in the pending list with the cases still to write.

Not run on this record: gate-level simulation and coverage.

Short emulator resets
---------------------

The flush run (``+test=flush``) covers review case C5 on the design as built, where the read
return has no column stage and a read granted in cycle r returns in cycle r + 4. Each of its six
rounds starts a one-sector queued read on every port, with the emulator taking a dword in 55, 70,
85 and 100% of its cycles on ports 0 to 3, and pulses ``emu_reset_n`` low for 1 ns once every port
is in mid-frame. The pulse ends 0.2 to 4.5 ns before an emu_clk edge, so the emulator side is in
reset for little more than one emu_clk cycle. After each pulse every port gets one more queued
read, and the run checks the streams against the frames sent, ``LOST_N``, ``ABANDONED_N`` and the
idle page count.

A trace of the replay engine in the simulator (a copy of the testbench that prints its internal
signals, not committed) gave these flushes:

.. list-table::
   :header-rows: 1

   * - Round
     - Rate
     - Flush (lclk cycles)
     - Ports with a read in flight when the flush ended
   * - 1
     - Gen2
     - 3
     - 1, 3
   * - 2
     - Gen2
     - 3
     - 0, 1, 2
   * - 3
     - Gen2
     - 3
     - 2, 3 (both granted in the first cycle of the flush)
   * - 4
     - Gen1
     - 2
     - 1, 2, 3
   * - 5
     - Gen1
     - 2
     - 1
   * - 6
     - Gen1
     - 2
     - 3

In all 12 cases the word returned after the flush and was dropped, because replay goes on
discarding until the FIS under replay has ended. Every stream resumed at a FIS boundary, each
round raised ``ABANDONED_N`` by one on every port, and the FISes skipped equalled ``LOST_N`` plus
``ABANDONED_N``. The run simulates 95 us.

The sign-off's bench check at ``TAG_COUNT`` 10 (``signoff run signoff/harleston_ssa.toml --only
bench``, two cores) passed all twelve runs, 19 of 19 items in 516 s with the build. The flush run
took 0.39 s of the 19.3 s of simulation.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 516 s
   figures: bench_rx_line_rate_pct=100 bench_hold_response_lclk=8

The run was also made against three altered copies of the replay engine in the build folder. With
returned words dropped only while the flush itself lasts, the flush run failed on ports 1 and 3
with an old word at the head of the next Data FIS, while the resets run, whose emulator reset lasts
more than 20 emu_clk cycles, passed:

.. code-block:: text

   BENCH FAIL 12731.7 ns: port 3: data 128 dword 1 is e8fad32a, expected e7ead6ac
   BENCH FAIL 13651.7 ns: port 1: data 128 dword 1 is 732bf673, expected 11238da4

With the discard of the rest of the FIS under replay taken out, both runs failed.

Not reached: a discarded Data FIS whose walk ends while its last reads are in flight. Its end
waits for the tail page's free, which in every trace came later than the last read's return, so the
third copy, which ends the FIS without waiting for outstanding reads, passed both runs.

Sizing by TAG_COUNT
===================

The first synthesis at TAG_COUNT 32 (run ``synth-32-ctx18``) gave 102,884 cells, 94,262
without buffers and ties, and 21,842 registers. Its tag contexts held only head, tail and a page
count (18 bits), against the requirements' 96-bit contexts with state, counts, page head and
tail and replay offset, read by three sides every cycle. At about 350 cells a tag the target of
115,000 cells would have needed a TAG_COUNT near 72, outside the accepted 8 to 32. The cause was
the context, not the size parameter, so the port engine was reworked to the specified fields
(84 bits, each with a use, see *Harleston-SSA specification*, Tag contexts).

After the rework (run ``synth-sizing``, slow corner, 6.666 ns):

.. list-table::
   :header-rows: 1

   * - TAG_COUNT
     - Cells
     - Registers
     - Cell and SRAM area (mm2)
   * - 32
     - 146,133
     - 30,391
     - 3.664
   * - 16
     - 119,796
     - 24,991
     - 3.202
   * - 13
     - 115,094
     - 23,983
     - 3.123

Interpolation between 16 and 13 puts 115,000 cells at 13.09, so TAG_COUNT is 13, the RTL's
default. A later synthesis at 13, after a small RTL change, gave 115,189 cells. The count
grows by about 1,640 cells a tag, so at 8 the block would hold about 107,000 cells, 27% fewer
than at 32. That is an estimate by linear interpolation, near the third that the requirements
expect.

Not checked: the whole block was not synthesized at 8 after the rework.

Second sizing, after the round-robin fix
----------------------------------------

Synthesis had read the round-robin index of the free list and the bank arbiter as signed, so
the write paths of ports 2 and 3 were removed from every netlist above (their write buffers kept
6 registers each, against 158 for ports 0 and 1). With the index kept unsigned, TAG_COUNT 13
synthesized to 120,101 cells (run J). The sizing was therefore redone (run ``synth-sizing-2``):

.. list-table::
   :header-rows: 1

   * - TAG_COUNT
     - Cells
     - Registers
     - Cell and SRAM area (mm2)
   * - 13
     - 120,101
     -
     -
   * - 11
     - 116,778
     -
     -
   * - 10
     - 115,271
     - 23,355
     - 3.102

TAG_COUNT is now 10, the RTL's default, and the queue depth reported to the host is 10. The
count falls by about 1,530 cells a tag here.

Final RTL
---------

The RTL of this release (last changed in commit ``251ae53``) was synthesized at 8, 10 and 32 (run
``synth-sizing-3``, slow corner, 6.666 ns). Starting utilization is that of the frozen core
(2915.52 x 1935.36 um), counted as the floorplan sees the netlist: scan flops in place of plain
ones, no synthesized buffers, and a tie cell for each tied pin.

.. list-table::
   :header-rows: 1

   * - TAG_COUNT
     - Cells
     - Without buffers and ties
     - Registers
     - Cell and SRAM area (mm2)
     - Starting utilization
   * - 8
     - 111,442
     - 101,895
     - 22,710
     - 3.045
     - 60.7%
   * - 10
     - 115,667
     - 106,356
     - 23,406
     - 3.108
     - 62.0%
   * - 32
     - 151,720
     - 137,216
     - 30,822
     - 3.734
     - 74.7%

Each context adds 338 registers, close to the 4 x 84 context bits, and about 1,680 cells. At 8
the block has 26.5% fewer cells than at 32 (25.7% without buffers and ties), 26.3% fewer
registers and 18.5% less cell and SRAM area. The area falls less because the twelve SRAMs
(1.118 mm2) do not scale. The requirements expect the block to shrink by about a third at 8, and
the cells shrink by about a quarter, because the logic outside the tag files is larger than
estimated. At 32 the frozen core would start at 74.7%, so a layout at 32 needs an outline of its
own.

TAG_COUNT 10 was chosen in the second sizing, where 10 gave 115,271 cells, the synthesized value
nearest the requirements' 115,000 (116,778 at 11 and 120,101 at 13). The outline was frozen for
it. On the final RTL 10 is still the nearest, with 115,667 cells (0.6% above), against 111,442 at
8 (3.1% below). The queue depth reported to the host stays 10.

The size estimate in the specification (*Harleston-SSA specification*, Size estimate) is the
estimate made before synthesis, from 96-bit contexts, and is marked there as such. It put
129,000 cells at 32, 114,750 at 24 and about 86,000 at 8.

With the crossbar pipeline (commit ``778f157``, since taken out) the same values gave 113,868,
118,139 and 154,800 cells and 24,654, 25,350 and 32,766 registers. At 10 the synthesized netlist
is the same with one thread and with three.

Testbench at 8 and 32
---------------------

The testbench reads the queue depth from ``CAPABILITY`` and never overrides a parameter, and the
sign-off configuration has no setting for one, so the bench always runs at the RTL's default of
10. For each run a copy of the configuration was made in the build folder, not committed, whose
design description names a copy of the top module that differs only in the default of
TAG_COUNT. Each ran as ``signoff run <copy> --only lock,design,bench -j 3`` from the
repository's root on three cores, outside CI, on the RTL of commit ``251ae53``.

.. list-table::
   :header-rows: 1

   * - Item
     - TAG_COUNT 8
     - TAG_COUNT 32
   * - lock
     - 2 of 2 passed
     - 2 of 2 passed
   * - design
     - 14 of 14 passed
     - 14 of 14 passed
   * - bench
     - 18 of 18 passed, 343 s
     - 17 of 18 passed, 335 s (ncq failed)
   * - ``rx_line_rate_pct``
     - 100
     - 100
   * - ``hold_response_lclk``
     - 8
     - 8

At both values every port answered each uncontended HOLDp within 8 lclk cycles (30, 28, 36 and
25 events on ports 0 to 3). The ten other runs at 32 passed.

The ncq run at 32 failed on three checks:

.. code-block:: text

   BENCH FAIL 108771.7 ns: ncq: TAG_COUNT is 32, so no DMA Setup tag lies beyond the context file and BAD_TAG_N goes unchecked
   BENCH FAIL 115011.7 ns: port 3: data 256 error flag 1, expected 0
   BENCH FAIL 397790.9 ns: BAD_TAG_3 (1e4) reads 00000000, expected 00000001 under mask 0000ffff

The run sent a DMA Setup whose tag was TAG_COUNT to exercise ``BAD_TAG_N``. The router takes
the tag from bits [4:0] of dword 1, so at 32 that DMA Setup names tag 0, which lies inside the
context file, and the adapter loads it as the specification says. ``BAD_TAG_3`` therefore stays
0, and the 256-dword Data FIS of the non-queued read that follows overruns tag 0's count of 512
bytes and ends with the error flag. The testbench still expected a bad tag there. The first line
was the testbench's own report that the case has no meaning at 32. No other check failed.

The same two runs on the RTL with the crossbar pipeline (commit ``778f157``) gave the same
result, 18 of 18 at 8, and at 32 a failing ncq run with the same three checks.

A tag is five bits wide, so at 32 every tag names a context and the bad-tag case cannot be built.
The ncq run now prints that the case is not applicable at that ``TAG_COUNT``, leaves out that DMA
Setup and keeps every other check, ``BAD_TAG_N`` at 0 included. The drive model counts a bad tag
from bits [4:0] of dword 1, as the router reads it. At 32 the run prints:

.. code-block:: text

   NOT APPLICABLE ncq: DMA Setup with a tag beyond the context file, TAG_COUNT 32 covers every 5-bit tag

Run ``bench-tag-count`` repeated the bench on the final RTL with the flush run added, each run
alone in the simulator at 8, 10 and 32, and the sign-off's bench check at 8 and 32 as above, on
two cores. Every run passed, ncq included:

.. list-table::
   :header-rows: 1

   * - Item
     - TAG_COUNT 8
     - TAG_COUNT 10
     - TAG_COUNT 32
   * - simulator, run by run
     - 12 of 12 passed
     - 12 of 12 passed
     - 12 of 12 passed
   * - sign-off bench check
     - 19 of 19 passed, 488 s
     - see runs/bench.rst
     - 19 of 19 passed, 449 s
   * - ``rx_line_rate_pct``, ``hold_response_lclk``
     - 100, 8
     - 100, 8
     - 100, 8

Not run at 8 or 32: coverage, mutants, gate-level simulation, equivalence and the layout.

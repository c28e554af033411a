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

Crossbar pipeline
=================

Run Q's sign-off missed setup in gen2 at the slow corner by 2.183 ns on 2,663 endpoints. Its worst
path ran from a port's read select register through the 12:1 AND-OR of the read return into that
port's read register, and a bank's capture register output was extracted far above the
capacitance limit:

.. code-block:: text

   setup/gen2/slow: -2.1827 ns, u_page_buffer.read_select_q[39] to u_page_buffer.rd_data[209];
     2663 of 48350 endpoints miss, by 1286 ns in all
   capacitance: u_page_buffer.u_bank_4.rdata[34] 587.5 fF against 300

Each capture register drove one AND gate for each of the four ports, and each select bit 64 gates,
with the port read registers north of the band and the banks spread over its three columns. The
write side had the same shape: every bit of a write buffer's head drove a 4:1 select at all twelve
banks.

The crossbar was registered where its buses cross the band (in the specification of that commit,
Crossbar pipeline). Each column registers the AND-OR of its own four banks for each port, and
the port read register takes the OR of the three columns, which adds a cycle to the read (r + 5).
Each column also keeps a copy of every port's write head, and a new head is requested once its
copies are taken. Replay keeps three words ahead instead of two, because two slots would have
given 0.44 dwords per lclk cycle, below the 0.5 of Gen1 line rate.

Trial synthesis (slow corner, 6.666 ns, ``TAG_COUNT`` 10, one thread) before and after the
change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cells
     - 115,332
     - 117,927
   * - registers
     - 23,355
     - 25,299
   * - starting utilization of the frozen core
     - 62.0%
     - 64.5%

The 1,944 added registers are the column read registers (768), the column copies of the write
heads (888), the third read-ahead word of each replay engine with its wider pointers (276) and 12
bits of pipeline control. The equivalence checker proved the synthesized netlist equal to the
RTL.

An early sign-off run on the synthesized netlist passed its sdc and constrained items, with 99,714
timed endpoints against 93,810 before. Its exceptions item failed on the two scan output
exceptions of the test constraints, which match no path while the chains are unstitched, and it
failed in the same way on the netlist from before the change.

The sign-off's bench check passed 18 of 18 items on the change, with ``rx_line_rate_pct`` 100 and
``hold_response_lclk`` 8 as in run Q's bench check. Most runs end up to 100 ns later than there,
and gen1 ends at 241,061 ns against 244,381 ns, because replay drains faster with three words
ahead.

Not run: the layout, so the effect on the band's paths and on the capacitance misses is not yet
measured. The column registers and the write head copies are left to the placer. The buffer model
was changed for the head's wait but not run, because rumur is not installed here.

Outcome
-------

The change was taken out again before any layout with it routed. With the column read
registers and the write-head copies left to the placer (run S), global routing failed: the
band's upper edge reached 183% of what detailed routing can fill, with Metal3 3,660 tracks over
its capacity. Seeded by their columns, the read side in the fence above the band and the write
copies below it (run U), global routing failed again at the band's lower edge (147%, Metal3
1,056 over). The same flow without the pipeline (run T) routed globally with every gcell edge
within its free tracks. The read return is carried by the fitted wire estimates, the locked bank
registers and the routed ECO instead (``runs/closure.rst``).

The pipeline had one review against the requirements and the changed specification. It found a
serious case (two reads of one port granted in one cycle at two banks would be merged by the
column and port ORs) that the design as built excludes, because each port presents a single
read request at a time, and several moderate ones that apply only to the pipeline: the
replay rate at Gen1 with three read-ahead slots under bank contention (0.40 to 0.5 dwords per
lclk cycle against the 0.5 of line rate), the starting utilization of 64.5% against the frozen
core, and the reset of the new select and column registers. They are entered in
``doc/design_review.rst``.

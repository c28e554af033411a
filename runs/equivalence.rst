Equivalence with the RTL
========================

``make equivalence`` proves a netlist equal to the RTL with ``scan_en`` and ``test_mode`` held
low. By default it takes the synthesized netlist. With ``EQUIV_NETLIST`` set to a layout (DEF),
the proof runs in two jobs: the RTL against the synthesized netlist that the layout was built
from, then that netlist against the layout, register by register. The layout's registers keep
their synthesized names, but its buffers, resized cells and scan multiplexers lie beyond the
synthesis stages that guide the first job. Both netlists are copied without their scan outputs,
and the reference without its own, because the RTL ties them low. Fill and tap cells are left
out of the layout's copy. Only a proof counts as a pass, and an undecided job fails the target.

.. code-block:: sh

   make equivalence
   make equivalence EQUIV_NETLIST=build/harleston_ssa/routed.def

``EQUIV_SYNTH`` and ``EQUIV_STAGES`` name the synthesized netlist and its stages when they are
not those of the current synthesis, and ``TAG_COUNT`` must be the one that the netlist was built
with.

Cause of the undecided proofs
-----------------------------

The first netlist (TAG_COUNT 32, 18-bit contexts) proved in about 30 s. At TAG_COUNT 10 the job
ran 32 minutes without an answer, and a second try from the three resets ended the same way after
1,452 s. Both named 52 reference registers without a partner in the netlist. These are bits 31
to 6 of the AHB slave's ``wdata_q`` and ``reg_wdata``. No lclk-side register is wider than six
bits, so nothing reads them, and synthesis removed them as unused. No output depends on them,
and they did not stop the proof. Synthesis merged no other register. It stores 511 register bits
inverted (those that an asynchronous reset sets to 1, since the library has no flop with a set
pin), and the stages record every one of them.

The proof was blocked by unknown values in the reference. With ten entries behind a 4-bit
index, the tag arrays of ``ssa_tag_file`` can be read past their end. The RTL gives x there, and
the netlist gives some value of its own. The old job required the netlist to match every value
such an x could take, and under that rule the search found no relation between the registers.
The job now lets an unknown value of the RTL stand for any value, which is what the RTL means
by it. The same netlist then proved in 46 s. A synthesis at TAG_COUNT 16, whose arrays have no
reads past the end, proved in 33 s under the old rule, so those reads were the cause. No
synthesis setting changes, and the netlist stays at 115,271 cells.

Runs
----

Wall times are those of the checker, on two cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Job
     - Result
     - Time
   * - equivalence-10
     - synthesized, TAG_COUNT 10
     - any power-up, x must match
     - undecided
     - 32 min
   * - equivalence-10-reset
     - synthesized, TAG_COUNT 10
     - from reset, x must match
     - undecided
     - 1,452 s
   * - equivalence-10-x
     - synthesized, TAG_COUNT 10
     - any power-up, x free
     - equivalent
     - 46 s
   * - equivalence-10-x-reset
     - synthesized, TAG_COUNT 10
     - from reset, x free
     - equivalent
     - 61 s
   * - equivalence-16
     - synthesized, TAG_COUNT 16
     - any power-up, x must match
     - equivalent
     - 33 s
   * - equivalence-J-direct
     - run J's clock-tree layout, TAG_COUNT 13
     - RTL against layout in one job, any power-up
     - undecided
     - 1,448 s
   * - equivalence-J-direct-reset
     - same
     - RTL against layout in one job, from reset
     - undecided
     - 925 s
   * - equivalence-J
     - same
     - RTL against synthesized, then synthesized against layout
     - equivalent, equivalent
     - 70 s, 15 s
   * - equivalence-10-make
     - synthesized, TAG_COUNT 10
     - ``make equivalence``
     - equivalent
     - 64 s

Run J's layout (``cts.def``, 24,363 scan flops in 16 chains) was synthesized at TAG_COUNT 13
before the parameter moved to 10. Its netlist was synthesized again at 13 for the proof, and the
result matched the layout's input byte for byte. Its 12 SRAMs are compared at their pins in both
jobs. The second job compared 76,765 points.

Each job was also given a fault: one NAND2 of a copy turned into a NOR2. The layout job found it
in 7 s and named the differing registers (``u_tags.chain_head`` of port 1). The RTL job ended
undecided after 1,080 s, which fails the target as well.

Not covered
-----------

Pulses and races on clocks and resets are not checked, because the design has several clocks.
The scan path itself (``scan_en`` high) is left to the scan shift simulation. Where the RTL reads
a tag context past TAG_COUNT or leaves a case without a value, any value of the netlist passes.
The routed layout does not exist yet, and its proof has not been run.

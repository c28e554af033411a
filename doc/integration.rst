=================================
Harleston-SSA integration notes
=================================

``harleston_ssa`` is delivered as one flat hard block in IHP SG13G2 for the emulator storage
bridge chip. The die is 2937.60 x 1958.40 um (5.75 mm\ :sup:`2`, 3:2) with the long edges north
and south. The PHY lanes and the PHY clocks enter on the south edge, the emulator streams leave on
the north edge, AHB-Lite is on the west edge and the scan ports are on the east edge. The ports
and registers are specified in *Harleston-SSA interface*.

The block is not signed off. The timing, clock, scan, power and view figures below are those of
run BK, the layout of release 3.3, and its whole sign-off. The items that it misses are listed
under Open items.


Outline and pins
================

The block has 603 signal pins and the two supply pins. The signal pins are 0.26 x 0.80 um
rectangles on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 14 52

   * - Edge
     - Layer
     - Pins
     - Pitch (um)
     - Content
   * - south
     - Metal2
     - 176
     - 1.92, 3.84 at the clocks
     - PHY lanes 0 to 3, with ``pclk_g2``, ``pclk_g1``, ``scan_clk`` and ``lclk_reset_n`` at
       the centre (x = 1294.08 to 1647.36 um)
   * - north
     - Metal2
     - 298
     - 8.64
     - emulator ports 0 to 3, with ``emu_clk`` and ``emu_reset_n`` at the centre
       (x = 185.76 to 2751.84 um)
   * - west
     - Metal3
     - 95
     - 4.20
     - AHB-Lite with ``hclk`` and ``hresetn`` (y = 154.98 to 549.78 um)
   * - east
     - Metal3
     - 34
     - 8.40
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` (y = 840.42 to 1117.62 um)

The PHY pins are packed at the centre of the south edge in the PHY's lane order, lane 0 west. The
position of each one is tabled in *Harleston-SSA interface*, section South-edge pin positions.
The PHY is best placed directly south of the block, so that the lane wires stay short and equal.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Clock
     - Source
     - Frequency
     - Requirements on the chip
   * - ``pclk_g2``
     - quad PHY PLL
     - 150 MHz
     - Gen2 word clock, 50% duty cycle. Runs whenever the lclk side is out of reset.
   * - ``pclk_g1``
     - the same PLL
     - 75 MHz
     - Gen1 word clock, 50% duty cycle. Runs whenever the lclk side is out of reset.
   * - ``emu_clk``
     - emulator cable
     - at most 50 MHz
     - asynchronous to every other clock
   * - ``hclk``
     - fabric
     - 100 MHz
     - asynchronous to every other clock
   * - ``scan_clk``
     - test controller
     - 50 MHz
     - shift only. It may be stopped in functional modes.

The chip provides no lclk. The block makes it in its own glitch-free mux from the two PHY clocks,
which both come from the PHY's PLL. The mux has synchronizers in both PHY clock domains, so both
clocks must run during a rate switch and whenever the lclk side leaves reset. lclk is pclk_g2 in
mode ``gen2`` and pclk_g1 in mode ``gen1``, and the mux never gives it a phase shorter than
3.333 ns.

The mux drives two roots. The port root clocks only the 172 PHY port registers, so that the PHY
sees a short latency at both rates. The core root clocks the rest of the lclk side and the twelve
SRAMs. Latency is counted from the PHY clock's pin of the block. The figures below were measured on
run BK's routed and extracted layout, and they are the same in ``gen2`` and ``gen1``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Branch
     - Limits (ns)
     - Slow corner (ns)
     - Slow skew (ns)
     - Fast corner (ns)
     - Fast skew (ns)
   * - lclk port root, 172 registers
     - 1.1, skew 0.5
     - 1.140
     - 0.279
     - 0.537
     - 0.162
   * - lclk core root, 20,525 registers and 12 SRAMs
     - 3.0, skew 0.8
     - 2.481
     - 0.735
     - 1.185
     - 0.403

At the slow corner the port root is 0.040 ns over its insertion limit at one register, port 3's
``tx_control_pin[0]``, which is placed 1 mm east of the others beside its own pin and has a leaf of
its own; the other 171 registers are within the limit. The core root is within both of its limits.
The SRAM clock pins of the core root arrive at 1.746 to 2.106 ns and its registers at 2.022 to
2.481 ns. The port root's miss is listed under Open items.

The PHY's clock-to-output and setup (4.3 ns each) are absolute and count from the PHY clock at the
block's pin, at both rates. The chip must therefore route ``pclk_g2``, ``pclk_g1`` and the lane
signals so that their relation at the block's pins is the PHY's own. In run BK every PHY output
meets its budget at the slow and fast corners. The chip has no
margin to add skew between the PHY clock and the lane wires.

Rate switch
-----------

The rate is switched by software only with every link idle, after OOB and before speed
negotiation completes.

1. Keep ``link_enable`` at 0 on every port.
2. Write ``RATE`` (1 for Gen2, 0 for Gen1).
3. Read ``RATE_STATUS`` until the new leg reads live (0x1 for Gen2, 0x2 for Gen1). Both bits read
   0 during the gap of the switch.
4. Set ``link_enable`` on each port in use. ``STATUS_N[8]`` shows the link up once the drive's SYNCp
   or X_RDYp arrives.

A new value of ``RATE`` reaches the mux only once the previous switch has finished, so one switch
is made at a time. The shortest lclk phase over four switches was 3.333 ns at both roots in the
simulation of run BK's routed netlist.


Resets
======

Each domain has its own reset, and the domains may be released in any order. Power-up follows
this order.

1. Hold ``lclk_reset_n``, ``emu_reset_n`` and ``hresetn`` low while the supplies and clocks start.
2. Release ``hresetn`` synchronously to hclk, as the fabric does. An access in the first hclk
   cycle after release is served.
3. Release ``lclk_reset_n`` once both PHY clocks run, and ``emu_reset_n`` once emu_clk runs.
   Each side leaves reset at the second rising edge of its clock after the release. After the
   lclk release the pclk_g1 leg comes on after about three pclk_g1 cycles.
4. Read ``RESET_STATUS`` until it is 0, then ``RATE_STATUS`` until it reads 0x2 (Gen1 live).

A reset of one domain alone may be applied at any time. ``lclk_reset_n`` and ``emu_reset_n`` are
asserted asynchronously and released through synchronizers, so they need only be free of glitches.
``hresetn`` has no synchronizer and is timed at its port like an AHB input (4.5 ns), since its
recovery and removal are checked there.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - What the chip sees
   * - ``lclk_reset_n``
     - lclk stops and the PHY pins hold electrical idle (``phy_tx_control_N`` at 001, data and K
       at 0). The rate returns to Gen1 and the links are down, so software runs OOB again after
       the release. ``fis_h2d_ready_N`` is low, an open d2h frame is ended with one beat that
       carries last and error, and AHB accesses to lclk-side registers end with ERROR.
   * - ``emu_reset_n``
     - The FIS under replay and every queued FIS are discarded and counted in ``ABANDONED_N`` or
       ``LOST_N``. A host frame being sent is ended with a SYNC escape. The stream resumes at a FIS
       boundary after the release.
   * - ``hresetn``
     - The lclk-side settings keep their values, so an AHB reset never switches the rate. A write
       that the lclk side has begun commits whole.

The full effect of each reset is given in *Harleston-SSA specification*, section Resets. In
test_mode each domain takes its reset straight from its port.


Link bring-up
=============

Software runs OOB through ``CONTROL_N`` and ``STATUS_N``. The bits ``tx_elec_idle``,
``tx_cominit`` and ``tx_comwake`` pass as levels to ``phy_tx_control_N``, and the PHY's
detections of COMINIT and COMWAKE appear in ``STATUS_N[1]`` and ``STATUS_N[2]``. The burst timing
is the PHY's own. After reset each lane is in electrical idle with ``link_enable`` at 0.


Port budgets
============

The port budgets below apply in both functional modes. The emulator and AHB budgets count from the
mean clock arrival at the registers of their domain, and the PHY budgets from the PHY clock at the
pin. Every input is assumed to be driven by ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 20 30

   * - Interface
     - Edge
     - Input delay (ns)
     - Output delay (ns)
     - Output load
   * - PHY lanes (``phy_*``)
     - south
     - 4.3 max, 1.2 min
     - 4.3 max, -0.4 min
     - 10 fF
   * - emulator streams (``fis_*``)
     - north
     - 10 max, 0 min
     - 10 max, 0 min
     - 20 fF
   * - AHB-Lite (``ahb_*``, ``hresetn``)
     - west
     - 4.5 max, 0 min
     - 4.5 max, 0 min
     - 10 fF

The emulator ports drive a chip-level route to the cable I/O on the far side of the die, which the
20 fF load stands for. ``test_mode`` is static.


Test
====

The block has full scan in 16 chains. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it.
Each chain holds the registers of one clock root, and chain 15 holds the synchronizers. The
lengths below are those of run BK's stitched layout (23,478 registers in all).

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Chains
     - Registers of
     - Length
   * - 0 to 10
     - lclk core root
     - 1,859 to 1,868
   * - 11 and 12
     - emu_clk root
     - 1,326 and 1,324
   * - 13
     - lclk port root
     - 172
   * - 14
     - hclk root
     - 117
   * - 15
     - synchronizers
     - 14

In shift mode ``test_mode`` and ``scan_en`` are 1 and scan_clk runs at 50 MHz, so a full load
takes 1,868 cycles (37.4 us). The tester's budgets in shift mode are 6.0 ns maximum and 0 ns
minimum on the inputs and 8.0 ns maximum and 0 ns minimum on the outputs, against scan_clk. test_mode
forces both PHY legs of lclk off at both roots. The shift simulation of run BK's routed netlist
passed through every chain with both PHY clocks toggling and with both held high. A PHY clock held
low during shift was not simulated. In the functional modes the chip must hold ``test_mode`` and
``scan_en`` at 0 and may leave ``scan_clk`` stopped.


Power
=====

The block has one supply, VDD and VSS at 1.20 V nominal. Its supply pins are the TopMetal1 straps
of its grid. They run north to south, 4.92 um wide, with VDD and VSS alternating every 37.8 um
(75.6 um between straps of one net), and span the core from y = 11.12 to 1946.92 um. The abstract
gives 41 shapes on VDD and 39 on VSS. The chip feeds them from its TopMetal2 grid, which should
run east to west across the block and drop a TopVia2 array wherever it crosses a strap of its own
net.

The specification limits static IR drop to 3% per rail. The drops of the levels add, so the chip
shares that limit between its grid and the block. The sign-off of run BK measured the block's own
static drop with ideal sources on every TopMetal1 strap: 0.17% on VDD and 0.18% on VSS (2.12 mV at
worst). The chip's grid down to the straps may therefore drop up to 2.82% of 1.20 V (33 mV) on each
rail. The sign-off of run BE, with the same cells but for the clock steps, gave the block's power as
202.5 mW on the workload test in mode ``gen2`` at the typical corner; run BK's was not read out.


Layers
======

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Layer
     - Use in the block
     - Chip
   * - Metal1
     - cell rails and pins
     - blocked
   * - Metal2 to Metal5
     - signal routing, signal pins on Metal2 and Metal3, supply stripes on Metal4 and Metal5
     - blocked, pins at the edges
   * - TopMetal1
     - signal routing and the supply straps
     - blocked, supply pins
   * - TopMetal2
     - not used
     - free for the chip's grid and routes

The abstract closes every layer from Metal1 to TopMetal1 over the whole die, so the chip's router
reaches the signal pins from outside the block. The abstract and the GDS hold nothing on TopMetal2
or TopVia2.


Hand-off views
==============

``make views`` builds the views from the final routed database into ``build/harleston_ssa/views/``
after ``make gds``. Each view is made again when its inputs change. ``VIEWS_DB``, ``VIEWS_DEF``,
``VIEWS_GDS`` and ``VIEWS_DIR`` point the step at another layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``harleston_ssa.gds``
     - the whole layout, with the twelve SRAM layouts merged in by the flow's final stage
   * - ``harleston_ssa.lef``
     - the abstract: outline, pins with their antenna data, supply straps on TopMetal1 and
       obstructions from Metal1 to TopMetal1
   * - ``lib/harleston_ssa_MODE_CORNER.lib``
     - timing views for the modes ``gen2`` and ``gen1`` at the slow (1.08 V, 125 C) and fast
       (1.32 V, -40 C) corners
   * - ``harleston_ssa.v``
     - the routed gate-level netlist, without fill cells
   * - ``harleston_ssa_power.v``
     - the same netlist with supply connections, for the chip's LVS
   * - ``spef/harleston_ssa_CORNER.spef``
     - parasitics at the slow, typical and fast corners
   * - ``sdc/harleston_ssa_MODE.sdc``
     - the constraints of the modes ``gen2``, ``gen1`` and ``shift``, one file each, with every
       exception and its reason
   * - ``harleston_ssa.odb``
     - the routed database
   * - ``pin_order.rst``
     - the south-edge pins, west to east

The chip times each mode with that mode's views, because the arcs of the two modes name different
PHY clocks. Each timing view is written in a session of its own, with only that corner's
libraries and SPEF loaded. With both corners in one session the fast view would take the slow clock-to-output and
hide hold misses in the chip. The views are written from a copy of the mode's constraints without
``set_driving_cell``, because the chip's own drivers take that place. The writer leaves out the
exceptions given with ``-to`` or ``-through`` (the bounds on ``scan_out`` and from the mux's leg
enables), so those arcs may be tighter than the constraints. ``scan_out`` is read only in
shift mode, and its arcs in the functional views should be ignored.

The SPEF files are copies of the sign-off's extraction, which scales the extracted capacitance by
corner (1.12 at the slow and 0.88 at the fast corner). ``VIEWS_SPEF_DIR`` names the sign-off's
folder of parasitics if it is not the default one. Without a sign-off run the step extracts the final layout with the project's own script,
whose rules hold one corner, so the three files are then equal.

The SDC files are the mode files of ``constraints/`` with the files that they source written in
place. Their first line still sources the sign-off command's SDC helpers, which define
``at_mean_arrival`` for the emulator, AHB and tester budgets. A timer without those helpers needs
the budgets given against the clock port instead. The clocks are propagated only when the Tcl
variable ``::clock_tree_built`` is 1, which must be set before the files are read on the routed
block, as it was for the timing views.

The views built from run BK, with the SPEF files of its whole sign-off, hold the figures below.
Clock-to-output and the input checks are the first entries of their tables (the least clock
slew and load).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Run BK
   * - GDS
     - 251.0 MB, top cell ``harleston_ssa``
   * - LEF
     - 605 pins, size 2937.6 x 1958.4, obstructions on Metal1 to TopMetal1, none on TopMetal2
   * - Liberty
     - 603 pins and 1,107 timing groups in each of the four views. Which inputs have no arcs was
       not read again on these views (on the views of run Y: 34 AHB inputs that nothing in the
       block reads and the 19 test inputs, which are held by case analysis in the functional
       modes).
   * - Liberty, PHY outputs
     - clock-to-output 1.56 to 1.79 ns at the slow corner and 0.66 to 0.77 ns at the fast corner
       in ``gen2``, so every output is faster at the fast corner
   * - Liberty, PHY inputs
     - setup 0.07 to 0.38 ns and hold -0.09 to 0.17 ns at the slow corner in ``gen2``
   * - netlists
     - 150,079 instances without fill. The netlist with supplies also keeps the 463,187 fill
       cells.
   * - SPEF
     - 223.2 MB at each corner


Open items
==========

Release 3.3 (run BK) is the layout to integrate. Its whole sign-off ended SIGNOFF OPEN: every
check passed but slack, which is open on setup in ``gen2`` at the slow corner inside the block. The items below are open, and each
stands with its figure in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Item
     - Run BK
     - Effect on the chip
   * - setup in ``gen2``, slow corner
     - -0.058 ns on 15 of 48,608 ends inside the block, worst into the read-return register
       ``rd_data[203]``
     - the slow corner needs a period about 0.06 ns longer than 6.666 ns inside the block
   * - lclk insertion at the PHY port registers, slow corner
     - 1.140 ns against 1.1 at port 3's ``tx_control_pin[0]``, the other 171 registers within it
     - none at the PHY pins: PHY output setup is met
   * - global routing
     - 1,157 tracks over the layers' reserve, all within the free tracks. Detailed routing
       finishes with no violation.
     - none

The sign-off's DRC treated the SRAMs as black boxes, did not check density and did not run the
kit's extra rules. Those checks are left to the chip's own DRC.

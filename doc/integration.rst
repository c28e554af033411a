=================================
Harleston-SSA integration notes
=================================

``harleston_ssa`` is delivered as one flat hard block in IHP SG13G2 for the emulator storage
bridge chip. It is a 3:2 rectangle of at most 7 mm\ :sup:`2` with the long edges north and south.
The PHY lanes and the PHY clocks enter on the south edge, the emulator streams leave on the north
edge, AHB-Lite is on the west edge and the scan ports are on the east edge. The ports and
registers are specified in *Harleston-SSA interface*.


Power
=====

The block uses Metal1 to Metal5 and TopMetal1. TopMetal2 is left entirely to the chip, and the
block has no shapes on it. The supply pins (VDD and VSS) are TopMetal1 straps, which the chip
feeds from its TopMetal2 grid where the two cross.

The block's static IR drop is at most 3% of the supply on each rail (36 mV at 1.20 V), judged with
sources at those crossings. The limit for the whole chip is shared out between the levels, because
their drops add, so the drop in the chip's grid down to the crossings must come out of the chip's
own share and is not part of the block's 3%.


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

Both PHY clocks must run during a rate switch, because the clock mux inside the block hands over
between them with synchronizers in each of their domains. The block's own mux makes lclk, so the
chip provides no lclk. In shift mode the PHY clocks may run or be held at either level.


Resets
======

Each domain has its own reset, and the domains may be released in any order.

1. Hold ``lclk_reset_n``, ``emu_reset_n`` and ``hresetn`` low while the supplies and clocks start.
2. Release ``hresetn`` synchronously to hclk, as the fabric does. An access in the first hclk
   cycle after release is served.
3. Release ``lclk_reset_n`` once both PHY clocks run, and ``emu_reset_n`` once emu_clk runs.
   Each side leaves reset at the second rising edge of its clock after the release.
4. Read ``RESET_STATUS`` until it is 0, then ``RATE_STATUS`` until it reads 0x2 (Gen1 live).

A reset of one domain alone may be applied at any time. Its effect on the other domains is given
in *Harleston-SSA specification*, section Resets. An lclk reset returns the rate to Gen1 and takes
the links down, so software runs OOB again after it. In test_mode each domain takes its reset
straight from its port.


Link bring-up
=============

Software runs OOB through ``CONTROL_N`` and ``STATUS_N``. The bits ``tx_elec_idle``,
``tx_cominit`` and ``tx_comwake`` pass as levels to ``phy_tx_control_N``, and the PHY's
detections of COMINIT and COMWAKE appear in ``STATUS_N[1]`` and ``STATUS_N[2]``. The burst timing
is the PHY's own. After reset each lane is in electrical idle with ``link_enable`` at 0.

Rate switch
-----------

Software switches the rate only with every link idle, after OOB and before speed negotiation
completes.

1. Keep ``link_enable`` at 0 on every port.
2. Write ``RATE`` (1 for Gen2, 0 for Gen1).
3. Read ``RATE_STATUS`` until the new leg reads live (0x1 for Gen2, 0x2 for Gen1).
4. Set ``link_enable`` on each port in use. ``STATUS_N[8]`` shows the link up once SYNCp arrives.

The mux never gives lclk a phase shorter than 3.333 ns during the switch.


Ports
=====

The port budgets below apply in both functional modes. Every input is assumed to be driven by
``sg13g2_buf_4``.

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
     - 10
     - 10
     - 20 fF
   * - AHB-Lite (``ahb_*``)
     - west
     - 4.5
     - 4.5
     - 10 fF

The PHY budgets are the PHY's absolute clock-to-output and setup, counted from the PHY clock at
the block's pin, and they are the same at both rates. The chip must route the PHY clocks and the
lane signals to the block's pins so that their relation at the pins is the PHY's own. The pins are
packed at the centre of the south edge, in the PHY's lane order with lane 0 west (*Harleston-SSA
interface*, section PHY pin order), so the PHY is best placed directly south of the block.

The emulator ports drive a chip-level route to the cable I/O on the far side of the die, which the
20 fF load stands for. ``hresetn`` is timed at its port like an AHB input (4.5 ns), since its
recovery and removal are checked there. ``lclk_reset_n`` and ``emu_reset_n`` are asynchronous and
need only be free of glitches. ``test_mode`` is static.


Test
====

The block has full scan in 16 chains on scan_clk, with ``scan_in`` and ``scan_out`` on the east
edge and ``scan_clk`` at the south centre. In shift mode ``test_mode`` and ``scan_en`` are 1.
test_mode forces both PHY legs of lclk off, so the state of the PHY clocks does not matter while
shifting.


Hand-off views
==============

The Makefile builds every view from the routed database of the block.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the whole layout, with the standard cells and the twelve SRAM macros merged in
   * - LEF
     - the abstract, with pins, supply straps on TopMetal1 and obstructions up to TopMetal1
   * - Liberty
     - timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners for the modes ``gen2`` and
       ``gen1``
   * - netlist
     - the routed gate-level netlist in Verilog
   * - SPEF
     - extracted parasitics at the slow and fast corners
   * - SDC
     - the block's constraints for the three modes ``gen2``, ``gen1`` and ``shift``, with the
       port budgets above

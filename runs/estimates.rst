Wire estimates against extraction
=================================

The placement, clock-tree and global-route stages time the design on estimated wires, from
``set_layer_rc`` and ``set_wire_rc``. With the platform's values the global-route estimate of
run Q read gen2 setup at the slow corner as -1.139 ns, where the extracted layout reads
-2.183 ns in sign-off. Repair after global route therefore saw half the failure, and
nothing after placement asked for the buffers that the routed layout needed.

The comparison was made on run Q alone. ``scripts/wire_rc_compare.tcl`` loads one stage of
the layout, times it at the slow corner in mode ``gen2``, and records the wire capacitance
and resistance of the 400 signal nets with the largest HPWL and of the nets on the worst
20 paths of each group. It does so first with the placement estimate, then with the
global-route estimate, and last with the slow-corner SPEF of sign-off read onto
``5_route.odb``. It also walks the routed wires of each net by layer. The script reads the
database, the SPEF, the RC file, the net count and the output prefix from ``DB``, ``SPEF``,
``RC_FILE``, ``NETS`` and ``OUT``.

Layers
------

The long nets run mainly on Metal5 and Metal4, and the platform's Metal5 capacitance is
40% of the extracted figure. TopMetal1 carries 5% of their length and has no
``set_layer_rc`` line in the platform's file. The per-layer figures below are a
least-squares fit of extracted wire capacitance and resistance against the routed length
on each layer, over the nets of the comparison. Note that the slow SPEF carries
capacitance 1.12 times the typical one, so the fit is for the slow corner.

.. list-table::
   :header-rows: 1

   * - Layer
     - Share of length
     - Extracted C (fF/um)
     - Platform C (fF/um)
     - Extracted R (ohm/um)
     - Platform R (ohm/um)
   * - Metal2
     - 8.3%
     - 0.203
     - 0.169
     - 1.45
     - 2.54
   * - Metal3
     - 18.9%
     - 0.241
     - 0.183
     - 1.53
     - 1.54
   * - Metal4
     - 25.8%
     - 0.208
     - 0.166
     - 1.01
     - 0.63
   * - Metal5
     - 41.7%
     - 0.215
     - 0.086
     - 1.17
     - 0.68
   * - TopMetal1
     - 5.3%
     - 0.152
     - not set
     - 0.096
     - not set

The capacitance fit has a median error of 13% per net. The resistance fit has one of 41%,
because via resistance is not in the model and dominates the shorter nets.

The global-route estimate counts about 1.3 times the routed length (0.277 fF per um of
guide against 0.205 fF per um of routed wire, with the fitted values loaded), so the fitted
capacitance is scaled by 0.70 in ``flow/wire_rc.tcl``. The factor was set by the gen2
slack of the global-route estimate, which moved from -2.876 ns at 0.77 to -1.598 ns at
0.63. The resistance is kept as fitted.

.. list-table::
   :header-rows: 1

   * - Layer or wire
     - R (ohm/um)
     - C (fF/um)
   * - Metal2
     - 1.45
     - 0.142
   * - Metal3
     - 1.53
     - 0.169
   * - Metal4
     - 1.01
     - 0.146
   * - Metal5
     - 1.17
     - 0.150
   * - TopMetal1
     - 0.096
     - 0.106
   * - signal wires at placement
     - 1.8
     - 0.23
   * - clock wires at placement
     - as Metal4
     - as Metal4

The signal wire at placement takes the extracted figures per unit of Steiner length on the
long nets. Metal1 and the vias keep the platform's values.

Routed length
-------------

On the 400 nets with the largest HPWL the routed length is 1.24 times the HPWL (median),
1.62 times at the 90th percentile and 2.33 times at most, and within 3% of the global-route
guides. These detours are seen at global route. The nets that exceed their capacitance
limit after routing are shorter ones in the SRAM band, where the detailed router left the
guides:

.. list-table::
   :header-rows: 1

   * - Net
     - HPWL (um)
     - Routed (um)
     - Layers (um)
     - Extracted C (fF)
   * - ``u_page_buffer.u_bank_4.rdata[34]``
     - 738
     - 2,520
     - TopMetal1 433, Metal5 1,202, Metal4 669, Metal3 183, Metal2 33
     - 573
   * - ``u_page_buffer.u_bank_7.rdata[34]``
     - 217
     - 1,724
     - Metal5 374, Metal4 498, Metal3 712, Metal2 140
     - 480 with pins
   * - ``net45516`` (``u_bank_7.u_sram/A_ADDR[3]``)
     - 204
     - 1,784
     - Metal5 402, Metal4 245, Metal3 409, Metal2 728
     - 330
   * - ``net96350`` (``u_bank_7.u_sram/A_ADDR[2]``)
     - 194
     - 1,935
     - Metal5 35, Metal4 184, Metal3 814, Metal2 902
     - 342

The first of these was estimated at 143 fF at global route and extracted at 573 fF. Its
route leaves the guides and runs about 650 um west on TopMetal1 before it returns, which
no estimate can foresee. The two address nets are already long in the guides, and the
global-route estimate reads A_ADDR[3] at 1.88 ns against its 0.60 ns limit (slow corner).

Slack
-----

Gen2 setup at the slow corner, from the same session type as ``flow/timing.tcl``. The
extracted figure was read in the same tool on ``5_route.odb`` and differs from sign-off's
-2.183 ns by 2 ps.

.. list-table::
   :header-rows: 1

   * - Stage and parasitics
     - Platform WNS (ns)
     - Platform TNS (ns)
     - New WNS (ns)
     - New TNS (ns)
   * - ``3_place``, placement estimate
     - -0.109
     - -0.37
     - -1.108
     - -370.77
   * - ``4_cts``, placement estimate
     - -0.396
     - -19.10
     - -1.393
     - -931.85
   * - ``5_1_grt``, placement estimate
     - -0.630
     - -52.70
     - -1.785
     - -1119.73
   * - ``5_1_grt``, global-route estimate
     - -1.139
     - -159.22
     - -2.168
     - -1328.26
   * - ``5_route``, extracted
     - -2.181
     - -1288.15
     - -2.181
     - -1288.15

Per net, on the 400 nets with the largest HPWL, extracted over estimated:

.. list-table::
   :header-rows: 1

   * - Estimate
     - C, platform
     - C, new
     - R, platform
     - R, new
   * - placement (median)
     - 1.62
     - 1.22
     - 0.70
     - 0.80
   * - global route (median)
     - 1.23
     - 1.18
     - 1.14
     - 0.93
   * - global route (75th percentile)
     - 1.41
     - 1.27
     -
     -

Worst slew and capacitance at the slow corner, cells only (the SRAM outputs, with a
capacitance limit of zero, are left out):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst slew
     - Worst capacitance
     - Pins over slew, capacitance
   * - global route, platform
     - ``u_bank_7.u_sram/A_ADDR[3]`` 2.05 ns (0.60)
     - ``u_bank_7.addr_q[2]`` Q 0.35 pF (0.30)
     - 3, 3
   * - global route, new
     - ``u_bank_7.u_sram/A_ADDR[3]`` 1.88 ns (0.60)
     - ``_164569_/Y`` 0.38 pF (0.30)
     - 9, 7
   * - extracted
     - ``_117256_/B1`` 3.93 ns (2.51), ``A_ADDR[3]`` 1.62 ns
     - ``u_bank_4.rdata[34]`` Q 0.59 pF (0.30)
     - 36, 32

Repair settings
---------------

With the new values the resizer's longest wire for its buffers is 1,376 um (1,472 um with
the platform's). Because the long nets route 1.24 to 1.62 times their HPWL, a
``MAX_WIRE_LENGTH`` of 1000 um is recommended. The extracted capacitance of the long nets
is 1.18 times the global-route estimate at the median and 1.27 times at the 75th
percentile, so ``CAP_MARGIN = 20`` and ``SLEW_MARGIN = 20`` are recommended for repair.

Neither setting reaches the SRAM address nets, whose HPWL is about 200 um. Their drivers
(``rebuffer45532``, a ``sg13g2_buf_2`` at (1461, 1529), and ``load_slew108402``, a
``sg13g2_buf_8`` at (1478, 1529)) stand north of the band, about 165 um from the pins at
y = 1365, and the routes to the pins run 1,800 to 1,900 um with about 1.9 kohm. A larger
driver does not help through that resistance. A buffer next to each address pin, or the
address registers placed by their SRAM, is needed, and repair after global route must
stay enabled so that the new estimate can see these nets.

Open items
----------

The new values have not been run through the flow, so no layout was built with them and
the repair they cause is unknown. Only gen2 at the slow corner was compared. The fast
corner, hold and modes ``gen1`` and ``shift`` were not checked, and the capacitance reads
about 12% high at the fast corner, which is optimistic for hold. The scale of 0.70 was set
on one layout. The placement estimate gives no wire for a few long nets (``scan_in[0]``,
``_005283_``, ``net19648``, ``net56501``), which was not followed up. The detour of
``u_bank_4.rdata[34]`` away from its guides was not explained.

Equivalence of the synthesized netlist
======================================

``make equivalence`` proved the first netlist (18-bit tag contexts, TAG_COUNT 32) equal to the
RTL in about 30 s. At TAG_COUNT 10 with the 84-bit contexts the same job ran 32 minutes and
ended without an answer:

.. code-block:: text

   Found difference: NOT VERIFIED (INCONCLUSIVE: no-proof)
   diagnosis: registers without partner (no port rests on them): golden _23689_[6],
     golden _23689_[7], golden _23689_[8], golden _23689_[9] and 48 more
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
     name the reset, which may be emu_reset_n=0, hresetn=0, lclk_reset_n=0

A second try in a scratch folder named the three resets (mode reset, four reset cycles, a
1,500 s budget) and ended the same way after 1,452 s, with the same 52 reference registers
without partner. Those registers carry no name in the reference, so the unit that holds them is
not yet known. An undecided proof is not a pass: the miss stands in the pending list as
``equivalence``, and CI goes on past it only while it is listed.

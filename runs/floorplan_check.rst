Floorplan check on a damaged layout
===================================

``flow/check_floorplan.tcl`` holds a placed level to its floorplan and scan
targets. To see it fail, the placed slice was copied and one descriptor bank
was turned to R180, which puts its pins on the east side, away from its
channel:

.. code-block:: text

   FAIL g_bank\[0\].u_bank.u_sram.u_macro stands R180, not one of R0 MY
   ok   8 macros checked for orientation and outline
   floorplan check: 17 failures

The other 16 failures are the slice's chains of 252 and 253 flops, which the
check also reports on the undamaged layout (see ``first_synthesis.rst``).
Run on the undamaged layout, every other target passes: utilization 53.9%,
no cell within 0.9 um of a macro, every pin on the spine edge, supply pins on
M6, and every scan flop on exactly one chain.

The damaged copy was made by editing the DEF's orientation field. Pins on the
wrong edge, a broken chain and a mixed-clock chain were not tried on a
damaged copy.

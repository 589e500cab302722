r01: first synthesis and placement
==================================

The first full RTL was synthesized flat at the SS corner and placed without timing repair, to
see the size and the structural paths.

.. code-block:: text

   synth: 184548 cells, 36773 um2 with the SRAMs
   floorplan: die 236.088 x 306.720 um, utilization 53.7% outside the keep-out
   place: FULL, worst slack max -709.7 tns max -1468123.8
   place: COMPAT, worst slack max -346.3 tns max -15289.1

The cell count was over the size bar (150,000 logic cells). 33,494 of the cells were flops, and
ABC mapped about as many again as enable multiplexers, because ASAP7 has no enable flop. The worst
path ran from the time-out tick of the tag table through send_ok into the framer's tx_data
register. Synthesis took 21 minutes, nearly all in ABC.

Fix: gate the clocks of registers that share an enable (run r02).

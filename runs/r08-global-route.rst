r08: global routing
===================

The tree database of r07 was routed globally on M2 to M7 with a quarter of each layer reserved for
the detailed router. The scan enable was first given a buffer tree (1,342 buffers for 36,033 scan
and clock gate test pins), since case analysis hides its 42 pF from every repair.

.. code-block:: text

   fanout tree: scan_en, 36033 sinks, 1342 buffers
   grt: global route done after 178 s
   grt: 0 antenna violations
   grt: before repair: FULL, worst slack max -179.6 worst slack min -48.7 tns max -22479.3
   grt: after repair: FULL, worst slack max -38.3 worst slack min -26.1 tns max -5813.9
   grt: COMPAT: COMPAT, worst slack max 9.0 worst slack min -26.1 tns max 0.0
   grt: SHIFT: SHIFT, worst slack max 294.0 worst slack min -191.3 tns max 0.0

The repaired design was routed again with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1203299        563607           46.84%             0 /  0 /  0
   M3             1768555        965930           54.62%             0 /  0 /  0
   M4             1351058        506804           37.51%             0 /  0 /  0
   M5             1435222        485989           33.86%             0 /  0 /  0
   M6             1032618        225980           21.88%             0 /  0 /  0
   M7             1038461        130122           12.53%             0 /  0 /  0
   Total          7829213       2878432           36.77%             0 /  0 /  0

Placement parasitics had shown FULL at +1.4 ps after the tree. The routed estimate moved setup to
-179.6 ps, mostly clock gate enables, which now reach a split gate per 24 registers across the whole
group, and hold to -48.7 ps on scan inputs, where the routed clock wires spread the leaves further
than the M5 estimate. Setup repair took FULL to -38.3 ps. The worst remaining paths:

.. code-block:: text

   max SS -38.35 u_core.u_write_buffer.g_bank[1].u_sram.addr_q[5]
   max SS -31.64 u_core.u_queue_lists.next_q[753]
   max SS -31.17 core_idle
   min FF -26.10 u_core.u_write_buffer.g_bank[0].u_sram.u_macro (SRAM input hold)

Two tool problems changed the stage. Hold repair through incremental routing had not finished 2,413
endpoints after 27 minutes and was stopped, so hold is left to the routed database. Closing the
incremental route after setup repair stopped with GRT-0228 (an edge usage of 65,534), so the stage
routes the whole design again after repair instead. SHIFT hold (-191.3 ps in the flow's own view,
scan inputs only) is not repaired, as in r07.

Detailed routing was started from this database at -38.3 ps setup and -26.1 ps hold, which is
judged near enough for a first pass; the misses are meant for the ECO stage on the routed database,
which is not written yet.

r05: the scan port fix and a second repair round
================================================

Commit dc4bf38 (the RTL of e8c3d04, the scan chain ends timed on their own clocks, setup repair
with a 20 ps margin over every failing endpoint).

.. code-block:: text

   place: FULL, worst slack max -83.1 tns max -79054.8
   place: COMPAT, worst slack max -43.9 tns max -5967.7

The stronger settings alone changed little in FULL. A second round in a session of its own, with
both corners loaded, on the legalized placement:

.. code-block:: text

   final |  0 | 2355 | 134 | 2 | 75 | +0.1% | -35.717 | -3968.3 | -7610.5 | 1251 | _218490_/ENA
   repair_timing took 179 s
   worst slack max -35.72
   tns max -7756.37

The first round works on the unlegalized placement, and legalization moves the repaired cells, so
the paths it had fixed open up again. The placement script now legalizes, repairs again and
legalizes again (commit ab25f5f). The worst remaining paths end at clock gate
enables (ENA), whose check is a setup to the gate's clock edge.

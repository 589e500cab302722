r03: setup repair at placement
==============================

repair_timing -setup was run on the r02 placement in a session of its own, at SS, with no margin
and half the failing endpoints as its TNS target, followed by detailed placement.

.. code-block:: text

   worst slack max -737.70
   tns max -1495750.50
   repair_timing took 333 s
   worst slack max -37.96
   tns max -7406.37

Sizing alone took FULL to within 4% of the period, so the structural paths of r01 and r02 were
mostly weak drive. The step went into the placement script (r04).

r15: ECO route step along the kept guides
=========================================

The ECO stage's route step of commit ebd0cfc, run by hand in a folder of its own on run r13's
repaired database (the output of its three repair sessions, before any rerouting), then the
stage's three closing reports side by side. Not filled, streamed or judged by sign-off.

The route step first routes globally only the nets that the repairs left without wires, so that
every other net keeps the guide that the global-route stage gave it, then removes every wire and
routes all nets again along those guides, as the route stage did:

.. code-block:: text

   eco: 3520 nets routed globally after 30 s
   eco: wires of 170410 nets removed, guides kept
   eco: detailed route done after 2574 s, 0 violations

The closing reports (the stage's own extraction, as run r13's matched sign-off's slack to 0.1 ps):

.. code-block:: text

   eco: eco, FULL, SS setup -41.5 ps (37 failing), SS hold 18.7 ps (0 failing), FF setup 154.4 ps (0 failing), FF hold 1.5 ps (0 failing)
   eco:   worst SS setup rd_ready$_SDFF_PP0_/D
   eco: eco, COMPAT, SS setup -41.5 ps (3 failing), SS hold 18.7 ps (0 failing), FF setup 154.4 ps (0 failing), FF hold 1.5 ps (0 failing)
   eco: eco, SHIFT, SS setup 289.8 ps (0 failing), SS hold 12.4 ps (0 failing), FF setup 549.1 ps (0 failing), FF hold -4.6 ps (1 failing)
   eco:   worst FF hold u_config_sync.u_sync_request.meta$_DFF_P_/D

Against run r13, whose route step made a new global route of the whole design, FULL setup fails
on 37 endpoints instead of 501, FULL and COMPAT hold are met (65 failing in r13), and SHIFT hold
fails on 1 endpoint instead of 212. The worst setup path still misses by 41.5 ps, into rd_ready,
which the repair sessions had met on the old wires; it was not traced.

ECO route: DRT-1231 on wire ends split at a pin
===============================================

Each ECO round routes the nets that it changed in a session of its own, on the round's globally routed database, with the detailed router in incremental mode: wires that the round left alone are kept, and the router's search-and-repair iterations may rip up and reroute them where violations remain.
From the third pass to release 1.1 every functional FF round stopped with DRT-1231 in its first two attempts and was routed only by a third attempt that rerouted every signal net, about 35 minutes a round.
The reference build of 75b6a29 repeated that exactly (``5_1_eco.odb.log``):

.. code-block:: text

   eco: round 1: 253 cells added, 0 moved or resized, 0 wires removed
   eco: round 1: detailed routing stopped with DRT-1231 on u_core_config.cfg_entropy_enable\[35\]$_SDFF_PN1_, u_core_config.copy_lag_threshold\[0\]$_SDFF_PN0_ in attempt 1
   eco: round 1: detailed routing stopped with DRT-1231 on u_core_config.cfg_lag_threshold\[3\]$_SDFF_PN0_ in attempt 2
   eco route: 18529 more signal nets lose their wires (all)
   eco: round 1 routed in attempt 3

Cause
-----

The round's globally routed database was copied from the reference build before the ECO deleted it, and its route was run again in a session of its own with the router's worker boxes printed (``detailed_route -verbose 2``).
It stopped as the reference had, 741 s in, in the second optimization iteration.

None of the three named pins is on a net that the round changed: their nets keep the route stage's wires, unchanged in the round's database.
Each wire reaches its pin by a planar M2 segment along the pin's own M2 shape, and the route stage's router had cut that segment at a gcell line that crosses the pin, leaving a truncated end (extension 0) on the pin beyond its access points:

.. code-block:: text

   - _00242_ ( u_core_config.cfg_entropy_enable\[35\]$_SDFF_PN1_ SI ) ...
     NEW M2 ( 264480 12537 0 ) ( 266157 * )
     NEW M2 ( 264465 12537 0 ) ( 264480 * )
   pin box 264.359 12.526 264.488 12.627, access point 264.393 12.537 M2

   - _04265_ ( u_core_config.copy_lag_threshold\[0\]$_SDFF_PN0_ D ) ( _18277_ Y )
     NEW M2 ( 244305 9837 ) ( 244530 * 0 )
     NEW M2 ( 244530 9837 ) ( 244557 * 0 )
   pin box 244.526 9.826 244.678 9.884, access point 244.557 9.837 M2

The workers that stopped are exactly those whose box edge lies on the cut, on the side away from the access points:

.. code-block:: text

   start DR worker (BOX) ( 264.48 9.12 ) ( 268.47 13.11 )
   [ERROR DRT-1231] Pin u_core_config.cfg_entropy_enable\[35\]$_SDFF_PN1_/SI does not have access point
   start DR worker (BOX) ( 240.54 9.12 ) ( 244.53 13.11 )
   [ERROR DRT-1231] Pin u_core_config.copy_lag_threshold\[0\]$_SDFF_PN0_/D does not have access point

A worker cuts every wire that crosses its box and marks the cut ends as extended, but a wire that already ends exactly on the box edge keeps its truncated end.
The worker takes a pin into its net wherever a truncated end lies on the pin, and then keeps only those access points of the pin that lie inside its box; with none inside, it stops.
So the router is at fault: a pin that it finds through a wire end on its own box edge should not need an access point inside the box.
The failure needs a planar access along a pin that a gcell line crosses, and a later iteration that processes a worker with its edge on that line, which in the incremental route happens where the round's new wires leave violations nearby.
Pin access itself did not fail: its summary in the stopped session reads ``#stdCellPinNoAp = 0``, and the access points stored for the named pins (264.393 um on the SI pin, 244.557 um on the D pin) lie where the route stage's wires reach them.
The placement, the new cells' padding, the blockages and the guides were left as they were in the run with the fix below, which changed only the extension of the cut ends and routed through, so none of them is needed to explain the stop.
The minimal case is the reference's round database with the three nets above; the database is kept in the build folder that made these runs (``probe/base_eco/5_1_eco_round1_grt.odb``) and is not committed.

Fix
---

Before the round's route, a truncated wire end that lies on a pin of its own net, where a collinear segment of the same layer continues the wire for at least half its width, takes the default extension.
The continuing segment already covers that extension, so the metal is unchanged, and the router no longer sees an end there.
The wire is rebuilt op by op with the database's wire encoder; a copy of all 19,833 wires of the round's database without a change gave the same raw wire data in every one.
Patches are read from the raw data, since the decoder hands them out only through reference arguments, and the rebuild refuses a block with non-default rules, which the decoder cannot tell apart (seen to refuse one).

In the reference's round database the rule finds 50 ends on 49 nets: the three named pins and 47 ends on the slices' configuration pins along their south edges.
Routed again with those ends extended, the round passed the second iteration and ended with no violation:

===========================================  ==============================  ==============================
reference round 1 (253 hold buffers at FF)   attempts as in 75b6a29          with the ends extended
===========================================  ==============================  ==============================
attempts                                     3 (two stopped with DRT-1231)   1
nets rerouted                                475 changed, then all 18,529    475 changed, and 40 others
                                             signal nets                     that search and repair moved
routing time                                 about 35 min                    12.6 min
violations                                   0                               0
===========================================  ==============================  ==============================

The named-pin and reroute-all attempts are gone from the ECO: a round routes once, and a round whose route stops is dropped with the router's errors in the log.

In the reworked flow (record "Route stage: hold repaired at global route, one corner a session", Results) every round routed in its first attempt:

=================  ======================  ==================  ======================
session, round     changes                 wire ends extended  route
=================  ======================  ==================  ======================
func FF, round 1   4 hold buffers          68 on 58 nets       11.2 min, 0 violations
func SS, round 1   87 buffers, 59 resized  0                   13.4 min, 0 violations
shift FF, round 1  13 hold buffers         7 on 7 nets         10.2 min, 0 violations
=================  ======================  ==================  ======================

What is still open
------------------

Each incremental route still spends about 4 minutes in each of its first two iterations, which visit the whole die however small the round.
The rule covers truncated ends on pins found in the database; it was not checked whether the router can cut a wire on a pin during the round's own iterations and meet that end later in the same route, which would stop the round as before.
The round's incremental global route runs in the repair's session on a routed database, and, as the route stage's record shows for sessions that start from stored guides (Fix), it may not count the other nets' wires; the ECO's guides were not checked for that.
The router's fault was not reported upstream.

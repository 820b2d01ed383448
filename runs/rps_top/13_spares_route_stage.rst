Top with spares through the route stage
=======================================

Until b2b7510 the top's spare cells (7a5dd35, outside the fence groups) had been run through placement only, and the route stage of 6493991 only on the release 1.1 design without spares.
This run took the top at b2b7510 from synthesis to detailed routing on 6 threads, on slice views from the slice built at the same commit (straps of each rail every 10.8 um), in a clone of its own.
Its figures are for the flow, not for a release.

Route stage
-----------

The global route and the five repair sessions ran without overflow.

==================  ============  ================================
session             hold buffers  design repair
==================  ============  ================================
func, SS            19            0 pins over after pass 2
func, FF            428           0 pins over after pass 1
shift, FF           97            0 pins over after pass 1
func, TT            0             0 pins over after pass 1
shift, TT           0             0 pins over after pass 1
==================  ============  ================================

The judge then stopped the flow: shift mode at FF read hold -5.1 ps against its floor of -5 ps, on the forwarded clock's port ``axi_clk_out``.
Shift mode times that port as data against the registers' mean clock arrival with no minimum delay outside, so the port must reach it at least the 8 ps of hold uncertainty after the mean.
The port arrived at 316.9 ps against a reference of 314.0 ps; at the tree stage, on placement parasitics, the same check had read +8.6 ps.

The tree stage's balancing gives the port its place by an offset from the latest register at each corner (40 ps at SS, 25 ps at FF).
Its log put the branch of the slices and the port at 311.2 to 329.3 ps at FF against a target of 359.6 ps, so the port stood some 55 ps short of its place there and took no delay cell.
A chain takes no more than fits at both corners, and a leaf takes one only when three buffers fit, so the room at SS, where the port's path arrives relatively later, is what held it back; that is read from the balancing's rules and the log, since the log does not print the port alone.
At 7ebca27 the offset at SS is 80 ps.
From the tree stage on, the same build then put the branch of the slices and the port 16.5 ps later at FF (311.2 to 345.8 ps against 311.2 to 329.3), and the judge passed at every corner and mode:

==========  ===================  ===================
mode        setup, worst         hold, worst
==========  ===================  ===================
func, SS    +17.8 ps             +25.5 ps
func, FF    +244.8 ps            +6.6 ps
func, TT    +159.9 ps            +15.4 ps
shift, SS   +2328.0 ps           +25.5 ps
shift, FF   +2399.2 ps           +9.9 ps
shift, TT   +2360.8 ps           +15.4 ps
==========  ===================  ===================

All figures are at global route, and rest on the SRAM macros' typical-only views, so they are estimates.
The AXI4-Lite outputs, whose hold functional mode times against the same port, were repaired by the tree stage's hold session at FF and read +11.7 ps there.

Detailed route
--------------

The same build at 7ebca27 then routed in 21 min on 6 threads with 0 violations, and its extracted timing read:

==========  ===================  ===================
mode        setup, worst         hold, worst
==========  ===================  ===================
func, SS    -1.6 ps              +22.2 ps
func, FF    +222.6 ps            -9.4 ps
func, TT    +139.0 ps            +6.3 ps
shift, SS   +2311.1 ps           +19.4 ps
shift, FF   +2380.6 ps           -9.4 ps
shift, TT   +2336.4 ps           -8.3 ps
==========  ===================  ===================

The setup miss is the path from the core reset synchronizer's second stage to ``pull_valid``, which lost slack in the reworked route stage before too; the hold misses are register-to-register paths from the core side's configuration copies into the register file, one of them from a spare flop on its scan chain.
These are what the ECO stage's rounds repair.

ECO
---

The ECO stage's rounds on that database, on 6 threads:

=========================  ==========================================  =============================================
round                      repair                                      after its route (extracted)
=========================  ==========================================  =============================================
func, FF                   19 hold buffers; 31 split wire ends          hold +5.5 ps; routed in 15.6 min, 0 violations
                           extended before the route
func, SS                   141 cells added, 65 moved or resized, for   setup +7.1 ps, hold +24.3 ps, no pin over
                           setup -1.6 ps and 157 pins over the         slew; routed in 18.5 min, 0 violations
                           320 ps slew limit
shift, FF                  45 hold buffers for hold -2.3 ps             hold +5.1 ps; routed in 14.4 min, 0 violations
=========================  ==========================================  =============================================

The FF round's second pass stopped with RSZ-0074 and its first stood.
The slew misses at SS came from the extracted wires alone, as the route stage's repair on global-route parasitics had left none.
The ECO took about 55 min on 6 threads; the final stage and sign-off were not run on this build, which stands on slice views from the slice at its release 1.1 grid.

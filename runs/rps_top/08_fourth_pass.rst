Fourth pass: the ECO's route, slew at global routing, far clock pins
====================================================================

This pass took the three open items of the third pass (``07_third_pass.rst``) to their causes: the ECO's router stopping with DRT-1231, slew misses after global routing's repair, and one register clock pin over its slew limit.
Every figure below names the run that gave it.
The top's full run was made with ``make top-final`` at commit 788d87b in the working build, on 8 threads, after its stages from floorplan on were redone because their inputs' content had changed.

The ECO's route (DRT-1231)
--------------------------

At 5ca8f78 every ECO session stopped when its router met a pin without an access point, and the round was dropped:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[2\].u_merge_skid.spare_data\[1\]$_DFF_P_/SE does not have access point

A route again in the same session, with the named register's four nets unrouted, passed that pin, stopped on a hold buffer's load (``u_core_config.copy_lag_threshold[0]/D``), and a third route in that session ended with 535 shorts and spacing faults that no iteration mended (probe on the 5ca8f78 database, 369 hold buffers at FF).
The route stage's own detailed route, which starts with no signal wires, has never stopped this way.
The ECO now writes the globally routed database of each round and routes it in sessions of their own: first as it stands, then with the nets of every instance that the router named unrouted, then with every signal net unrouted and its guides kept.
Clock nets keep their wires in every attempt, since the tree's latencies rest on them.

In the full run each hold round met the same two pins and routed in its third attempt (``build/rps_top/5_1_eco.route*.log``):

====================================  ===========================================  ====================  ==========
session, round                        attempts 1 and 2                             attempt 3             violations
====================================  ===========================================  ====================  ==========
func FF, round 1 (253 hold buffers)   DRT-1231 on ``copy_lag_threshold[0]/D``,     routed, 18,529 nets   0
                                      then on ``cfg_entropy_enable[35]/SI``        in 11.6 min
func FF, round 2 (56 hold buffers)    the same two pins                            routed                0
shift FF, rounds 1 and 2 (13, 1)      routed in attempt 1                          --                    0
====================================  ===========================================  ====================  ==========

Hold at FF on extracted parasitics went from -15.5 ps to -0.5 ps after round 1 and +3.5 ps after round 2, with setup at +299 ps at FF throughout (ECO log, functional mode).
The slow corner's session found nothing to repair (setup +91.7 ps, hold +20.7 ps).
The cause of the missing access points is not found: both pins belong to registers whose data net a hold buffer took over, and each routes once its own nets are unrouted.
Rerouting every signal net costs about 12 minutes a round, and the shift session's small rounds routed without it.

Slew after global routing's repair
----------------------------------

The route stage's repair found 731 slew misses on global-route parasitics and inserted 740 buffers, yet 125 pins were over the limit after the stage and 72 at sign-off (5ca8f78).
A probe on the tree stage's database of 5ca8f78 (the stage's commands, with each new buffer's position recorded before and after legalization, in a scratch folder outside the repository) showed the cause:

.. code-block:: text

   probe: 740 new cells, 133 standing in a fence region, 93 of them not its members
   probe: moved over 5 um: 172, over 20 um: 102
   probe: 49.842 wire9028 - - net9028 2
   probe: 28.188 wire9008 merge - net9008 65
   probe: slew violations after legalization: 133

The legalizer moved the repair's buffers out of fences whose cells they did not drive alone (``wire9008``, which drives 65 scan-enable pins of the merge skids), and moved the repeaters that the repair had set over the slices to the nearest rows, up to 50 um along their wires.
A new buffer that stands in a fence now joins it where it stands, and the repair runs again while misses remain, up to three passes.
On the same database the misses fell to 11, 1 and 0 after passes 1 to 3 (a second probe); in the full run, to 6 and 0 after two passes.
The ECO's first extraction at FF read no pin over the limit, where 64 had been over at 5ca8f78.

Register clock slew
-------------------

``slice_rst_n[5]`` stood 86 um from the driver of the clock net that the tree builder hung it on, an upper net of the tree, and ``slice_rst_n[7]`` 93 um:

.. code-block:: text

   reg at 137268 17280 SDFHx1_ASAP7_75t_L group NULL
   clk net net5199 sinks 8
     wire5199 BUFx12f_ASAP7_75t_SL 218592 21870 ... Y

The estimate put its clock pin at 43.3 ps, the routed wire at 75.4 ps (TT, limit 60 ps).
After the tree, a register or clock gate more than 40 um from its clock driver now gets a buffer beside it, ahead of the balancing, which counts its delay: 9 pins in the full run.

The slice from a clean checkout
-------------------------------

The slice was built again from a clean clone of d6db85f into an empty build folder with ``make slice-views``.
Its final DEF, LEF abstract and slow and fast Liberty views are bit for bit those of the working build (made at 2b0cfde), so the slice's flow repeats exactly at its pinned 8 threads.

Tree and routing of the full run
--------------------------------

The tree stage gave setup +100.0 ps at SS and hold +10.0 ps at FF, each corner a session, with 2,370 hold buffers (2,226 at 5ca8f78) and 669 delay cells; 9 far clock pins took their own buffer.
Global routing ended with no overflow and setup +33.0 ps with both corners loaded, after two passes of design repair; detailed routing ended with no violation (``make top-route``).
On extracted parasitics before the ECO, setup was +300.5 ps and hold -15.5 ps at FF, and at SS hold was -9.4 ps on a separate extraction of the routed database; the ECO's FF rounds also cleared the SS miss (+20.7 ps).

Sign-off of the full run
------------------------

The top's sign-off run of 788d87b (working build, ``signoff run signoff/rps_top.toml --record``) ended:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 79 s
           fail slew/func/SS: 24 pins over; worst place4461/Y 0.365 ns (at most 0.32), place4352/Y 0.3565 ns (at most 0.32)
   FAIL  slack        36 of 38 items passed, 80 s
           fail pending/hold/*/FF: nothing fails under the pending row rps_top:slack:hold/*/FF: remove the row
           fail pending/hold/*/TT: nothing fails under the pending row rps_top:slack:hold/*/TT: remove the row
   FAIL  clocks       13 of 14 items passed, 207 s
           fail pending/slew/*/TT: nothing fails under the pending row rps_top:clocks:slew/*/TT: remove the row
   PASS  drc          3 of 3 items passed, 1389 s
   SIGNOFF FAIL rps_top (not signed off): 26 passed; failed: slack, clocks; open: electrical

Slack and clocks failed only on their pending rows, under which nothing failed any more; the rows were removed (d91019f).
With that list the run is OPEN on one item, the slew of 24 pins.

=====================================  ========================  =========================
figure                                 5ca8f78                   788d87b
=====================================  ========================  =========================
setup at SS, views                     +67.3 ps                  +91.3 ps
hold at FF, views                      -21.7 ps on 97 endpoints  +5.6 ps
hold at TT, views                      -10.8 ps on 15 endpoints  met
register clock pin slew at TT          75.4 ps (limit 60)        24.3 ps
pins over the slew limit at SS         72 (worst 401.5 ps)       24 (worst 365.0 ps)
flat timing, func SS setup / FF hold   +27.3 / -21.7 ps          +27.3 / +1.7 ps
flat timing, shift SS / FF hold        -- / -21.7 ps             +7.7 / +1.7 ps
mean clock arrival at SS, TT, FF       486, 371, 307 ps          484, 368, 304 ps
static drop VDD / VSS                  1.91% / 1.81%             1.91% / 1.81%
power at the line-rate workload        95.9 mW                   95.9 mW
DRC in the windows checked             clean (194 of 966)        clean (194 of 966)
ECO hold buffers, func FF / shift      dropped                   309 / 14
=====================================  ========================  =========================

Flat timing (``make flat-timing`` on the sign-off run's netlists and parasitics) passes in both modes at both corners:

.. code-block:: text

   flat func WC: setup WNS 27.3 ps TNS 0.0 ps (0 endpoints), hold WNS 20.7 ps TNS 0.0 ps (0 endpoints): pass
   flat func BC: setup WNS 292.0 ps TNS 0.0 ps (0 endpoints), hold WNS 1.7 ps TNS 0.0 ps (0 endpoints): pass
   flat shift WC: setup WNS 2399.8 ps TNS 0.0 ps (0 endpoints), hold WNS 7.7 ps TNS 0.0 ps (0 endpoints): pass
   flat shift BC: setup WNS 2417.7 ps TNS 0.0 ps (0 endpoints), hold WNS 1.7 ps TNS 0.0 ps (0 endpoints): pass

Hold at FF is met by 1.7 ps in flat timing and by 5.6 ps with the slices' views, close to the ECO's own 3.5 ps after its last func round, so the margin is thin.
The figures rest on the SRAM macros' typical-only views with a 10% derate and are estimates.

What is open
------------

The 24 slew pins are the outputs of place-stage buffers in the south strip (BUFx2 to BUFx4) that drive the configuration broadcast to the slices' south edges over 130 to 306 um, up across the south row on M7, and two of their loads.
Global routing's repair read them under its 256 ps target, and extraction of the routed database read them over 320 ps before the ECO touched anything (364.3 ps at ``place4461/Y`` on a separate extraction of ``5_route.odb`` at SS), so the estimate of these long M7 wires is about 40% low.
The next step is to let a slew miss at SS start an ECO round with ``repair_design`` on extracted wires, which the ECO's routing now allows, or to bring the global-route estimate of M6 and M7 to the extraction rules.

The cause of the missing access points in the ECO's incremental route is not found; the third attempt reroutes every signal net, which costs about 12 minutes a round; clock nets keep their wires.
The slice's own IR analysis still takes its supply only at the former M8 crossings (conservative), as in the third pass.

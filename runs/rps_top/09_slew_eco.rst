Fifth pass: slew repaired on the extracted wires
================================================

The fourth pass (``08_fourth_pass.rst``) left one open item at the top: 24 pins over the 320 ps slew limit at SS, in both modes.
This pass repairs them in the ECO, from the extracted parasitics of the routed database, and ends with both levels signed off.
Every figure below comes from ``make signoff`` at commit 75b6a29 in the clean clone, unless it names another run.

Cause
-----

The pins are the outputs of place-stage buffers in the south strip (BUFx2 to BUFx4) that drive the configuration broadcast to the slices' south edges, and two of their loads.
The route stage's design repair, on global-route parasitics with a 20% margin, read them under 256 ps, and the extraction of the same routed database read them over 320 ps before the ECO had touched anything (364.3 ps at ``place4461/Y``, fourth pass).
The net of ``place4461`` at 788d87b shows why (``6_final.def`` and ``6_final.spef`` of that run):

======================================  ====================  =================================================
figure                                  extraction            global-route estimate for the same length
======================================  ====================  =================================================
routed length                           233.7 um (M5 16.5,    --
                                        M6 118.0, M7 98.6)
resistance                              3.10 kOhm             about 2.85 kOhm (11.9 and 12.5 Ohm/um on M6, M7)
capacitance                             50.4 fF, of it        about 38 fF (0.176 and 0.147 fF/um on M6, M7)
                                        36.3 fF coupling
======================================  ====================  =================================================

The platform's per-layer capacitance, fitted on small blocks, leaves out a third of what the extraction rules give a long M6 and M7 wire between neighbours, and the resistance is close.
The ECO, which already read the extracted parasitics for setup and hold, counted slew and capacitance misses but started no round on them.

Fix
---

A slew or capacitance miss on the extracted wires now starts an ECO round, and the round runs ``repair_design`` with the route stage's margins (20% slew, 10% capacitance) ahead of the setup and hold repair.
A round stands when it leaves fewer such misses without losing met timing, or as many with no lower worst slack.
A route attempt that stops with DRT-1231 now passes every pin that the router named to the next attempt, not only the first.

The route stage was not changed, so the slew margin there stays a guess for wires of this length; the ECO is where the extracted figure is known.

ECO of the clean run
--------------------

The three sessions took 1 h 44 min on 8 threads (``build/rps_top/logs/5_*eco.odb.log``):

==============================  ==========================================  ========================  =================
session, round                  repair                                      route                     after the round
==============================  ==========================================  ========================  =================
func FF, round 1                253 hold buffers                            attempt 3                 hold -0.5 ps
func FF, round 2                56 hold buffers                             attempt 3                 hold +3.5 ps
func SS, round 1                206 pins within the margin: 92 buffers      attempt 1                 setup +93.5 ps,
                                in 161 nets, 45 cells resized                                         0 pins over slew
shift FF, rounds 1 and 2        40 and 2 hold buffers                       attempt 1                 hold +5.1 ps
==============================  ==========================================  ========================  =================

The FF rounds repeat the fourth pass's to the picosecond, since their inputs did not change.
The SS round's resizing took the shift mode's hold at FF from +3.5 to +1.6 ps on the ECO's own derated figure, and the shift session's 42 buffers repaired it.

In each func FF round, attempt 1 stopped on ``copy_lag_threshold[0]/D`` and ``cfg_entropy_enable[35]/SI`` of ``u_core_config``, and attempt 2, with both registers' 7 nets unrouted, stopped on a third register of the same block:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core_config.cfg_lag_threshold\[3\]$_SDFF_PN0_/SI does not have access point

Each of those attempts ran for about 10 minutes, through pin access (2 minutes) and the 0th and 1st iterations (4 minutes each), before it stopped early in the 2nd optimization iteration (``5_1_eco.route1.log``, ``5_1_eco.route2.log``).
Attempt 3 (every signal net rerouted on its guides) then routed each round clean in about 14 minutes, so a func FF round costs about 35 minutes of routing, as in the fourth pass, where the first two attempts stopped in the same way.
Naming every pin of a stop did not spare the full reroute.
Every pin named so far belongs to a configuration register of ``u_core_config`` whose data net a hold buffer took over, so the fault follows the hold buffers in that block.
That pin access passes and the stop comes two iterations later resembles the OpenROAD issue "DRT: [ERROR DRT-1231] Pin _22197_/B does not have access point", where pin access had found a valid access point that detailed routing then did not use.
That match is not confirmed, and the cause is still not found.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 102 s
   PASS  slack        36 of 36 items passed, 105 s
   PASS  clocks       13 of 13 items passed, 216 s
   PASS  ir           2 of 2 items passed, 477 s
   PASS  drc          3 of 3 items passed, 1292 s
   SIGNOFF PASS rps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ===========================  ===========================
figure                                      788d87b                      75b6a29
==========================================  ===========================  ===========================
pins over the slew limit at SS              24 (worst 365.0 ps)          0 (worst 311.1 ps, ``place4351/Y``)
setup at SS, views                          +91.3 ps                     +91.8 ps
hold at FF / TT / SS, views                 +5.6 ps / met / met          +5.1 / +10.9 / +21.3 ps
register clock pin slew at TT               24.3 ps                      24.3 ps
mean clock arrival at SS, TT, FF            484, 368, 304 ps             485, 370, 305 ps
flat timing, func SS setup / FF hold        +27.3 / +1.7 ps              +27.3 / +1.6 ps
static drop VDD / VSS                       1.91% / 1.81%                1.91% / 1.81%
power at the line-rate workload             95.9 mW                      95.9 mW
wire length                                 --                           536,305 um
DRC, LVS, routing                           clean                        clean
ECO buffers, func FF / func SS / shift FF   309 / 0 / 14                 309 / 92 / 42
==========================================  ===========================  ===========================

The worst slew now stands 8.9 ps under the limit, and hold at FF is still thin: +5.1 ps with the slices' views and +1.6 ps in flat timing.
The figures rest on the SRAM macros' typical-only views with a 10% derate and are estimates.

What is still open
------------------

Hold closes in the ECO rather than before routing: the tree and route stages hand it 309 hold buffers at FF, each func round reroutes every signal net, and the flat margin is under 2 ps.
The route stage's slew estimate of long M6 and M7 wires is still about a third low in capacitance, and the ECO repairs what it misses.

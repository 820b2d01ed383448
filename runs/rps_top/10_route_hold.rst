Route stage: hold repaired at global route, one corner a session
================================================================

At release 1.1 (75b6a29) the top's route stage repaired slew and setup at global route and left hold to the ECO, whose FF session then added 253 and 56 hold buffers in two rounds.
The stage's own report read hold after global routing as if the design were far from closing:

.. code-block:: text

   func WC hold: worst slack -133.0 ps, total negative slack -34573.1 ps
   func BC hold: worst slack -248.7 ps, total negative slack -53511.0 ps

The same design read -4.3 ps at FF after detailed routing in the stage's timing report, and +10.0 ps after the tree.
Neither of those two figures is what it seems, as the probes below show.

Causes
------

Each candidate was tested alone on the reference build of 75b6a29 (its ``4_cts.odb``, the same stage's commands up to global routing, and its routed database), in probe sessions that load the stage's own ``load.tcl`` and change one thing at a time.
The probe scripts and their logs stay in the build folder and are not committed.

==============================================  ==============  ================  ================
probe (reference build, functional mode)        corners loaded  hold at FF (WNS)  hold at FF (TNS)
==============================================  ==============  ================  ================
tree stage's database, placement estimate       FF              +10.0 ps          0
same                                            SS and FF       -243.1 ps         -51.8 ns
global route before repair, its estimate        SS and FF       -248.8 ps         -53.4 ns
same                                            FF              -16.8 ps          -0.78 ns
same, clock nets from the placement estimate    FF              +4.7 ps           0
same, clock nets from the global route only     FF              -16.7 ps          -0.96 ns
routed database, placement estimate             FF              -4.3 ps           -4.4 ps
routed database, global route it was routed on  FF              -19.3 ps          -0.92 ns
routed database, extracted                      FF              -15.0 ps          -0.35 ns
==============================================  ==============  ================  ================

**Corners in one session.**
This is almost all of the -248.7 ps.
With SS and FF loaded together, the divided clock ``axi_clk`` and the forwarded ``axi_clk_out`` take the slow corner's latency up to the divider gate at the fast corner too, as the sign-off tool's notes on closing warn for divided clocks with several corners (every kit).
The capture side of the worst path at FF shows SS delays on the trunk while the launch side shows FF delays on the same buffers:

.. code-block:: text

   launch (clk, FF)           20.8   20.8 ^ clk (in)
                              14.8   35.5 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
   capture (axi_clk_out, FF)  42.1   42.1 ^ clk (in)
                              32.8   74.9 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
                             -243.1   slack (VIOLATED)   rdata_reg[6] to s_axi_rdata[6]

The divider gate's clock pin reads 206.5 ps at FF alone and 317.9 ps with both corners, and the register file's registers move up to 455.5 ps.
The tree stage already repairs hold one corner a session for this reason; the route stage loaded both corners, and its report was never a hold figure.

**Clock wires at global route.**
The placement estimate times clock nets on M5 with the M5 values, while the global-route estimate times each clock net on the layers and gcells that the router gave it.
On the same global route, taking only the clock nets from the placement estimate raised hold at FF from -16.8 to +4.7 ps, and taking only the clock nets from the global route left it at -16.7 ps, so about 20 ps of the single-corner figure is the clock tree's wires and 5 ps the signal nets.
The global-route estimate is the nearer of the two: the register clock pins' median arrival at FF is 319.4 ps on the placement estimate, 337.2 ps on the global route and 326.3 ps extracted, and the worst paths read -19.3 ps on the global route against -15.0 ps extracted.
The tree stage's +10.0 ps therefore rests on clock wires that the router does not build, and the route stage's timing report of the routed database (-4.3 ps) came from the placement estimate too, because the timing session estimates from placement when it finds no SPEF beside the database.

**The slices' views.**
Not a cause.
A path from ``u_slice_7/pull_data[11]`` into its channel skid reads the same arc (196.5 ps) and the same slack (+16.3 ps) with FF alone and with both corners, since each corner reads its own view (``rps_slice_fast`` and ``rps_slice_slow`` are separate libraries).

Fix
---

The route stage is now a chain of sessions, each of which writes its database, so that a change reruns the chain from the session that changed.

================  ============  ======================================================
database          corner, mode  work
================  ============  ======================================================
``5_1_grt``       SS, func      pin access and global route
``5_2_func_WC``   SS, func      design repair in up to three passes, setup, hold
``5_3_func_BC``   FF, func      design repair, hold
``5_4_shift_BC``  FF, shift     design repair, hold
``5_5_func_TC``   TT, func      design repair, hold
``5_6_shift_TC``  TT, shift     design repair, hold
judgement         every corner  six sessions on ``5_6_shift_TC``, each with one corner
``5_route``       --            detailed route and fill, then extraction and timing
================  ============  ======================================================

Hold is repaired with a 10 ps margin and the slices' outputs derated to 0.92 early, as in the tree stage.
The judgement stops the flow before detailed routing when any mode and corner misses setup, or misses hold by more than 5 ps, on the global-route estimate; routing overflow stops the global router itself.
``make top-route-judge-bad`` runs the judgement on the global route before repair, which it must reject:

.. code-block:: text

   Error: route_judge.tcl, 37 route judge: func at BC misses, setup 254.0 ps, hold -16.8 ps against a floor of -5 ps
   top-route-judge-bad: the unrepaired global route was rejected

The routed database is now extracted in the stage, so its timing reports read extracted parasitics.

Two traps were found while the chain was brought up.
A session that starts from the stored guides and routes its changes incrementally does not see the other nets' wires: with nothing changed, the router's congestion report read a demand of 0 against 938,274 after a full route, so its overflow check meant nothing.
Each repair session therefore starts with a global route of its own (about 3 minutes).
The legalization after a repair also moved clock delay cells by a site, and the incremental route of the dirty clock net then took an upper net of the tree from M6 and M7 down to M4 and M5; the divider gate's clock came 30.7 ps later at FF (213.8 against 244.5 ps) and undid the FF session's hold repair (-13.8 ps before it, -14.1 ps after it).
The clock tree's cells and the registers that a repair did not resize are now locked while the rest is legalized.

Results
-------

All figures are from ``make top-route``, ``make top-eco`` and ``make top-final`` at commits 7173314 and 6493991 in a build folder filled from the reference build of 75b6a29 (the slice, platform and the top up to ``4_cts.odb``, which the content stamps kept), on 8 threads.
Hold and setup are one corner a session; the ECO's own figures carry its 0.92 derate on the slices' outputs.

==========================================  =====================  ==================
route stage                                 75b6a29 (reference)    this flow
==========================================  =====================  ==================
hold at FF after global route, func/shift   -248.7 ps (2 corners)  -16.8 / -16.8 ps
hold at FF when routing starts, func/shift  -19.3 / -19.3 ps       +5.9 / +5.3 ps
hold at TT when routing starts, func        -12.8 ps               +16.5 ps
setup at SS when routing starts             +36.7 ps               +19.0 ps
hold buffers added (SS, FF func, FF shift)  0                      1, 523, 110
design-repair buffers, resized cells        797, 218               925, 219
global routing overflow                     0                      0 in every session
detailed routing violations                 0                      0
wall time                                   22 min                 53 min
==========================================  =====================  ==================

After detailed routing, extracted:

============  ==========  ===============  ===============
mode, corner  setup       hold, reference  hold, this flow
============  ==========  ===============  ===============
func SS       +58.5 ps    -9.4 ps          +26.2 ps
func TT       +195.6 ps   -10.5 ps         +9.1 ps
func FF       +268.8 ps   -15.0 ps         -2.8 ps
shift SS      +2374.1 ps  --               +26.2 ps
shift TT      +2398.2 ps  --               +7.9 ps
shift FF      +2414.9 ps  --               -5.8 ps
============  ==========  ===============  ===============

The reference's figures when routing starts and after routing are probes of its routed database, one corner a session, on the global route it was routed on and on its extraction; its setup at SS after routing was +92.6 ps.
25 pins are over the 320 ps slew limit at SS after routing (worst ``place3191/A``, 396.2 ps), the long configuration wires whose estimate is low, which the ECO's SS session repairs as before.

================  ===========================  ===========================
ECO               75b6a29 (reference)          this flow
================  ===========================  ===========================
func FF           253 + 56 hold buffers,       4 hold buffers, 1 round,
                  each round in attempt 3      attempt 1, hold -2.8 to +5.6 ps
func SS           92 buffers, 45 resized,      87 buffers, 59 resized,
                  attempt 1                    attempt 1, 0 pins over slew
shift FF          40 + 2 hold buffers          13 hold buffers, 1 round,
                                               attempt 1, hold +0.7 to +5.4 ps
wall time         1 h 44 min                   39 min (13, 15 and 12 min)
================  ===========================  ===========================

The final stage's timing, each corner and mode a session on the final extraction, is given below for both.

====================  ===================  ================
final stage           75b6a29 (reference)  this flow
====================  ===================  ================
func SS setup / hold  +93.4 / +21.3 ps     +59.1 / +26.0 ps
func FF setup / hold  +299.1 / +5.1 ps     +268.9 / +6.3 ps
shift SS hold         +21.3 ps             +26.0 ps
shift FF hold         +5.1 ps              +5.4 ps
pins over slew at SS  0                    0
====================  ===================  ================

Setup at SS lost 34 ps on the reset synchronizer's path to ``pull_valid``, where the net from ``_20544_`` to the port's output buffer now carries 15.7 fF against 8.8 fF and the buffer's delay rose from 64.1 to 101.6 ps; that net was not traced further.
The final sessions time SS and FF only, as before; TT was read after routing and not at the final stage.

What failed or went unchecked
-----------------------------

Three runs of the chain were stopped or failed before the one above.
The first repaired against incremental routes that did not see the other nets and added 713 hold buffers at FF; its figures are not kept because its overflow check was blind.
The second, with a global route in each session, lost its FF repair to the rerouted clock net: hold read -13.8 ps before the repair and -14.1 ps after it, with 557 new hold buffers in the database.
The third locked every register and stopped with DPL-0033, because registers that the design repair had upsized overlapped their neighbours and the taps (37 cells).

The per-layer calibration of the estimate was not available, so the stage runs on the platform's values; the 10 ps hold margin and the -5 ps floor were set on this design's one run and may need to move with the calibration.
Hold at FF after routing is still below zero in both modes (-2.8 and -5.8 ps extracted), so the ECO still adds a few buffers; the global route reads hold about 4 ps pessimistic on the worst paths here and more in total negative slack.
The route stage takes 53 minutes against 22, mostly the five global routes.
The FF session (``5_3_func_BC``) was run a second time from the same input on 8 threads: its DEF, its global-route guides and its report were identical to the first run's, while the database files differ in their bytes, so the content stamps of the later steps take the second database as a change.
The other sessions were not run twice; the global route with both corners, run with the old stage's commands, gave exactly the reference's figures (-248.7 ps, -53.5 ns).
``make signoff`` and flat timing were not run on the new final database.
The final stage's own report (``6_final_timing.rpt``) still loads SS, TT and FF together and reads hold of about -240 ps at FF for the same reason as above; the per-corner timing sessions after it are the figures to use.

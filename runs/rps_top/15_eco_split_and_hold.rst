The top's ECO: slow nets split, hold endpoints padded
=====================================================

The release build at 75b2c38 (``runs/rps_top/14_line_rate_grid.rst``) gave the top SIGNOFF FAIL on two checks: 56 to 61 pins over the 320 ps slew limit at each corner, all loads of one 108-load net behind a BUFx24 repair buffer, and hold -3.3 ps in shift mode at FF on one scan path.
This record gives the causes, the changes to ``flow/top/eco.tcl`` and the ECO stage run again on that build's routed database (``5_route.odb``, unchanged), followed by the final stage and sign-off of both levels.

Causes
------

Read in scratch sessions on the release build's ECO output, with that build's extracted parasitics:

- The slow net is the diagnostics target select (``u_core_config.diag_target[1]``), broadcast from the south strip to 108 AO21 gates of the read-back mux in the channel between the slice rows (x 194 to 233 um, y 111 to 115 um).
  An earlier repair had put it behind ``load_slew10369``, a BUFx24 at one end of the cluster, which cannot be sized further, and ``repair_design`` in the ECO found the slew miss but added nothing.
  The slice's ECO stage splits such nets; the top's did not.
- The hold path is ``u_register_file.pacer_rate[7]/QN`` to ``u_core_config.cfg_readmit_interval[4]/SI``, -3.3 ps extracted at FF.
  ``repair_timing -hold`` found it and added no buffer: once it has tried a net it times that net on the incremental global route, which read the QN net at 24.5 fF against 17.3 fF extracted, so the slew at SI was 74 ps against 54 ps, the flop's hold time 0.3 ps against 2.7 ps, and the path +2.5 ps.
  Its own report then gave the worst hold as met, and a pad chosen from the timer's view after the repair found nothing under the margin (the first attempt of this change: the func FF session read -3.7 ps after both its rounds).
  A BUFx2 ahead of the SI pin read +20.8 ps to +28.6 ps in the scratch sessions.

Changes
-------

``flow/top/eco.tcl``, at c0e39d8:

- at the start of each round, on the extracted wires, every signal net of more than 24 loads whose worst load slew lies above 85% of the limit (272 ps) is split into groups of at most 24 loads, halving along the longer side, each group behind a BUFx4f at its middle, as the slice's ECO stage does (its aim is 25% under the limit, since it routes every net again; the top routes only the changed nets);
- the endpoints under the 5 ps hold margin are listed on the extracted wires at the start of the round; after the resizer's hold repair, each whose pin is still on the same net gets a BUFx2 ahead of it, unless its setup slack at the loaded corner is under 50 ps (none was); a port is left to the resizer (none was listed);
- a round with fewer slew and capacitance misses stands while setup and hold stay at zero or more (or no lower than before, where they were negative); the old rule read hold under the 5 ps margin as lost timing.

Four versions of the script led there, and the runs of the first three were stopped once a session showed a fault: bed103d padded after the resizer's repair and found nothing (above); c819a5d padded from the extracted list and stopped its first round with STA-2201 at an endpoint without a setup path, which dropped the round; 0d90ba7 treats such an endpoint as without setup to lose; c0e39d8 changes the round rule.
The last change came from the run of 0d90ba7: its SS session's first round took the slew misses from 31 to 2 and setup from +37.0 to +45.9 ps and left hold at +4.0 ps, and the old rule dropped the round with all 31 misses.

ECO run
-------

The three sessions of the ECO stage, each up to two rounds, on 8 threads, from the release build's ``5_route.odb``.
The first session ran with the script at 0d90ba7, which differs from c0e39d8 only in the round rule; both its rounds reduced or kept the misses with setup and hold met, so they stand under either rule, and the stage's stamp was renewed to c0e39d8 before the second and third sessions ran (``make`` from an empty folder runs all three).

=============  ==========================================================  ==========================================================
session        before                                                      rounds
=============  ==========================================================  ==========================================================
func, FF       setup +248.6 ps, hold -5.7 ps, 150 pins over slew           1: 8 nets split (48 buffers), 58 hold buffers of the resizer,
                                                                           21 pads, 16 nets repaired by repair_design; routed in 13.1 min
                                                                           with 0 violations; hold +5.0 ps, 2 pins over slew.
                                                                           2: 1 hold buffer; 13.0 min; hold +5.2 ps, 2 pins over slew
func, SS       setup +37.0 ps, hold +5.6 ps, 31 pins over slew             1: 3 nets split (16 buffers), 102 buffers and 88 resizes of the
                                                                           resizer; 13.4 min; setup +45.9 ps, hold +4.0 ps, 2 pins over.
                                                                           2: 10 buffers, 13 resizes, 1 hold buffer; 14.4 min; setup
                                                                           +45.4 ps, hold +10.7 ps, 0 pins over
shift, FF      setup +2415.0 ps, hold +4.3 ps, 0 pins over slew            1: 2 hold buffers of the resizer, 2 pads; 11.9 min; hold +5.5 ps
=============  ==========================================================  ==========================================================

The first session's split took the 108-load select (now ``net3557``, 445.7 ps at FF) into 8 groups, and seven other nets of 66 to 139 loads between 278 and 401 ps into 4 or 8.
Every round's route was incremental and ended with 0 violations in its first attempt.

Sign-off
--------

``make signoff`` in the same folder at c0e39d8 then ran the top's final stage on the new ECO database, both levels' sign-off runs (``signoff run`` with ``--record``; the slice's beside the top's final stage on 6 threads, the top's on 8) and the project checks.
Both levels gave SIGNOFF PASS.

===========================================  ==================================================================
top check                                    result
===========================================  ==================================================================
slack, func, SS                              setup +146.4 ps between registers, +39.8 ps to the output
                                             ``pull_valid`` from the core reset synchronizer
slack, func and shift, FF                    hold +5.5 ps (``lag_threshold[3]`` to ``copy_entropy_enable[3]/SI``)
slack, TT and SS                             hold +7.9 ps at TT, +10.7 ps at SS
electrical, every corner and mode            0 pins over; worst slew 315.4 ps at SS, 299.9 ps at FF
clocks                                       register clock slew 26.5 ps at TT; port skew within every limit
ir                                           1.28% VDD (8.96 mV), 1.43% VSS (10.0 mV) at ``u_slice_6``, as at
                                             75b2c38
power                                        280.1 mW, each slice at the 34.33 mW of its own run
routing, drc, lvs                            0 opens, 0 violations; DRC on 194 of the die's 966 windows
===========================================  ==================================================================

The slice's run gave the figures of its run at 75b2c38: setup +25.9 ps at SS, hold +5.8 ps at FF, worst slew 295.3 ps, 0.49% / 0.78% of IR drop, 34.33 mW.
Flat timing across the hierarchy (``make flat-timing``, both netlists with each level's extracted parasitics) read setup +26.0 ps at SS in func mode and hold +5.5 ps at FF in both modes, +10.7 ps at SS, so no path inside a slice read less than +5.5 ps there (the slice alone: +5.8 ps).

Project checks
--------------

Of the project checks that ``make signoff`` runs after the sign-off runs, every one passed but ``spare-map-bad``: scan shift through every chain of both levels (slice 2,173 and 2,172 flops, the top's own 1,952 and 1,953), the four-state reset, flat timing and its session that must fail, the SLVT share (slice 10.28%, top 3.01%), both floorplans, ``make ir-sum`` (1.772% VDD, 2.206% VSS), the hand-off views, the array map, the spare map and the withdrawn shape.
``spare-map-bad`` failed because its bad top database removed the spares that belong to the merge fence's group, and since 7a5dd35 the spares join no group, so the database was unchanged and its map passed.
The case now removes the spares that stand in the merge fence, found by place (2002e88), and ``make spare-map-bad`` on the same build's final databases rejected all three bad databases; ``make signoff`` was not run again for it, so ``build/signoff/summary.txt`` of the build still shows that step as FAIL.

The slice's ECO stage in the release build
==========================================

The release build (``make signoff`` from an empty build folder in a clean clone, started at 7ebca27) laid the slice out with straps of each rail every 5.4 um on M5.
Its route stage ended with 0 violations after 63 min on 8 threads; the ECO stage that follows repairs what the extraction of the routed slice still shows, and routes every net again.
This record gives the three ECO runs of that build, the two faults they found in the ECO script, and the slice's sign-off after each.
Each run resumed the same build folder from its content stamps, so the stages up to routing are those of 7ebca27 in every row.

First run, 7ebca27: an overlap after routing
---------------------------------------------

On the extracted routed slice the stage read:

.. code-block:: text

   eco: 150 slew or capacitance misses, worst setup slack 14.0 ps, worst hold slack 6.6 ps
   eco: 18 cells added
   eco: 0 violations after detailed routing
   [WARNING DPL-0005] Overlap check failed (1).
    _31191_ (AO21x2_ASAP7_75t_R) overlaps DECAP_3465 (DECAPx4_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The stage locked every placed cell before the repair, so that legalization would move only new cells.
The repair then resized ``_31191_`` from x1 to x2 in place; the wider cell stayed locked through ``detailed_placement`` and covered the decap cell beside it, which the check after routing and fill found, 58 minutes of detailed routing later.

Fix (eec059c): the stage locks only the cells whose master the repair left unchanged, after the repair, so that resized and new cells are legalized, and checks placement before routing.

Second run, eec059c: slew at FF after routing
---------------------------------------------

.. code-block:: text

   eco: 150 slew or capacitance misses, worst setup slack 14.0 ps, worst hold slack 6.6 ps
   eco: 3 cells resized
   eco: 18 cells added
   eco: 0 violations after detailed routing
   eco: 16 slew or capacitance misses, worst setup slack 11.4 ps, worst hold slack 2.8 ps

The slice's sign-off (``signoff run signoff/rps_slice.toml --record``, 6 threads, 465 s) then gave SIGNOFF FAIL with one check failed, ``electrical``:

.. code-block:: text

   slew/func/FF    fail  16 pins over; worst _20774_/A1 0.329 ns (at most 0.32), _20680_/C 0.3289 ns (at most 0.32)
   slew/func/SS    pass  0 pins over; worst _20774_/A1 0.304 ns (at most 0.32)
   drop/VDD        pass  0.49257 % (at most 1), 3.45 mV at _31146_ (49.329, 17.01)
   drop/VSS        pass  0.77557 % (at most 1), 5.43 mV at u_picker.u_table_b.u_table.u_macro (70.06, 36.672)

Every other check passed (26), among them slack (setup +11.4 ps at SS, hold +2.8 ps at FF), power at the line-rate window (34.31 mW, 24.40 mW of it in the macros), DRC and LVS.

All 16 pins are loads of one net, ``net3481``: a BUFx16f (``wire3481``, a repeater that the route stage's repair had placed) driving 86 loads of the window's row logic over about 11 x 25 um, with 18.8 fF of wire.
Before the repair the same net, then driven by ``place625``, read 385 ps at its far loads on the extracted wires.
On the routed database, the resizer's own view of the net after ``repair_design`` gave 0 fF of wire (``report_net``), and 49.8 ps at ``_20774_/A1``: once the repair changes a net, its extracted parasitics are dropped, and with no estimate set the resizer takes the net as having no wire (``EST-0027 no estimated parasitics. Using wire load models``).
With the placement estimate set for changed nets (``estimate_parasitics -placement`` followed by the extracted SPEF again, so that only changed nets take the estimate), the same net read 18.9 fF of wire and 100.6 ps at that pin: the estimate still sees less than a third of the slew that extraction gives on this net, so no slew margin in the repair would have found it.

Fix (0e09b1b): before the repair, each net with an extracted slew miss and more than 24 loads has its loads halved along the longer side of their spread until each group has at most 24, and each group is driven by a BUFx4f placed at its middle; the changed nets take the placement estimate.
On the routed database this split two nets (87 loads of ``net625`` into 4 groups, 38 of ``net1074`` into 2) with 6 buffers, and after the repair and legalization, before routing, read setup +16.7 ps at SS and hold +6.6 ps at FF, with no slew miss on the estimate.

Third run, 0e09b1b: slew at SS after the new route
--------------------------------------------------

.. code-block:: text

   eco: 150 slew or capacitance misses, worst setup slack 14.0 ps, worst hold slack 6.6 ps
   eco: 87 loads of net625 split in 4 groups
   eco: 38 loads of net1074 split in 2 groups
   eco: 6 buffers split slow nets
   eco: 3 cells resized
   eco: 23 cells added
   eco: 0 violations after detailed routing
   eco: 11 slew or capacitance misses, worst setup slack 15.8 ps, worst hold slack 7.5 ps

The split nets were clean after routing, but the slice's sign-off again gave SIGNOFF FAIL on ``electrical`` alone, now at SS (setup +15.8 ps, hold +5.9 ps, IR 0.49% / 0.78%, 34.33 mW):

.. code-block:: text

   slew/func/SS    fail  11 pins over; worst place998/A 0.3284 ns (at most 0.32), u_pull_queue.entry[13].data[35]$_DFF_P_/D 0.3267 ns (at most 0.32)

The 11 pins are loads of ``net999``, a BUFx2 with 18 loads and 21.2 fF of wire, which read 272.6 ps at ``place998/A`` on the extracted wires of the routed slice, under the repair's aim of 10% below the limit (288 ps), so the ECO left it alone; its new route then took it to 328 ps.
The ECO routes every net again, so any net's extracted slew before the ECO is only a guide to its slew after it.
On the same extraction, 10 nets with more than 24 loads read above 240 ps (25% under the limit) at some load; one of them, ``_17035_``, is the tie cell that holds the four bitmap macros' write masks high (256 loads), whose slew times nothing.

Fix (7b12b38): the repair aims 25% under the limit; nets with more than 24 loads whose extracted slew at a load lies above that aim are split, tie cells' nets aside; and when a limit is still missed after the new route, a second round of repair and routing runs on the new extraction.
On the routed slice, up to legalization: 9 nets split with 32 buffers, then 23 buffers and 5 resizes from the repair; setup +54.9 ps at SS, hold +8.8 ps at FF, and ``place998/A`` at 220.5 ps on the estimate.

Fourth run, 7b12b38
-------------------

Round 1 on the routed slice of the same build folder:

.. code-block:: text

   eco: 150 slew or capacitance misses, worst setup slack 14.0 ps, worst hold slack 6.6 ps
   eco: 87 loads of net625, up to 385.6 ps, split in 4 groups
   (8 more nets split; the tie net of the write masks is left alone)
   eco: round 1, 32 buffers split slow nets
   eco: round 1, 5 cells resized
   eco: round 1, 52 cells added
   eco: round 1, 0 violations after detailed routing
   eco: 25 slew or capacitance misses, worst setup slack 25.0 ps, worst hold slack 0.4 ps

The split nets were clean, setup rose to +25.0 ps at SS, and hold at FF fell to +0.4 ps.
The 25 misses are loads of three pull queue data nets, each a BUFx2 (``place998``, ``place965``, ``place970``) driving one bit of the 16 queue entries: ``place998/A`` 345.3 ps, the ``data[35]`` registers 330 to 338 ps, the ``data[9]`` registers up to 320.4 ps.
On the placement estimate the repair had left ``place998/A`` at 220.5 ps, so on these nets the routed and extracted slew is about 1.6 times the estimate, and aiming 25% under the limit does not cover them.
The stage then began its second round on the new extraction; the build folder was lost with its machine before the round ended.
By then the stage had already written its output database after round 1, so a stopped second round leaves a database that a later ``make`` takes for the stage's result; the stage is unchanged and this stands as a weakness.

Release build at 75b2c38
------------------------

``make signoff`` from an empty build folder in a clean clone at 75b2c38, whose slice flow is that of 7b12b38, ran the stage's two rounds in one session.
Round 1 read and did exactly what is given above; round 2, on round 1's extraction:

.. code-block:: text

   eco: 44 loads of net918, up to 246.2 ps, split in 2 groups
   eco: 48 loads of net725, up to 265.5 ps, split in 2 groups
   eco: round 2, 4 buffers split slow nets
   eco: round 2, 0 cells resized
   eco: round 2, 11 cells added
   eco: round 2, 0 violations after detailed routing
   eco: 0 slew or capacitance misses, worst setup slack 25.9 ps, worst hold slack 6.9 ps

The repair of round 2 found 4 slew violations on the extracted wires and the estimate of the changed nets, and inserted 6 buffers on 4 nets and one hold buffer; the log does not name those nets.
The slice's sign-off on that build (``signoff run signoff/rps_slice.toml --record``, 6 threads, beside the top's layout) gave SIGNOFF PASS, 27 checks passed: setup +25.9 ps at SS, hold +5.8 ps at FF (``pull_data[43]``), worst slew 295.3 ps against 320 ps, power 34.33 mW at the line-rate window (24.40 mW of it in the macros, an estimate on typical-only macro views and the power budget's fixed macro figures), static IR drop 0.49% on VDD (3.45 mV) and 0.78% on VSS (5.43 mV), DRC and LVS clean.
The grid and the line-rate window are those of the earlier runs, so the IR figures equal theirs.

What is not yet understood: why the estimate reads these queue data nets so low (the layer values of the estimate were fitted to extraction within a few percent per unit length in the RC correlation record of release 1.2, so the routed length of these nets, not the layer values, is the likely gap; not measured).

Durations
---------

On 8 threads the ECO stage took 61.5 min at 7ebca27 (stopped by the check after routing), 50.8 min at eec059c and 49.2 min at 0e09b1b, most of it the new route of every net; each sign-off of the slice took about 8 min on 6 threads (496 s and 472 s).
At 75b2c38 the stage took 123 min on 8 threads for both rounds (7,384 s), most of it the two new routes of every net.

Slice power and IR drop at line rate
====================================

The specification (Memories) names the slice's worst supply case: all traffic on one slice and one bank, so that both path table macros and both macros of the bank read and write in every cycle.
Until b2b7510 the slice's sign-off power and IR took the bench's ``workload`` run at ``dut.u_slice_0``, where slice 0 gets 142 of the 1,800 arrivals (about 8% of its line rate) and neither bank is busy in every cycle.

Workload
--------

The ``one_slice`` run now ends with 1,500 in-order arrivals of 16 sources of slice 0 with ``source[10]`` = 0, with ``pull_ready`` high.
After 200 of them have been taken the bench prints ``FIGURE line_rate_from_ns``, counts 1000 cycles, prints ``FIGURE line_rate_to_ns``, and fails unless one arrival was taken and one pull left in every one of them; 300 arrivals are still to come at the end of the window.
The slice's configuration averages its power over that window (``from_ns`` and ``to_ns`` in its ``[power]`` table).

In ``signoff run signoff/rps_top.toml --only bench`` at bfb5090 the run printed:

.. code-block:: text

   FIGURE line_rate_from_ns 4258
   FIGURE line_rate_to_ns 5508
   FIGURE line_rate_arrivals_per_kcycle 1000
   FIGURE line_rate_pulls_per_kcycle 1000

Sign-off's own activity annotation of the slice over that window (``activity/activity.tcl`` of the power check) gives ``arr_valid``, ``arr_ready``, ``pull_valid`` and ``pull_ready`` at probability 1 with no toggle, and ``arr_data[10]`` (``source[10]``, the bank) at 0 with no toggle.
So the analysed slice takes 1000 arrivals per 1,000 cycles over the window, 1000 in bank 0 and none in bank 1.
The model stops with an error if a source of the phase lies outside slice 0 or bank 0, and the run checks slice 0's ARRIVALS word at its end.

Results
-------

Each row is ``signoff run --only power,ir`` on a copy of the slice's configuration that names the database in the first column.

==========================================  ====================  ========  ===================  ===============================
database                                    workload              power     IR drop VDD / VSS    worst node
==========================================  ====================  ========  ===================  ===============================
b2b7510, ``5_route.odb``, straps of each    ``workload`` run      11.48 mW  0.85% (5.97 mV)      --
rail every 10.8 um                          (whole run)
b2b7510, ``5_route.odb``, same grid         line-rate window      34.33 mW  1.71% / 1.58%        path table A macro (VDD),
                                                                                                 path table B macro (VSS)
b2b7510, ``5_route.odb``, grid rebuilt      line-rate window      34.33 mW  0.48% / 0.78%        path table B macro (VSS)
with straps of each rail every 5.4 um
b2b7510, ``final.odb``                      ``workload`` run      11.48 mW  not run              --
2b51f97, release build, ``5_route.odb``,    line-rate window      34.33 mW  0.48% / 0.78%        path table B macro (VSS)
laid out with straps of each rail every
5.4 um, before its ECO stage
0e09b1b, release build, ``final.odb``       line-rate window      34.33 mW  0.49% / 0.78%        a standard cell (VDD),
after its ECO stage, in a full sign-off                                                          path table B macro (VSS)
run that failed only on slew
==========================================  ====================  ========  ===================  ===============================

The limit is 1.0% of 0.7 V (7 mV) on each rail.
At 10.8 um a rail the worst drops were at the macros: path table A 11.94 mV on VDD, path table B 11.05 mV on VSS, the bank 0 bitmap macros 6.3 mV, and standard cells up to 6.8 mV (VDD) and 8.0 mV (VSS) in the rows beside the path table stack.
The macros are 8.36 um wide, so one strap of each rail crossed each of them, 2.6 to 2.8 um from the middle of its supply pins, where the analysis draws the macro's current.

With the slice's M5 straps at 5.4 um a rail, VDD and VSS by turns every 2.7 um, the macros' west edges on the 5.4 um step put a VDD strap 0.09 um from the middle of every macro and a VSS strap 2.7 um to each side.
On the same routed slice with only its grid taken off and built again by the new ``flow/scripts/pdn.tcl`` (signal wires unchanged; the scratch database is not a layout), the worst drops fell to 3.35 mV on VDD and 5.43 mV on VSS, both at path table B, and the worst standard cells to 2.5 mV and 2.8 mV.
The feed points, where the top's M8 straps cross the slice's M5 straps, double to 144 a rail.
This is the first attempt at a grid repair, and it meets the limit.

The release build then laid the slice out with the new grid from its synthesis on (2b51f97, in a clean clone).
Its route stage first stopped in design repair with GRT-0183, which 0dfda72 mended by repairing slew and capacitance on placement parasitics; the routed slice reads 34.33 mW, 24.40 mW of it in the macros, and 3.37 mV on VDD (0.48%) and 5.43 mV on VSS (0.78%), worst at path table B, as on the scratch database.
Its activity annotation again gives ``arr_valid``, ``arr_ready``, ``pull_valid`` and ``pull_ready`` at 1 and ``arr_data[10]`` at 0 over the window.
The same build's slice after its ECO stage, in the full sign-off run at 0e09b1b (runs/rps_slice/07_release_build_eco.rst), reads 34.33 mW and 3.45 mV on VDD (0.49%, at ``_31146_``) and 5.43 mV on VSS (0.78%, at path table B); that run failed on 11 pins over the slew limit and nothing else.

The macros' power is what their typical-only Liberty and the fixed estimates of the power budget give, so every figure here is an estimate.

The top's load
--------------

The top's analysis takes each slice as one load, and until now took the slice's own sign-off power for it.
The slice's own figure is now that of one slice at line rate, which at most one slice can draw at a time, since the block takes one arrival per cycle in all; eight slices at 34.33 mW would put 275 mW on the top's grid where the block draws about 96 mW.
The top's configuration therefore sets each slice's load to its power in the top's own workload run, 11.48 mW, from the row above on ``final.odb``.
That run gives ``u_slice_0`` 142 arrivals where the busiest slice gets 375, and its average includes the run's quiet stretches, so the top's figure rests on a light slice's share.

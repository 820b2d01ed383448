The top's grid for every slice at its line-rate power
=====================================================

Until 75b2c38 the top's sign-off configuration set each slice's load in the IR-drop analysis to 11.48 mW, the slice's power over the top's own ``workload`` run.
The slice's own drop is computed in the state in which it takes one arrival per cycle in one bank and draws its line-rate power (34.33 mW at 0e09b1b), and in that state the top has to carry that current to it, so the two drops added up to a figure for no state of the block.
From 75b2c38 the override is gone and every slice draws the slice's own sign-off power, sign-off's default for a hardened block.
This record gives the grid attempts that led to the top's grid at 75b2c38.

How the attempts were judged
----------------------------

Sign-off's IR check reads the top's power from its workload run on the final netlist, so it can only run on a finished layout.
The attempts were therefore compared in a scratch analysis outside the tree, which these figures rest on; they are estimates, not sign-off figures, and the scripts that made them are not in the repository:

- the top built at 7fd8eba to its grid stage (``2_3_pdn.odb``) on the slice's early views, with the candidate ``pdn.tcl`` run on the same ``2_2_pins.odb``;
- OpenROAD's ``analyze_power_grid`` on each rail, every slice at 34.33 mW (``set_pdnsim_inst_power``), the top's own cells removed (about 5 mW in the workload run, against 275 mW in the slices);
- the supply fed at the source points that ``flow/top/bumps.tcl`` prints for that grid, each a 1.6 um square pin on M9;
- layer resistances as sign-off's IR script set them on this design (M5 0.463 ohm a square, M8 and M9 0.401, V5 11.8 ohm a cut, V6 and V7 8.2, V8 6.3); M1 to M4, M6, M7 and V1 to V4 took assumed values, and of these only M6, M7 and V6 lie on a slice's path.

The analysis takes a slice's current at one node joined to the middle of each of the slice's M5 straps, as psm does for a block's supply pins, so the via stacks and the M5 nearest the middle of each slice carry most of it.
Re-run on the release 1.2 grid at 11.48 mW it read 1.33% / 1.27%; the sign-off run of release 1.1, on the slice's older grid, read 1.91% / 1.81% there, and no sign-off run of the same grid gives a closer comparison, so the scratch figures serve only to rank the attempts.

Attempts
--------

Every row is the worst slice of each rail, with every slice at 34.33 mW.
"Fed on M8" feeds every M8 strap every 2 um instead of the bumps, which leaves the via stacks to M5 and the slices' M5; "fed on M9" feeds every M9 strap the same way.

==========================================================================  ==============  ==================
grid                                                                        VDD / VSS       fed on M8, on M9
==========================================================================  ==============  ==================
release 1.2 (M8 every 5.4 um by turns, a VSS strap 0.81 um below the        3.94% / 3.76%   1.52 / 0.98 (a),
                                                                                            2.40 / 1.60 (a)
middle of each slice, M9 1.6 um every 10.8 um by turns)
M9 straps 2.0 um wide (a)                                                   3.74% / 3.48%   --
a second set of M8 straps 2.7 um above the first (a)                        3.31% / 3.36%   1.38 / 0.98, 1.99 / 1.57
that, and M9 2.0 um wide with each rail every 10.8 um                       2.67% / 2.50%   --
a second M8 set 1.5 um from the first: pdngen dropped every strap of it     3.21% / 2.84%   --
the set 2.7 um above without its strap at 43.2 um, and a pair of 480 nm     2.02% / 2.29%   0.78 / 0.86,
straps at the middle of each slice, VSS 0.5 um below and VDD 0.5 um above                   1.00 / 1.14
the same pair 400 nm wide, 0.4 um from the middle                           2.04% / 2.45%   --
with 480 nm VDD at 41.8 um and VSS at 47.2 um beside the pair               1.83% / 2.08%   --
and M9 1.6 um wide, VDD and VSS by turns every 2.7 um, each bump's pad      1.28% / 1.42%   --
feeding the three straps of its rail under it (75b2c38)
the same grid with each pad on one strap only                               1.66% / 1.83%   --
==========================================================================  ==============  ==================

Heights are from each slice's south edge; its middle is 44.01 um up.
The figures marked (a) were estimated on the global-routed top of the release build at 7b12b38 (``5_1_grt.odb``, the grid replaced on it), the rest on the grid database of a build at 7fd8eba, on which the release 1.2 grid read the same 3.94% / 3.76% as on the routed one.

What the rows show:

- Fed on M8, the release 1.2 grid still dropped 1.52% on VDD: the nearest VDD strap crossed each slice 1.89 um from its middle, so the via stacks and the M5 there carried most of the slice's current.
  The VSS strap 0.81 um from the middle held VSS to 0.98%.
- A strap at the middle helps through its via stacks more than through the shorter M5: 400 nm straps 0.4 um from the middle read worse than 480 nm straps 0.5 um from it.
- With the middle mended, about half of what is left lies between the bumps and the M8 straps.
  A bump's 16 um pad lay over one M9 strap of its rail when each rail's straps stood 10.8 or 21.6 um apart; with them 5.4 um apart the pad lies over three, and feeding all three took 1.83% / 2.08% to 1.28% / 1.42%.
  Kept on one strap, the same grid reads 1.66% / 1.83%.

pdngen and close straps
-----------------------

pdngen drops, without a message, an M8 strap that it finds too close to another: a 640 nm strap 0.86 um from another 640 nm one was dropped, at 1.16 um it was kept, and 480 nm straps 0.52 um apart, or 0.74 um from a 640 nm one, were kept.
The kit's M8 spacing is 0.5 um for a width of 0.5 um and more over a parallel run of 1.8 um, so the rule that pdngen applies is not the kit's; it was found by listing the straps of each database.
The straps at the middle are therefore 480 nm wide, and ``flow/top/pdn.tcl`` checks that every strap of its list stands over every slice; with the middle straps set to 640 nm the check stopped the stage (``pdn: no VDD strap on M8 at 41.800 um in u_slice_0``).

Routing
-------

The new M8 straps add via stacks to the slices' M5 straps, whose M6 and M7 pads take tracks from the top's signals over the slices.
A global route of the top with the grid of 75b2c38 (6 threads, early slice views, tree stage without hold repair, which ran out of buffers on those views) had no overflow, with M6 at 14.8% and M7 at 9.2% of their resources.
The top's route stage (detailed routing, fill) on that global route ended with 0 violations after 18 min on 6 threads, so the added via stacks leave the top routable; the hold buffers that the tree stage would have added are not in it.

Sign-off in the release build
-----------------------------

``make signoff`` at 75b2c38 from an empty build folder in a clean clone laid the top out with this grid on the slice's final views (global route 0 overflow, M6 15.8% and M7 9.9% used; detailed route 0 violations) and ran its sign-off (``signoff run signoff/rps_top.toml --record``, 8 threads, 18 min).
Its ``ir`` check, with every slice at the 34.33 mW of the slice's own run (sign-off's note: "each rps_slice counts with the 34.33 mW of its own run"), read:

.. code-block:: text

   1.28 % (at most 2), 8.96 mV at u_slice_6 (276.576, 63.45)
   1.4304 % (at most 2), 10 mV at u_slice_6 (273.876, 63.449)

The scratch estimate of the same grid read 1.28% / 1.42%, so on this design it matched sign-off within 0.01%.
``make ir-sum`` on the two sign-off reports of that build gave 1.280 + 0.492 = 1.772% on VDD and 1.430 + 0.775 = 2.206% on VSS, against 3%.
The top's power was 280.1 mW, 274.6 mW of it in the slices.

The run was SIGNOFF FAIL on two other checks, which the grid is not shown to cause:

- ``electrical``: 56 to 61 pins over the 320 ps slew limit at each corner, worst ``_19600_/A1`` at 443 ps, all loads of ``net10369``, a net of 108 loads driven by the repair buffer ``load_slew10369`` (BUFx24) over 38 x 4 um of the channel between the slice rows. The ECO stage's SS round read 58 such pins after its first round and 54 after its second, which it dropped for a worse slack; the top's ECO repairs slew by ``repair_design`` only, without the net splitting of the slice's ECO stage.
- ``slack``: hold -3.3 ps in shift mode, on ``u_register_file.pacer_rate[7]`` to ``u_core_config.cfg_readmit_interval[4]/SI``, one of 9,703 endpoints.

Routing, DRC (194 of 966 windows), LVS, power, IR and every other check passed.

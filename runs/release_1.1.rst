Release 1.1
===========

Release 1.1 is commit 75b6a29.
It differs from release 1.0 (d91019f) in the top's ECO script, which now repairs slew and capacitance on the extracted wires (``rps_top/09_slew_eco.rst``), and in an empty pending list.
Later commits change records and documents only.

Both levels are signed off.

Clean build
-----------

``make signoff`` ran at 75b6a29 in the clean clone of release 1.0, whose build folder had been filled from an empty one there (``release_1.0.rst``, Clean build).
Its stamps found only the ECO script's content changed, so it redid the top's ECO, final stage and timing, both sign-off runs and every project step, and left the slice and the top's stages up to routing as they were.
It started at 23:29 and ended at 02:20 UTC on 8 threads, and the target ended with status 0:

.. code-block:: text

   commit 75b6a2978dbfe726d98ee08340abc034285a0eaa
   rps_slice              SIGNOFF PASS (status 0)
   rps_top                SIGNOFF PASS (status 0)
   scan-shift-slice       pass
   scan-shift-top         pass
   four-state             pass
   flat-timing            pass
   flat-timing-bad        pass
   slvt-slice             pass
   slvt-top               pass
   floorplan-slice        pass
   floorplan-top          pass
   ir-sum                 pass
   handoff                pass
   array-map              pass
   withdrawn-shape        pass

.. code-block:: text

   flat func WC: setup WNS 27.3 ps TNS 0.0 ps (0 endpoints), hold WNS 21.3 ps TNS 0.0 ps (0 endpoints): pass
   flat func BC: setup WNS 292.4 ps TNS 0.0 ps (0 endpoints), hold WNS 1.6 ps TNS 0.0 ps (0 endpoints): pass
   flat shift WC: setup WNS 2401.4 ps TNS 0.0 ps (0 endpoints), hold WNS 8.1 ps TNS 0.0 ps (0 endpoints): pass
   flat shift BC: setup WNS 2417.7 ps TNS 0.0 ps (0 endpoints), hold WNS 1.6 ps TNS 0.0 ps (0 endpoints): pass
   pass VDD: 1.908 (rps_top) + 0.505 (rps_slice) = 2.413 % (at most 3)
   pass VSS: 1.813 (rps_top) + 0.673 (rps_slice) = 2.486 % (at most 3)
   count_vt: PASS, SLVT share 10.53%
   count_vt: PASS, SLVT share 3.25%
   handoff: 34 views in build/handoff, written and read back in 511 s
   array_map: 48 arrays in 8 slices, every one of the 6 macros of rps_slice traced, in 7 s

The working build took the clean clone's top, sign-off and hand-off folders afterwards, so that both hold the same results.
No build from an empty folder was made at 75b6a29; the last one is that of release 1.0, whose stages up to the top's routing this run reused.

Release runs
------------

Each level's release run was made in the clean clone at 75b6a29, into a folder of its own (``signoff run signoff/NAME.toml --release -j 4 --out build/so/release_NAME``):

.. code-block:: text

   SIGNOFF PASS rps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   SIGNOFF PASS rps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs give the figures of the clean run's sign-off (slice setup +24.4 ps, hold +7.8 ps; top setup +91.8 ps, hold +5.1 ps, 95.9 mW).

Margins
-------

==================================  ==================  ==================
figure                              rps_slice           rps_top
==================================  ==================  ==================
setup at SS                         +24.4 ps            +91.8 ps
hold at FF                          +7.8 ps             +5.1 ps
flat hold at FF                     --                  +1.6 ps
worst slew at SS (limit 320 ps)     298.3 ps            311.1 ps
static drop VDD / VSS               0.51% / 0.67%       1.91% / 1.81%
power at the line-rate workload     11.34 mW            95.9 mW
==================================  ==================  ==================

Hold at FF and the top's slew are met by small margins.
Every timing and power figure rests on the SRAM macros' typical-only views with a 10% derate and is an estimate.
The DRC deck ran on the windows that the sign-off command draws, 36 of the slice's 90 and 194 of the top's 966, not on the whole die, and the slice's SRAM macros are black boxes there, taken as their LEF pins.

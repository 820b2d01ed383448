Release 1.0
===========

Release 1.0 is commit d91019f.
Its design, constraints, flows and sign-off configuration are those of 788d87b, whose full run is recorded in ``rps_top/08_fourth_pass.rst``; d91019f changes only the pending list and records.
Later commits add records and documents only.

``rps_slice`` is signed off.
``rps_top`` is not: 24 pins at the SS corner are over the 320 ps slew limit, and the release goes on from its best routed database, that of 788d87b, with this item open.

Release runs
------------

Both runs were made in the working build of 788d87b with the checkout at d91019f (and uncommitted edits to records and documents only), each into a folder of its own (``signoff run signoff/NAME.toml --release -j 4 --out build/so/release_NAME``):

.. code-block:: text

   SIGNOFF PASS rps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 236 s
           fail slew/func/SS: 24 pins over; worst place4461/Y 0.365 ns (at most 0.32), place4352/Y 0.3565 ns (at most 0.32)
           fail slew/shift/SS: 24 pins over; worst place4461/Y 0.365 ns (at most 0.32), place4352/Y 0.3565 ns (at most 0.32)
   SIGNOFF FAIL rps_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The release bars admit no open item, so the slew item that the pending list holds for the top fails there.

Clean build
-----------

``make signoff`` ran in a clean clone with an empty build folder, as follows:

* ``make slice-views`` at d6db85f built the slice from nothing; its DEF, LEF abstract and Liberty views equal those of the working build bit for bit.
* ``make signoff`` was started at 3a4f755 and at 4540d5b and stopped each time during the top's placement, to take in fixes to the hand-off scripts and the ECO (each restart kept the finished stages, whose inputs' content had not changed).
* ``make signoff`` at 788d87b then built the top from its routing stage on; its final DEF and netlist equal those of the working build bit for bit.
* Before its sign-off runs began, the checkout was moved to d91019f, which changes only the pending list and records, so that the top's run would not fail on rows that nothing failed under; the summary's first line still names 788d87b.

.. code-block:: text

   commit 788d87be872fbd7eeac430bf4af8c700e6e50b16
   rps_slice              SIGNOFF PASS (status 0)
   rps_top                SIGNOFF OPEN (status 0)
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

The target ended with status 0: every step passed, the top's OPEN counting as a pass since only pending items are open.
The two sign-off runs give the working build's figures (slice setup +24.4 ps, hold +7.8 ps; top setup +91.3 ps, hold +5.6 ps, 95.9 mW), and the hand-off step wrote and read back all 34 views from the clean build.

Hand-off views
--------------

``make handoff`` in the working build at d91019f (with the same uncommitted edits) wrote and read back every view:

.. code-block:: text

   handoff: 34 views in build/handoff, written and read back in 575 s
   array_map: 48 arrays in 8 slices, every one of the 6 macros of rps_slice traced, in 6 s
   check_withdrawn_shape: no fakeram_256x128 in build/handoff/rps_slice/rps_slice.v build/handoff/rps_top/rps_top.v

The views rest on the SRAM macros' typical-only views wherever a figure includes a macro (integration notes, Figures on typical-only SRAM views).

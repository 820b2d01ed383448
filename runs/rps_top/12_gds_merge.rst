Merged GDS: each cell defined once
==================================

The top's GDS is streamed from its DEF, the kit's cell GDS and the slice's GDS, which each ``u_slice_k`` instantiates as its child cell.
Up to release 1.1 the flow's ``def2stream.py`` read the slice's GDS after the kit's, and KLayout merged the slice's copies of the standard cells into the cells of the same name by adding their shapes.
Every standard-cell shape was then held twice, and the hand-off read-back compared the layout with ``IgnoreDuplicates`` set, so that it passed.

Fix
---

``flow/top/stream.py`` replaces ``def2stream.py`` at the top (``flow/top/final.tcl``), with the shared code in ``scripts/gds_cells.py``.
It reads the DEF and the kit's cell GDS, then the slice's GDS, whose copies of the standard cells and of the seven vias that both levels use are first compared with the cells already read and then left empty, so that the slice cell refers to the top's cells by name.
A copy that differs stops the stream.
After writing, the stream fails when a used standard cell differs from the kit's cell under ``LayoutDiff`` without ``IgnoreDuplicates``, or when a cell holds a duplicate shape or instance beyond what its source holds.

The sources hold some duplicates of their own, so the check counts against them rather than against zero.
The kit's cell GDS repeats shapes in 42 to 58 of the 212 cells of each flavour, and the routed DEF of each level repeats a few router patches (72 in the slice's wiring, 30 in the top's; for example ``NEW M4 ( 49617 70764 ) RECT ( 43 -12 53 12 )`` twice in one net of the slice).
A standard cell is counted against the kit's GDS, and the slice and top cells and vias against their level's DEF.

The hand-off read-back (``scripts/handoff/gds.py``) applies the same two rules, now with the top's and the slice's DEF as arguments, and ``make handoff-bad`` adds four cases: a standard-cell shape duplicated (read-back and stream output check), a slice GDS whose copy of a cell differs (stream input check), and a duplicated top wire.

Runs
----

The release 1.1 layout is the top's ``6_final.gds`` of a build of ae01165 from an empty build folder (ae01165 differs from 75b6a29 in records only).
The new read-back rejects it with status 1: the standard cells differ from the kit's (the first named is ``AO222x2_ASAP7_75t_SL``), 175 cells hold duplicates beyond their sources, and the ``rps_slice`` cell differs from the slice's GDS.
The read-back of ae01165 passes the same file.

With the new stream, ``make top-final`` on the same routed database reran only the final stage.
The DEF and netlist came out byte for byte as before, and the new GDS has the same 232 cells and equals the old one when duplicates are ignored.

==================================================  ===================  ===============
duplicates in the top's GDS, counted once per cell  release 1.1 layout   new stream
==================================================  ===================  ===============
all                                                 19,252 in 188 cells  361 in 46 cells
beyond the sources                                  18,891 in 175 cells  0
beyond the sources, counted in the flat layout      70,520,940           0
==================================================  ===================  ===============

The 361 that remain are the sources' own: 259 in 44 of the kit's cells and the 102 repeated router patches.
``signoff run signoff/rps_top.toml --only drc,lvs`` on the new GDS gave LVS pass (7 of 7) and DRC pass (3 of 3, on 194 of 966 windows), and ``make handoff`` and ``make handoff-bad`` passed.
That hand-off run took its parasitics from the final stage's extraction, since no sign-off run preceded it in that build folder.

Not done
--------

The counts above came from a scratch script built on ``scripts/gds_cells.py``, which is not in the repository.
The repeated router patches in both levels' DEF files are left as the router wrote them.
The slice's own stream still uses ``def2stream.py``, which has nothing to merge there.
No full sign-off of either level was run on the new GDS in this pass.

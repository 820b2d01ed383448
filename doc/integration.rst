Integration notes
=================

``rps_top`` is a hard block on ASAP7 with one clock input, two resets, a forwarded register clock, and its supply on M9.
It holds eight instances of the hardened slice ``rps_slice``, each with six SRAM macros, and every port of the block is on ``rps_top``.
The ports, registers and rules at the boundary are given in the interface document, and the structure behind them in the specification.
Both levels are signed off, and their measured figures are listed with their runs in the README (Targets and measured results).
Hold at the FF corner is met by a few picoseconds, and every figure that includes a macro rests on the SRAM macros' typical-only views (Figures on typical-only SRAM views).

=======================  ==========================================================================
item                     value
=======================  ==========================================================================
block outline            452.79 x 205.74 um, supply pins on M9, signal pins on M4 and M5
slice outline            99.036 x 88.02 um, eight instances in R0
north row                ``u_slice_0`` to ``u_slice_3`` at y = 116.64 um
south row                ``u_slice_4`` to ``u_slice_7`` at y = 19.44 um
columns                  slice k at x = 11.232 + 107.136 (k mod 4) um
signal routing           M2 to M7 at the top, M2 to M5 in the slice
metal layers             M1 to M9 used over the whole block, M8 and M9 for the supply
modes                    ``func`` and ``shift``
=======================  ==========================================================================

Clocks
------

``clk`` is the only clock input, and every other clock is made from it inside the block.

=================  ========  =====================================  ======================
clock              where     ``func``                               ``shift``
=================  ========  =====================================  ======================
``clk``            input     1.25 ns (800 MHz)                      10 ns (100 MHz)
``axi_clk``        internal  2.5 ns, high for 625 ps                equal to ``clk``
``axi_clk_out``    output    ``axi_clk`` on its port                equal to ``clk``
=================  ========  =====================================  ======================

``axi_clk`` is ``clk`` through a clock gate that opens on every second cycle, so each of its rising edges is a rising edge of ``clk`` and its high phase is that of ``clk`` (a 25% duty cycle).
The constraints define it at the gate output with ``-edges {1 2 5}`` of ``clk``, and ``axi_clk_out`` as a generated clock at the port with the same waveform.
At the boundary ``axi_clk_out`` therefore rises with the ``clk`` edge that made it, later by the block's clock tree from ``clk`` to that port.
The AXI4-Lite budgets count from the edge at that pin, so the register master must be clocked by ``axi_clk_out`` on its rising edge.
A master clocked by its own division of ``clk`` has no defined phase against the block, and a master that uses the falling edge gets 625 ps, not half the period.

``axi_clk`` runs at 400 MHz whenever at least one of the two resets is released, and a reset of one domain alone changes neither its period nor its phase.
While both resets are asserted, the gate passes every ``clk`` pulse, so ``axi_clk_out`` toggles at 800 MHz during a power-on reset and the master must accept that rate while it is itself held in reset.
The first period after the release is a full 2.5 ns.
In shift mode ``scan_en`` holds the gate open, so ``axi_clk_out`` equals ``clk``.

The budgets of the ``clk`` ports count from the mean clock arrival at the block's registers, not from the ``clk`` pin.
The top's Liberty views give every arc from the ``clk`` pin, with that insertion delay inside it.
Both modes use 40 ps of setup and 8 ps of hold uncertainty on every clock, and 5% early and late derates on cells and nets.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in the block, the core reset's on ``clk`` and the AXI4-Lite reset's on ``axi_clk``.
Neither edge needs to be aligned with a clock outside.
The four synchronizer flip-flops are the only asynchronous flip-flops of the block and are on no scan chain.
At power-on both resets are to be asserted together while ``clk`` runs.
This loads the divider's phase, so that the first ``axi_clk`` period after the release is a full 2.5 ns, and lets ``axi_clk`` pass the edges that load the register file's reset values.
The four-state simulation holds both for 20 cycles of ``clk`` and finds no unknown control output after the release.

Edges below are counted as in the interface document (Clocks and resets), edge 1 being the first rising edge of ``clk`` after ``rst_n`` changes.

Core reset alone
~~~~~~~~~~~~~~~~

==================================  ==========================  ===================================
signal or state                     ``rst_n`` falls             ``rst_n`` rises
==================================  ==========================  ===================================
``arr_ready``, ``pull_valid``       low at once                 ``arr_ready`` rises at edge 133
synchronizer output                 low at once                 rises at edge 2
top's region reset stages           take the reset at edge 1    release at edge 3
slices' own reset stages            take the reset at edge 2    release at edge 4
top's registers                     clear at edge 2             leave reset with their stage
slices' registers                   clear at edge 3             leave reset with the slices' stages
table clear in every slice                                      writes its last row at edge 132
STATUS.core_ready                   falls at edge 2             rises at edge 133
first arrival taken                                             at edge 134
AXI4-Lite port, registers           not affected                not affected
``axi_clk_out``                     keeps its period            keeps its period
==================================  ==========================  ===================================

The port gating acts through the synchronizer's asynchronous assertion, and the constraints bound the path from ``rst_n`` to the ports and the stage registers to 1250 ps.
The counts after the fall hold when the fall reaches the stages before edge 1, and each moves one edge later when ``rst_n`` falls less than that path's delay before edge 1.
A pulse shorter than a cycle still resets the whole core domain.
Meanwhile the arrival, pull and merge pipelines are emptied, pulls in flight are lost, every source row becomes unsynchronized, the counters clear and the pacer's bucket fills.
The registers keep their values.
A diagnostic read in progress ends with done and error, and a read of a slice word answers SLVERR while STATUS.core_ready is 0.

AXI4-Lite reset alone
~~~~~~~~~~~~~~~~~~~~~

==================================  ==========================  ===================================
signal or state                     ``s_axi_aresetn`` falls     ``s_axi_aresetn`` rises
==================================  ==========================  ===================================
AXI4-Lite ready and valid outputs   low at once                 released after two ``axi_clk`` edges
register file                       reset values, outstanding   a transfer offered in the first
                                    transfers dropped           ``axi_clk`` cycle is accepted
configuration in the slices         reset values within 8
                                    cycles of ``clk``
``arr_`` and ``pull_`` ports        keep running                keep running
``axi_clk_out``                     keeps its period            keeps its period
==================================  ==========================  ===================================

Note that traffic keeps flowing through an AXI4-Lite reset with the configuration's reset values, so every entropy is enabled again and the pacer returns to one pull per cycle.
The path from ``s_axi_aresetn`` to the AXI4-Lite outputs and the register file is bounded to 2500 ps.
A diagnostic read in progress completes in its slice and its result is discarded.

Port budgets
------------

Each figure is the delay that the outside takes of the period, as the constraints set it with ``set_input_delay`` and ``set_output_delay``.
The inside keeps the period less the outside's share and the 40 ps setup uncertainty.
The minimum of every port is 0.
Sign-off drives every input through ``BUFx4_ASAP7_75t_R`` and loads every output with 5 fF, and the hand-off Liberty views are written without either, so the chip's own drivers and loads apply.

=================================  ===============  ===============  ===============  ===============
ports                              clock            outside, func    inside, func     outside, shift
=================================  ===============  ===============  ===============  ===============
``arr_valid``, ``arr_data`` in     ``clk``          560 ps           650 ps           2.5 ns
``arr_ready`` out                  ``clk``          560 ps           650 ps           2.5 ns
``pull_ready`` in                  ``clk``          625 ps           585 ps           2.5 ns
``pull_valid``, ``pull_data`` out  ``clk``          625 ps           585 ps           2.5 ns
``s_axi_`` inputs                  ``axi_clk_out``  1.0 ns           1.46 ns          2.5 ns
``s_axi_`` outputs                 ``axi_clk_out``  1.0 ns           1.46 ns          2.5 ns
``scan_in``, ``scan_out``          ``clk``          500 ps           no data          2.5 ns
``scan_en``                                         held at 0                         held at 1
``rst_n``                                           1250 ps                           10 ns
``s_axi_aresetn``                                   2500 ps                           10 ns
=================================  ===============  ===============  ===============  ===============

The reset rows are maximum delays from the port, without hold checks, since both resets are asynchronous.
In shift mode every data port takes 2.5 ns of the 10 ns period, and ``axi_clk_out`` is an output on ``clk`` like the others.

The slice's ports face skid registers of the top in the channels beside each slice, and its budgets are the top's concern.
They leave 750 ps outside the slice in ``func`` and 2.5 ns in ``shift``, and the minimum budgets cover the top's clock skew at each boundary:

==================================  ==============
slice ports                         minimum
==================================  ==============
``arr_ready``                       -85 ps
``pull_valid``, ``pull_data``       -50 ps
``stat_*``                          -65 ps
``scan_in`` (input)                 -45 ps
every other port                    0
==================================  ==============

Pins
----

Every signal pin stands on the die edge, on M4 on the west and east edges and on M5 on the south edge, two tracks apart (0.096 um).
The north edge has no pins.
Positions are pin centres in um from the block's lower left corner.

=====================================================================  ======  ========================
pins                                                                   edge    position
=====================================================================  ======  ========================
``arr_valid``, ``arr_ready``, ``arr_data[63:0]``                       west    y = 97.69 to 103.93
``pull_valid``, ``pull_ready``, ``pull_data[47:0]``                    east    y = 101.92 to 106.62
``scan_in[16]``                                                        south   x = 1.02
``scan_in``/``scan_out`` [0], [8]                                      south   x = 25.02 to 25.31
``scan_in``/``scan_out`` [1], [9]                                      south   x = 98.65 to 98.94
``scan_in``/``scan_out`` [2], [10]                                     south   x = 132.16 to 132.44
AXI4-Lite write address, write data and write response channels        south   x = 188.12 to 193.40
``scan_in``/``scan_out`` [3], [11]                                     south   x = 205.79 to 206.08
``scan_out[16]``, ``axi_clk_out``, ``s_axi_aresetn``, ``clk``,         south   x = 223.84 to 224.41
``rst_n``, ``scan_en``, ``scan_in[17]``
``scan_in``/``scan_out`` [4], [12]                                     south   x = 239.29 to 239.58
AXI4-Lite read address and read data channels                          south   x = 246.11 to 250.81
``scan_in``/``scan_out`` [5], [13]                                     south   x = 312.92 to 313.21
``scan_in``/``scan_out`` [6], [14]                                     south   x = 346.43 to 346.72
``scan_in``/``scan_out`` [7], [15]                                     south   x = 420.06 to 420.35
``scan_out[17]``                                                       south   x = 426.88
=====================================================================  ======  ========================

Arrivals enter beside the dispatcher, and pulls leave beside the merge and pacer, both near the height of the channel between the slice rows.
The slice chains' pins stand below the column of their two slices, and the clock, resets and scan enable at the middle of the south edge, between the two halves of the AXI4-Lite port.

The slice's pins, in slice coordinates, are laid out the same way:

=====================================================================  ======  ========================
pins                                                                   edge    position
=====================================================================  ======  ========================
``arr_valid``, ``arr_ready``, ``arr_data[63:0]``                       west    y = 11.48 to 17.72
``pull_valid``, ``pull_ready``, ``pull_data[47:0]``                    east    y = 40.86 to 45.56
``scan_in[0]``, ``scan_out[0]``                                        south   x = 13.60 to 13.69
``cfg_stat_select``, ``stat_ready``, ``stat_data``                     south   x = 33.66 to 37.02
``rst_n``, ``clk``, ``scan_en``                                        south   x = 49.12 to 49.31
other ``cfg_`` inputs, ``stat_diag_valid``, ``stat_diag_data``         south   x = 51.52 to 61.12
``cfg_entropy_enable[127:0]``                                          south   x = 69.37 to 81.56
``scan_in[1]``, ``scan_out[1]``                                        south   x = 87.23 to 87.32
=====================================================================  ======  ========================

Supply
------

The block's supply pins are its M9 straps, and the grid runs from them down through M8 to the slices' M5 straps and to the top's own M5 rails.
Each strap layer carries VDD and VSS by turns.

=========  ========  ========================  ===============================================================
layer      width     pitch of each net         position
=========  ========  ========================  ===============================================================
M9         1.6 um    5.4 um                    VDD at x = 6.48 + 5.4k, VSS 2.7 um east of each, full height
M8         0.64 um   10.8 um                   VDD at y = 11.34 + 10.8k, VSS at y = 16.74 + 10.8k, full width
M8         0.64 um   10.8 um, in each slice    VDD at y = b + 5.4 + 10.8k and VSS at y = b + 10.8 + 10.8k over
           row                                 the slice row whose south edge is b (19.44 and 116.64), the VSS
                                               strap at b + 43.2 left out, full width
M8         0.48 um   four in each slice row    VDD at b + 41.8 and b + 44.51, VSS at b + 43.51 and b + 47.2,
                                               around the middle of the slices (b + 44.01), full width
M5, top    0.216 um  5.4 um                    VSS at x = 2.43 + 5.4k, VDD 2.7 um east of each, outside the
                                               slices
M5, slice  0.216 um  5.4 um                    VSS at x = 2.472 + 5.4k, VDD 2.7 um east of each, in slice
                                               coordinates
=========  ========  ========================  ===============================================================

The row pitch of the slices is 97.2 um, nine strap pairs, so the M8 straps of the first row cross every slice at the same local heights: VDD at 2.7 um above its south edge and every 10.8 um, VSS at 8.1 um and every 10.8 um.
The slice's own IR-drop analysis takes its supply only at those 144 crossings of each rail, and leaves out the further straps of the slice rows.
It draws the power of one slice at line rate, one arrival per cycle all in one bank, which is the slice's worst case (specification, Memories).
The top's analysis draws that same power at every slice at once, so that its drop to each slice holds in the state in which the slice's own drop is computed.

The top's IR-drop analysis takes its supply from bumps on the M9 straps:

========================  ==================================================================================
item                      value
========================  ==================================================================================
rows                      8, 26.80 um apart, centred at y = 9.07 to 196.67
columns                   10, 43.2 um apart (eight M9 strap pairs)
VDD pad                   centred on the VDD strap at x = 28.08 + 43.2c
VSS pad                   centred on the VSS strap 8.1 um east of the column
rails by turns            each row alternates VDD and VSS along its columns, and the next row starts with
                          the other rail
pad                       16 um square, over three straps of its rail (the one under its centre and those
                          5.4 um to each side), each taken as 9 points 2 um apart along the pad
count                     40 VDD and 40 VSS
========================  ==================================================================================

Each rail so keeps the bump density of a 48 um square grid, and the bumps of both rails lie at like distances from every slice.
A chip bump or redistribution map that feeds the M9 straps less densely, or at other places, must be analysed again.

The specification's static IR-drop limit of 3% per rail is shared between the levels, since their drops add:

================  ======================================================  ==============================================  ======
level             supply taken at                                         drop to                                         limit
================  ======================================================  ==============================================  ======
``rps_slice``     the 144 crossings of each rail on its M5 straps         its cells and macros                            1.0%
``rps_top``       the bump points on M9                                   the middle of each slice's M5 straps, and the   2.0%
                                                                          top's own cells
both                                                                                                                      3%
================  ======================================================  ==============================================  ======

The sum is checked by ``make ir-sum`` on both levels' sign-off reports.
The 3% is counted from the bump points, and the drop in the package and in the chip's distribution above M9 is not in it.
The slice's analysis takes no supply from the further M8 straps of the slice rows, so its figures leave them out.
The measured drops of both levels, with their runs, are in the README (Targets and measured results).

Scan
----

``scan_en`` high selects the scan input of every scan flip-flop and opens every register clock gate, the ``axi_clk`` gate included, so the whole block shifts on ``clk``.
The SRAM macros are on no chain, and their port clocks stay gated by their enables.
The four reset synchronizer flip-flops are on no chain.
In functional mode ``scan_en`` must be held low, and the scan outputs then show the last flop of each chain.

=============  ===================  ================  =========  ================================================
chains         level                flops             inverts    order
=============  ===================  ================  =========  ================================================
2k             slice k, chain 0     2,136             no         by clock gate, in a greedy tour from
                                                                 ``scan_in[0]`` of the slice, split in two
2k + 1         slice k, chain 1     2,135             yes        continues the same tour
16             top, west half       1,922             no         by location, from the west end to the middle
17             top, east half       1,923             yes        by location, from the middle to the east end
=============  ===================  ================  =========  ================================================

Every scan flip-flop of the kit (``SDFH``) has an inverted output only and drives the next scan input from it, so a chain of an odd number of flops inverts.
The top's chains are serpentines of columns of about 100 flops, so they start and end at the south edge, and each chain's last flop drives its ``scan_out`` through a buffer.
The flop counts are those of the final databases, as the README gives them (Targets and measured results).
``scripts/scan_chains.py`` traces every chain of a netlist from ``scan_in`` to ``scan_out`` and prints its length and inversion.

The shift constraints set ``clk`` to 10 ns and give every data port 2.5 ns.
``make scan-shift`` shifts a flush pattern (0011 repeated), then all zeros, all ones and zeros again through every chain of the final databases in simulation, with both resets released, and checks every bit at every ``scan_out``.
No capture-mode constraints, test patterns or fault coverage figures are part of the design or the hand-off.

The table gives the chains of release 1.1.
From release 1.2 the spare flip-flops (two in each spare cluster) are on the chains too, stitched by location with the others, so every chain is longer and its inversion follows its new length.
In the build of b8e9760 the slice's chains held 2,173 flops (inverting) and 2,172 (not inverting), and the top's 1,952 and 1,953; the figures of release 1.2 will be those of its final databases.

Spare cells
-----------

From release 1.2 both levels hold spare cells for a late fix in metal only: 37 clusters in each slice and 30 at the top, each of two scan flip-flops, an XOR2, an AOI22, an OAI22, two NAND2, two NOR2, a buffer, two inverters and a tie-low cell (specification, Spare cells).
They are fixed, named with the prefix ``spare_c``, tied low at every input, and their flip-flops are clocked from the tree and on the scan chains.
Nothing at the boundary changes: ports, pins, outline, supply, clocks and budgets are those of release 1.1.
The spares appear in the hand-off netlists, DEF and GDS like any other cell, and their flip-flops add to the registers that the timing views and the power figure count.
``make spare-map`` writes the map of the spares of each level into ``build/spare_map``.

Conditions of use
-----------------

The window rules leave four conditions to the network and the NIC around the block.
Each was found by the design review or the model checking, and none is enforced or detected inside the block.

=================================================  =========================================================  ======================================
condition                                          what fails without it                                      source
=================================================  =========================================================  ======================================
A core reset must outlast every packet in flight.  A packet sent before the pull of an earlier packet         interface (Window rules), model
                                                   reached its sender, and arriving after the reset,          checking (Stale resynchronization
                                                   resynchronizes the row behind the sender's oldest          deadlock), design review M1
                                                   unacknowledged sequence, and the source stalls.
Pulls must not be lost on their way to the         A resend of an acknowledged packet is old and gives no     interface (Window rules), model
sender.                                            pull, so the acknowledgement is never repeated and the     checking (Lost pull), design review M2
                                                   source stalls.
A source must not restart its sequence numbers     A synchronized row is never resynchronized by an           interface (Window rules), design
far from its base while the core runs.             arrival, so the source's arrivals are old or beyond the    review T7
                                                   window, and it gets no pulls until the next core reset.
A sender must keep each packet within 103          A packet further ahead lands beyond the window, gives no   interface (Window rules)
sequences of its oldest unacknowledged one.        pull and is not recorded, so the base cannot pass it
                                                   until it is sent again.
=================================================  =========================================================  ======================================

Outside a core reset the block drops no pull, since ``pull_valid`` holds with ``pull_data`` unchanged until the transfer completes, so the second condition falls on the path beyond ``pull_``.
The arrival's distance field (sequence minus the sender's oldest unacknowledged sequence) must also be right, because an unsynchronized row takes its base from it.

Figures on typical-only SRAM views
----------------------------------

The kit's ``fakeregfile_128x64`` and ``fakeregfile_64x64`` macros have typical timing and power views only.
Every timing run applies them at each corner with a 10% early and late derate, and the power analysis adds 1.2 mW for each 128x64 and 0.8 mW for each 64x64 to what their Liberty gives.
Every figure that includes the macros is therefore an estimate:

=====================================================  =========================================================
figure                                                 rests on the macros' typical views
=====================================================  =========================================================
slice setup and hold at SS, TT and FF, both modes      yes
top setup and hold through the slices' views           yes, on paths that reach a macro inside a slice
flat timing across the hierarchy                       yes
Liberty views of both levels at SS, TT and FF          no arc passes a macro in the final netlists (Hand-off files)
power of the slice and of the top                      yes
static IR drop of both levels                          yes, through the power figure
latency and throughput in cycles                       no, from simulation of the RTL with the project's own
                                                       macro models
outlines, pins, DRC and LVS                            no, but the macros have no layout (see Hand-off files)
=====================================================  =========================================================

Hand-off files
--------------

``make handoff`` writes the hand-off files of both levels into ``build/handoff`` (``HANDOFF_DIR``) and then reads every file back.
It takes the final databases and layouts that ``make signoff`` built and the parasitics of the last sign-off run, and it builds no stage of the flow.
``make array-map`` writes the array map into ``array_map`` in the same folder, as the array map document describes.
None of these files is committed.

Each level has a folder of its own name, ``rps_slice`` or ``rps_top``, and every file in it begins with the level's name (``LEVEL`` below).

===================================  ==================================================================================
file                                 content
===================================  ==================================================================================
``LEVEL.gds``                        routed layout, the top's with the slices' layout in its ``rps_slice`` cell
``LEVEL.lef``                        abstract with the outline, signal pins on M4 and M5, supply pins on M5 (slice)
                                     or M9 (top), and obstructions
``LEVEL.v``                          final netlist without fill, decap and tap cells, the top's with ``rps_slice`` as
                                     a cell and the slice's with the macros as cells
``LEVEL.SS.spef``, ``TT``, ``FF``    parasitics of the final layout
``LEVEL.SS.lib``, ``TT``, ``FF``     timing model of functional mode, in the library ``LEVEL_SS``, ``LEVEL_TT`` or
                                     ``LEVEL_FF``
``LEVEL.func.sdc``, ``shift``        constraints of each mode as signed off, which source the sign-off script
``LEVEL.MODE.CORNER.sdc``            stand-alone constraints of each mode at each corner, six for each level
                                     (``rps_top.func.SS.sdc``, for example)
===================================  ==================================================================================

Beside the two folders, ``sources.txt`` gives the commit and the origin of each SPEF file, ``SHA256SUMS`` the checksum of every file in both folders, and ``logs`` the log of each session.

Layout
~~~~~~

The top's final stage streams each slice's layout into the top's GDS, so ``rps_top.gds`` is copied as it was signed off.
Its ``rps_slice`` cell must equal ``rps_slice.gds`` shape for shape, and a ``rps_slice`` cell that was streamed empty is filled from the slice's GDS.
Each cell of ``rps_top.gds`` is defined once.
The standard cells are taken from the kit's cell GDS, and the ``rps_slice`` cell refers by name to them and to the vias that both levels use instead of carrying copies of its own.
Every standard cell equals the kit's cell shape for shape, including the shapes that the kit's GDS itself holds twice in some of its cells.
The SRAM macros stand in both GDS files as empty cells named ``fakeregfile_128x64`` and ``fakeregfile_64x64``, because the kit gives them as LEF abstracts only.
The chip must merge its own memory layout into these cells before DRC and LVS.

Parasitics
~~~~~~~~~~

Each SPEF file is a copy of the parasitics that the sign-off run extracted from the final layout, and ``sources.txt`` names the file that it was copied from.
A corner for which sign-off wrote no parasitics is extracted instead with the platform's rules, as the level's final stage extracts, and ``sources.txt`` says so.
The three SPEF files of a level have the same content, because the kit has one set of extraction rules.
The top's files hold the top's own nets, and the nets inside the slices are in the slice's files.

Timing views
~~~~~~~~~~~~

Each Liberty view is written by ``write_timing_model`` in a session with its corner alone, since with several corners loaded every view takes the slow corner's clock-to-output.
The top's views are written with the slice's own view of the same corner.
The views model functional mode only.

The views are written from the functional constraints without port drivers or loads, because ``write_timing_model`` counts both into every arc, on top of the slew and load that the user then gives, which made the slice's fast clock-to-output about 7 ps late.

The top's views also leave out ``axi_clk``, ``axi_clk_out`` and the AXI4-Lite budgets that count from ``axi_clk_out``.
The model relates its checks only to clocks on the cell's ports, so with the generated clocks defined the registers on ``axi_clk`` would have no arcs and ``axi_clk_out`` would have an arc to itself.
Timed on ``clk`` through the clock gate instead, every AXI4-Lite port has its arcs to the rising edge of ``clk``, and ``axi_clk_out`` has an arc from each edge of ``clk``.
A setup check on these arcs ends at the next edge of ``clk``, 1.25 ns after the launch, where the register file captures at the next edge of ``axi_clk``, 2.5 ns after it.
The AXI4-Lite port is therefore timed pessimistically on the views.

An arc whose path passes an SRAM macro rests on the macro's typical-only view and is an estimate (Figures on typical-only SRAM views).
For each slice view, ``make handoff`` traces every port to and from the macros and prints the ports whose arcs pass one.
In the final netlists there are none, because no input of the slice reaches a macro and no macro reaches an output, and the top's only port paths through a slice are its scan chains.
The views are therefore not estimates on account of the macros, while the slack figures inside the slice are.

Constraints
~~~~~~~~~~~

Each mode's constraints are handed off in two forms:

=============================  =====================================================================================
file                           use
=============================  =====================================================================================
``LEVEL.MODE.sdc``             sign-off of the level, and timing of any layout of it, in a tool with the sign-off
                               script
``LEVEL.MODE.CORNER.sdc``      timing of this layout at one corner in any tool, such as the chip's own timing
=============================  =====================================================================================

A chip that times the block by its Liberty views needs neither, since the views carry the block's own arcs.

The signed-off constraints source the sign-off script (``/opt/signoff/sdc.tcl``) and take the reference of every port budget from its procedure ``at_mean_arrival``.
Once the clock tree is built, which the reading session declares by setting the Tcl variable ``clock_tree_built`` to 1, the procedure propagates the clocks, measures the mean clock arrival at the level's registers with the macros' clock pins left out, and returns the register clock pin nearest that mean as the budgets' ``-reference_pin``.
Before the tree the budgets count from ``clk`` itself.
These files therefore follow any layout, but a tool without the script cannot read them.

A stand-alone file is written by ``write_sdc`` in an OpenROAD session of one mode and corner.
The session reads the level's hand-off netlist, the corner's Liberty files of the cells and macros, for the top also the slice's abstract and view of that corner, and the corner's SPEF file, and then the signed-off constraints with ``clock_tree_built`` set.
Every value in the written file is resolved, the clocks are propagated, and each budget counts from the register clock pin that the procedure chose at that corner, named with ``-reference_pin``.
The file needs no post-processing, as it has no ``source`` line and no call of the sign-off script.
Its reference pins hold for this netlist and clock tree only, and the stand-alone files must be written again after an ECO.

Times are in ps and loads in fF in both forms, the units of the kit's Liberty files, and the stand-alone files have no ``set_units`` line.
The top's functional files set the OpenSTA variable ``sta_preset_clear_arcs_enabled``, so that the assertion of each reset is timed through the preset and clear pins of its synchronizer.
Another tool needs its own setting for these arcs.

Read-back
~~~~~~~~~

Each file is read back in a session of its own, and ``make handoff`` fails on any finding.

==========================  ==================================================================================
files                       read-back
==========================  ==================================================================================
GDS and LEF                 The GDS has the level as its only top cell, and only the macros' cells are empty.
                            Every standard cell equals the kit's, and no cell holds a shape or an instance
                            more often than its source does (the kit's cell GDS or the level's DEF, whose
                            router patches include a few duplicates).
                            The abstract's outline is the layout's, every pin lies on metal of its layer and
                            carries its name there, and every shape of the layout is under an obstruction or
                            a pin.
Liberty                     Each view reads without a warning, and its mean clock-to-output falls from SS to
                            TT to FF.
netlist and SPEF            Every cell of the netlist links to a timing view at SS, TT and FF, and every net of
                            each SPEF file is found in the netlist.
signed-off SDC              Each file reads onto the netlist at SS with the tree built and finds every object.
stand-alone SDC             The file has no ``source`` line, no path under ``/opt/signoff`` and no call of the
                            sign-off script. It reads in a fresh OpenSTA session onto the netlist, with the
                            corner's Liberty files and SPEF, and finds every object. Its worst setup and hold
                            slack, over every path and over the paths from the inputs and to the outputs, are
                            each within 0.5 ps of those with the signed-off file.
==========================  ==================================================================================

``make handoff-bad`` gives each of these checks a file with one fault, which the check must reject.

Specification
=============

The receive pull scheduler (Inari-RPS) is the part of an 800G multipath Ethernet NIC that decides when and on which fabric path each sender may send its next packet.
Senders spray packets across paths, each named by a 7-bit path entropy.
For every new packet that arrives, the scheduler updates the sender's sequence window, scores the path it came on by how late its packets land, and issues one pull that names the path on which the sender should send its next packet.

It takes one arrival and gives one pull per cycle at 800 MHz, with a latency of 12 cycles from arrival to pull when nothing contends.
It serves 2,048 sources through eight identical hardened slices of 256 sources each, under a top level that dispatches arrivals, merges and paces pulls, and holds an AXI4-Lite register file.
What is visible at the ports and registers is given in the interface document, which is the reference for verification.
This document gives the structure, the timing and the floorplan behind it.

Levels, clocks and modes
------------------------

=========================  ===================================================================================
item                       name
=========================  ===================================================================================
top level                  ``rps_top``
hardened partition         ``rps_slice``, eight instances ``u_slice_0`` to ``u_slice_7``
modes                      ``func`` (functional), ``shift`` (scan shift)
clocks in ``func``         ``clk`` 1.25 ns; ``axi_clk`` 2.5 ns, ``clk`` divided by 2; ``axi_clk_out`` on its port
clock in ``shift``         ``clk`` at 10 ns; the AXI4-Lite domain shifts on ``clk`` as well
resets                     ``rst_n`` (core domain), ``s_axi_aresetn`` (AXI4-Lite domain)
sizing parameter           ``PULL_QUEUE_DEPTH``, 16 to 40
=========================  ===================================================================================

Clocking
~~~~~~~~

Every clock comes from one root, the ``clk`` port.
``axi_clk`` is ``clk`` through a clock-gate cell whose enable is a divide-by-2 phase register, so both domains share the root and every path between them is timed as a synchronous path.
The gate's test enable is ``scan_en``, so in shift the AXI4-Lite domain is clocked at the ``clk`` rate.
The phase register is loaded only while both synchronized resets are asserted, and the gate enable is the phase ORed with that condition; the gate then passes every ``clk`` pulse, so the register file gets the edges that load its reset values while its master is also in reset.
The loaded phase blocks the pulse after the release, so the first period after a power-on reset is a full 2.5 ns.
The gate for ``axi_clk`` does not take the reset term that the register clock gates take, because that term would run ``axi_clk`` at 800 MHz during a core reset alone.
``axi_clk`` leaves the block on ``axi_clk_out``, and the AXI4-Lite port budgets count from that pin.

Register banks with a load enable are clock-gated through ``rps_clock_gate``, which ORs the reset of the registers behind it into the enable so that a gated register sees clock edges while its reset is held.
In the top's core domain that is the reset stage of the gate's region (see Resets).
Every clock gate takes ``scan_en`` as its test enable, except the SRAM port gates, which are not on any scan path.

Resets
~~~~~~

Both reset inputs are asserted asynchronously and released through a two-stage synchronizer, the core reset's clocked by ``clk`` and the AXI4-Lite reset's by ``axi_clk``.
The AXI4-Lite synchronizer runs on ``axi_clk`` because the register file's ready outputs leave reset high: released on a ``clk`` edge between two ``axi_clk`` edges, they would change 1.25 ns before the master samples them, against a 1.0 ns budget outside the block.
All functional registers use synchronous reset, because the kit's scan flip-flops have no asynchronous reset.
Only the four synchronizer flip-flops are asynchronous, and they stay out of the scan chains.
The AXI4-Lite domain takes its synchronized reset directly, and so do the core-domain copies of the configuration registers, which follow the register file.

Apart from the port gating and the ``axi_clk`` phase register, the synchronized core reset drives stage registers only.
It is registered once more in each region of the die, and every register and clock-gate enable of the region takes that stage's output:

==============================================  =============================  ====================================================
stage register                                  region                         resets
==============================================  =============================  ====================================================
``slice_rst_n``                                 top, no fence                  the slices, each of which registers it once more
``u_dispatch_reset``                            dispatcher strip               input skid, dispatch skid
``gen_arrival_channel[k].u_arrival_reset``      channel west of slice k        arrival channel skid k
``g_lane[k].u_channel_reset``                   channel east of slice k        pull channel skid k
``u_merge_reset``                               merge and pacer strip          merge input skids, round robin, pacer, output skid
``u_config_reset``                              register file strip, no fence  core side of the register file, except the copies
==============================================  =============================  ====================================================

One synchronizer output that reaches every register and clock-gate enable of a die about 450 um wide within one cycle needs a buffer tree across the die, whose long wires break the slew limit and miss the cycle.
The stage of each fenced region is placed in that fence, so that the synchronizer drives a few stage registers and each stage drives short wires only.
The stage registers share one input, and synthesis is told to keep them apart, because it would otherwise merge them into one register with the whole fan-out.

Edges are counted as in the interface document (Clocks and resets).
On release the synchronizer output rises at edge 2, every stage of the top at edge 3, and the slices' own stages at edge 4.
The top's registers therefore leave reset one cycle after the synchronizer, and one cycle ahead of the slices' registers.
That cycle adds no latency at any port, because ``arr_ready`` waits for ``core_ready``, which only rises after the slices' 128-cycle table clear, and no pull can leave before an arrival has been taken.

Every ready and valid output at the top's ports is ANDed with the synchronizer output of its domain, not with a stage, because that output asserts asynchronously, so no transfer completes on an edge at which its reset is asserted.
The constraints bound the path from ``rst_n`` to the ports and to the stage registers by a maximum delay of one ``clk`` period.
When ``rst_n`` falls, the stages take the reset at edge 1, the top's registers clear at edge 2 and the slices' at edge 3, provided that the fall reaches the stages before edge 1.
If ``rst_n`` falls less than that path's delay before edge 1, each of these moves one edge later, while the port gating still acts at once.
In the cycle between the stages taking the reset and the top's registers clearing, the top's regions still run, but the port gating holds the input skid's valid and the output skid's ready low, so nothing is taken from ``arr_`` or given to ``pull_``, and what moves inside is cleared at the next edge.

The core side of the register file takes its own stage like every other region.
This keeps the rules between the two domains, because the register file sees the core reset only through ``core_ready``, and ``core_ready`` and the diagnostic result clear together with the top's registers, one edge before any slice register.
A slice word or diagnostic result that the register file takes while ``core_ready`` is high therefore holds values from before the reset.
A diagnostic request sent at the edge at which the stages take the reset is cleared with the slice two edges later, so no answer to it arrives after the reset.
On release the core side leaves reset one edge before the slices, whose ``stat_ready`` and ``stat_diag_valid`` are still held low.
Gating ``core_ready`` with the synchronizer output instead would put an asynchronous assertion on a path into the AXI4-Lite domain.

The core side sends a diagnostic request to a slice only while ``core_ready`` is 1, and drops a request that waits while ``core_ready`` is 0.
The register file ends every read that meets ``core_ready`` at 0 with an error, and a slice ignores a request while its ``stat_ready`` is 0.
Without that term, a DIAG_REQUEST write that the register file takes with ``core_ready`` still at 1 just after a short ``rst_n`` pulse would reach the core side after its release, while every ``stat_ready`` is still 0, and be sent to a slice that ignores it, so every later diagnostic read would stay busy until the next core reset.

The outcome of each reset alone is given in the interface document.

Data flow
---------

Data flows west to east.

.. code-block:: text

   arr_ --> input skid --> hash, dispatch skid --+--> north row bus --> arrival channel skid k --> slice k (0..3)
                                                 +--> south row bus --> arrival channel skid k --> slice k (4..7)

   slice k --> pull channel skid k --> merge input skid k --> round robin --> pacer --> output skid --> pull_

Every register stage on a valid/ready path between levels is a two-entry skid buffer, so every ready is registered and a full stream moves one transfer per cycle.
The dispatcher sends each arrival on its row's bus with a valid bit for each slice of the row.
Each slice has its own arrival channel skid in the channel west of it, so the long wire of the row bus runs between two top-level registers and every slice input comes from a register a few micrometres away.
The ready of the dispatch skid is the registered ready of the channel skid that the arrival is for.
The merge arbitrates the eight merge input skids round robin, and the pacer lets a pull into the output skid only while its token bucket holds a whole pull.

Latency budget
~~~~~~~~~~~~~~

Latency is counted in rising edges of ``clk`` from the edge at which the arrival transfer completes to the edge at which its pull transfer completes.

====  ==================================================================================  ==============
edge  stage                                                                               level
====  ==================================================================================  ==============
0     arrival captured in the input skid                                                  top, west
1     source hashed, captured in the dispatch skid                                        top, west
2     arrival channel skid of the slice                                                   top, channel
3     slice input skid; its head drives the bitmap read address                           slice, west
4     admission; the bitmap macros register the read address (W1)                         slice
5     read data registered after bank select and half-row merge (W2)                      slice
6     forward, resynchronization and window update registered (W3)                        slice
7     entropy picked, pull written to the pull queue                                      slice
8     queue head to the slice output skid                                                 slice, east
9     pull channel skid                                                                   top, channel
10    merge input skid                                                                    top, east
11    round robin and pacer, pull captured in the output skid                             top, east
12    pull transfer completes                                                             port
====  ==================================================================================  ==============

That is 12 edges of the 13 allowed, with one spare.
The read data is registered at edge 5 because a macro read (218 ps in its typical-only view, 240 ps with the 10% derate) followed by the window update does not fit one cycle.

Slice
-----

========================  ====================================================================  ===================================
unit                      job                                                                   state
========================  ====================================================================  ===================================
window                    row read, forward, resynchronize, classify, update, write back        bitmap store, 4 x 128x64 macros
lag                       lag sample, score average, returned count, bytes, lagging flag        path table A, 1 x 64x64 macro
picker                    round robin over 128 entropies, issued count                          128 flags; path table B, 1 x 64x64
pull queue                pending pulls until the top takes them                                ``PULL_QUEUE_DEPTH`` x 48 flops
control                   table clear, admission credits, diagnostic read, status words         flops
========================  ====================================================================  ===================================

Window pipeline
~~~~~~~~~~~~~~~

The arrival at the head of the slice input skid drives the read address and read enable of the two macros of its bank.
It is admitted at the next edge (W1) when the table clear is done, no diagnostic token takes the slot, and the admission credit count is above zero.
The macros register the address at that edge.
At W2 the read data of the addressed bank is registered as one 128-bit row.
Between W2 and W3 the row is replaced by the newest of the three rows held in W3, W4 and W5 that belongs to the same source, then resynchronized if bit 0 is set, then classified and updated by the window rules.
The longest path of the slice runs here: forward select, a 24-bit subtraction, a 104-bit bit test, a run-length count from bit 0 and a 104-bit shift.
W3 holds the updated row, and it is written to both macros of the bank at the next edge when the arrival was new or the row was resynchronized.
W4 and W5 hold the two rows before it, for forwarding only.

A row read at edge *e* misses the writes of the three arrivals before it: the writes of arrivals *n*-1 and *n*-2 come later, and the write of arrival *n*-3 lands on edge *e* itself, for which the macro returns wrong data.
The three-row forward covers exactly these.

Bitmap store layout (one bank per half of the sources, rows = ``source[9:3]``):

================  =================  ===================================
macro             bank (source[10])  word
================  =================  ===================================
``u_bitmap_0_0``  0                  bitmap[63:0]
``u_bitmap_0_1``  0                  {base[23:0], bitmap[103:64]}
``u_bitmap_1_0``  1                  bitmap[63:0]
``u_bitmap_1_1``  1                  {base[23:0], bitmap[103:64]}
================  =================  ===================================

Lag pipeline and path table A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

W3 is the request stage (A0) of path table A, with the arrival's entropy, sample, length and whether it gives a sample.
The macro registers row ``entropy[6:1]`` at the next edge (A1), and the read word is registered at A2.
Between A2 and A3 the 64-bit word is replaced by the newest pending word of the same row from A3, A4 or A5, matched on ``entropy[6:1]``, so that two entropies sharing a row see each other's updates.
The entry of half ``entropy[0]`` is updated, and A3 writes that half under the write mask while it keeps the whole 64-bit word for forwarding.
The lagging flag is written from A3, on the same edge as the table.

Picker and path table B
~~~~~~~~~~~~~~~~~~~~~~~

Between W3 and the queue write the picker chooses the entropy of a pull in one cycle from two 128-bit priority encoders, one over the candidates after the previous pick and one over all candidates.
The pick is registered with the pull in the queue and in B0, the request stage of path table B, which has the same three-stage read, forward and masked write as table A and adds one to ``issued``.

Pull queue and admission
~~~~~~~~~~~~~~~~~~~~~~~~

The pull queue is a first-in first-out store of ``PULL_QUEUE_DEPTH`` pulls in flip-flops, each entry behind its own clock gate.
The admission credit count starts at ``PULL_QUEUE_DEPTH``, falls by one at each admission, and rises by one when a pull leaves the queue or when an admitted arrival ends in W3 without a pull.
An arrival is admitted only while the count is above zero, which is the same as requiring more free queue entries than arrivals in flight.
The rule is applied where the input skid feeds the window pipeline, so arrivals already held in the skid never overrun the queue, and no pull is ever dropped.
With the queue draining at one pull per cycle the count stays high, and the pipeline admits one arrival per cycle.

Table clear
~~~~~~~~~~~

After the slice's reset is released, a counter walks rows 0 to 127 and writes every bitmap macro (bit 0 set in half 0, zero in half 1) and rows 0 to 63 of both path tables (zero).
The slice holds ``arr_ready`` and ``stat_ready`` low through reset and these 128 cycles.

Diagnostic read
~~~~~~~~~~~~~~~

A diagnostic request waits for the next admission slot, where it enters W1 as a token in place of an arrival.
At W3 it requests a read of table A, and at the pick stage a read of table B, each through the forward path and each writing nothing.
The two entries are captured as they pass A3 and B3, and ``stat_diag_valid`` pulses with both.

Status words
~~~~~~~~~~~~

The counters are updated from W3 and the queue write.
``cfg_stat_select`` is registered, and the selected word is registered on ``stat_data``.

Top level
---------

The dispatcher hashes ``source`` to a slice as the interface document gives, and the hash is a bijection between sources and (slice, row) pairs, so every slice owns exactly 256 sources.
The merge's round-robin pointer moves past each winner.
The pacer's bucket is 16 bits wide, and the sum is formed in 17 bits and limited before it is stored, so a full bucket at the largest burst cannot wrap.

The register file runs on ``axi_clk`` at the south edge.
Configuration registers are copied into the core domain by one register stage and reach the slices through one more.
Slice words are read through a registered select in the core domain, each slice's own two-stage select, and a registered 8-to-1 return, and the register file waits a fixed 8 ``axi_clk`` cycles before it answers.
A diagnostic request is sent to one slice as a one-cycle pulse in the core domain, and the result is held in the core domain until the register file takes it.

Memories
--------

The 256x128 single-port macro that the plan first assumed is withdrawn, and the build removes its views from the run-time copy of the platform.
A project check fails if any netlist of either level holds it.

==================  ============  ===========================  =========================================================
logical array       words x bits  macros                       split
==================  ============  ===========================  =========================================================
bitmap store        256 x 128     4 x ``fakeregfile_128x64``   bank = ``source[10]``; half 0 = bitmap[63:0], half 1 = {base, bitmap[103:64]}
path table A        128 x 32      1 x ``fakeregfile_64x64``    row = ``entropy[6:1]``, half = ``entropy[0]``, masked write
path table B        128 x 32      1 x ``fakeregfile_64x64``    as A
==================  ============  ===========================  =========================================================

Each macro serves one read-modify-write stream with one read and at most one write per cycle.
The wrappers ``rps_sram_128x64`` and ``rps_sram_64x64`` gate ``rclk`` with the read enable and ``wclk`` with the write enable, because the macros' Liberty charges 1.345 pJ on every edge of each clock pin, and only the addressed bank is enabled.
Free-running clocks would draw 2 pins x 2 edges x 1.345 pJ x 800 MHz = 4.3 mW a macro, 3.6 times the estimate in the power budget.
When all traffic goes to one slice and one bank, the two path table macros and the two macros of the bank read and write in every cycle and draw that much each, so the slice's power and IR-drop analysis averages over 1000 cycles of the bench's ``one_slice`` run in which slice 0 takes one arrival per cycle, all in bank 0, with ``pull_ready`` high.

The kit's behavioural models of both shapes are single-port and OR their writes, so the project has its own two-port models with the LEF's pin names.
They honour the write mask, and they return the inverted stored word for a read of an address written on the same edge and for a read without its enable, so that a missing forward fails the testbench in a two-state simulator.
The macros have typical timing views only, which carry a 10% derate in every timing report; figures that rest on them are estimates.

Timing
------

=========================  =====================================================================================
item                       value
=========================  =====================================================================================
setup corner               SS, 0.63 V, 100 C, maximum RC
hold corners               FF, 0.77 V, 0 C, minimum RC, and SS
power corner               TT, 0.70 V, 25 C
on-chip variation          5% early and late on cells and nets; 10% on the SRAM macros
uncertainty                40 ps setup, 8 ps hold, both modes
``arr_`` budget            560 ps outside the block, input and output
``pull_`` budget           625 ps outside the block, input and output
``s_axi_`` budget          1.0 ns outside the block against ``axi_clk_out``
scan shift                 100 MHz; 2.5 ns on every port
SLVT share                 at most 25% of the instances at each level
=========================  =====================================================================================

The slice's ports are timed against budgets that follow from the top: every slice input comes from a top-level skid register in the channel beside it, and every slice output goes to one, so one set of budgets serves all eight instances.

Power and IR drop
-----------------

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add: 1.0% inside the slice, from its M5 straps, and 2.0% at the top from the supply bumps to the slice's M5 straps.
The top's M8 straps cross each slice every 2.7 um, in pairs of one rail, VDD and VSS by turns, and the slice's IR analysis is fed only at the crossings of one set of them, VDD at 2.7 um above the slice's south edge and VSS at 8.1 um, each every 10.8 um, so the drop along the slice's M5 between those via stacks is counted in the slice's share and the further straps only lower it.
The top's analysis takes each slice as one load at the middle of its M5 straps, so the top's figure also holds the via stacks and the M5 from the crossings nearest that middle; four narrower M8 straps, two of each rail, cross each slice within 3.2 um of its middle for that reason.
That load is the slice's own sign-off power, at line rate in one bank, at every slice at once: a slice's drop adds to the top's drop to that slice only when both are computed in the same state, and sign-off gives all copies of a hardened block one load.
Since the eight slices share one arrival per cycle, at most one of them draws that much at a time, so the top's figure bounds every state of the block.
Each row of supply bumps carries VDD and VSS by turns, so that the bumps of both rails lie at like distances from the slices, and each bump's pad lies over three M9 straps of its rail.
The macro powers of 1.2 mW for each 128x64 and 0.8 mW for each 64x64 are estimates added to what their Liberty gives.

Floorplan
---------

Slice floorplan
~~~~~~~~~~~~~~~

The slice is a rectangle at 54% starting utilization (cells and macros over the core area).
The four bitmap macros stand in two stacks of two in the western half, half 0 of both banks in the west stack and half 1 in the east stack, so that each half of a W3 row is written into one stack only.
The macros' pins are all on their west edge, so the west stack is mirrored (MY) and the two stacks face each other across a channel that holds the window unit.
The two macros of the east stack stand 4.32 um apart, because some 270 wires run from the window channel to the lag unit and no horizontal layer crosses a macro.
The two path table macros stand as one stack east of centre, pins facing west toward the lag unit, which lies between the two stacks.
They stand about 8.1 um apart for the wires, clock nets among them, that pass between the picker and the pull queue.
The slice has no fences, and the placer puts the picker in the rows below the lag unit and the path table stack, and the pull queue in the rows east of that stack and beside it.
Arrival pins are on the west edge below the west stack, pull pins on the east edge, and the ``cfg_``, ``stat_`` and ``scan_`` pins with ``clk``, ``rst_n`` and ``scan_en`` on the south edge.
Signals are routed on M2 to M5 and the clock tree on M4 and M5.
The power grid is M1 and M2 followpins with M5 straps, VDD and VSS by turns every 2.7 um, and its pins are the M5 straps, so M6 and M7 stay free above the slice for the top's routing.
Every macro's west edge stands on the 5.4 um strap step, so a VDD strap crosses each macro 0.09 um from the middle of its supply pins and a VSS strap 2.7 um to each side of it.
The macros' M4 supply pins are joined to the M5 straps by one row of bar cuts.
Macros stay in R0 or MY.

Top floorplan
~~~~~~~~~~~~~

The eight slices stand in two rows of four, all in R0, with channels of at most 10 um.
The dispatcher strip is on the west edge, the merge and pacer strip on the east edge, and the register file strip along the south edge, in a rectangle near 2.2:1, wider than tall, whose north row of slices meets the north edge of the core.
Each arrival channel skid is fenced in the channel west of its slice, beside the slice's arrival pins, and each pull channel skid in the channel east of it, beside the pull pins.
The dispatcher and the merge fill the edge strips between the two rows' skids.
The row pitch is a whole multiple of 10.8 um, so that the top's M8 straps cross every slice at the same local heights.
Signals are routed on M2 to M7 and the clock on M4 to M7, and only M6 and M7 are free over a slice.
The router takes the row buses and the pull buses east along the channel between the rows on M2, M4 and M6, and over the slices on M6 and M7.
The configuration broadcast runs from the register file strip along the south edge and then north over the south row on M7 to the north row's ``cfg_`` pins, which face the channel between the rows.
The north row's status return leaves along that channel.
Power straps on M8 and M9 are dropped to the slices' M5 straps and to the top's own M5 rails.

Size
----

A slice synthesizes to 18,867 instances at ``PULL_QUEUE_DEPTH`` 40, its six macros included, and the top to 13,080, each slice counted as one (run record "Slice synthesis and the pull queue depth", commit d08897b, and the run table in Runs, commit ddc6200).
The first estimate was about 24,000 a slice and 16,000 at the top.
Each step of eight queue entries adds about 800 instances, so 40, the end of the accepted range, is the depth nearest 24,000, and the slice stays about 5,100 instances short of it.
No logic was added to reach the estimate.
The top has no sizing parameter, and its count, that of its skids, merge, pacer and register file, lies within the first estimate's range of 10,000 to 16,000.

The outlines and margins follow from these counts and from the floorplan rules above:

============================  ==================  ==========================================================================
item                          value               derivation
============================  ==================  ==========================================================================
slice cells                   2,898.4 um2         synthesized cells, each flip-flop at the size of its scan twin
slice macros                  1,591.7 um2         4 x 8.36 x 33.6 um and 2 x 8.36 x 28.0 um
slice core                    96.88 x 85.86 um    cells and macros divided by 0.54, shaped near 100:88, the height in double
                                                  rows (0.54 um) and the width in sites (0.054 um)
slice outline                 99.04 x 88.02 um    core and a 1.08 um margin on each side, 8,717 um2, inside the limit of
                                                  8,540 to 8,850 um2
window channel                29.44 um            the east stack at 28 um plus a macro width from the core's west edge,
                                                  rounded up to the 5.4 um strap step
rows below the bitmap stacks  18.65 and 14.33 um  west and east stack, at least 14 um so that the rows get taps
lag unit rows                 18.64 um            the path table stack at least 15 um east of the east bitmap stack and
                                                  east of 55% of the core width, on the strap step
slice after routing           61%                 5,104 um2 of cells and macros in the core (run record "Third pass",
                                                  commit 2b0cfde)
column pitch                  107.136 um          slice width and 8 um, rounded up to the 0.432 um grid of the M4 and M5
                                                  tracks and the sites, which leaves 8.10 um between the slices of a row
row pitch                     97.2 um             slice height rounded up to whole 10.8 um strap pairs (nine), which
                                                  leaves 9.18 um between the rows
west strip                    10.15 um            10 um of core west of the slices, the slices' edge on the 0.432 um grid
east strip                    20.03 um            20 um of core east of the slices, the core's edge on the site grid
south strip                   18.36 um            die height for 2.2:1, less two slice heights, the row channel and the
                                                  margin, rounded to double rows of 2.16 um
top outline                   452.79 x 205.74 um  2.20:1, 93,157 um2, inside the limit of 95,000 um2
slices in the top's core      76%                 8 x 8,717 um2 in 450.63 x 203.58 um
============================  ==================  ==========================================================================

The slices keep rows 1.08 um away, so 5.94 um of rows remain in each channel between the slices of a row and 7.02 um between the rows.

Spare cells
-----------

Both levels hold spare cells, so that a functional fix found late can be made in the metal layers alone.
They stand in clusters, each of the cells below, all in the LVT flavour.

============  =====  ============================================================================
cell          count  use in a fix
============  =====  ============================================================================
``SDFHx1``    2      a flag or a counter bit, the design's own scan flip-flop (``QN`` only)
``XOR2x1``    1      a counter bit or a compare
``AOI22x1``   1      a 2:1 select with one of the inverters, since the library has no multiplexer
``OAI22x1``   1      an enable or a select of the other polarity
``NAND2x1``   2      an enable or a qualifier
``NOR2x1``    2      an enable or a qualifier
``BUFx2``     1      a delay or a repeater
``INVx2``     2      a polarity, or the select of the AOI22
``TIELOx1``   1      ties every input of the cluster low
============  =====  ============================================================================

The mix is chosen for the fixes that this design is most likely to need, in enables, selects, small counters and flags, and a cluster covers 1.78 um2.
Drives are x1 and x2 only, since the dont-use list bars the smaller sizes.
The flip-flops take LVT, the flavour of the design's flip-flops, and the gates take it too: a fix reaches a spare over a longer wire than synthesized logic would have, so it needs the faster gate, and an idle cluster leaks about 17 nW at TT, flip-flops included.
No spare is SLVT.

Every input of a cluster is tied low by its own tie cell, and the gates' outputs stay open.
The flip-flops' ``D`` is tied low too, and their clock, scan enable and scan path are those of any register:

* The clock is ``clk`` before the tree is built, so the tree builder balances the spares like every other register. A metal-only change cannot rebalance the tree, and a leaf net that gained a flip-flop and its stub later would lose the skew that sign-off verified.
* The flip-flops are stitched into the scan chains by location with the other scan flip-flops. A spare that a fix takes into use keeps its scan path, so the chains need no new stitching in metal, and every spare flip-flop is shifted at manufacturing test.

The place stage inserts the clusters before global placement, as fixed cells (``FIRM``), so that the placer and every later repair and legalization work around them.
Global placement, detailed placement and the resizer take ``FIRM`` and ``LOCKED`` alike as fixed.
Every instance and net of a cluster is named ``spare_c`` with the cluster's number, such as ``spare_c12_nand2_0``, the tie cell ``spare_c12_tielo`` and its net ``spare_c12_tie``.
The synthesized netlists, the testbench, coverage and mutants do not see the spares.

A region gets 2% of its cell area before placement in clusters, and at least one.
In the slice the clusters stand on a grid of near-square tiles over the core, without the tiles whose centre falls on a macro, its halo or the first 2 um in front of its pins, and the grid is the coarsest that leaves the region's count.
Each cluster takes the free place in the rows nearest its tile's centre.
At the top each fence gets its own clusters on such a grid: the dispatcher, each arrival and pull channel skid, and the merge and pacer strip.
The clusters join no fence's group, since fixed members of a group stopped the ECO's legalization (DPL-0017), and a fixed cell stays inside its fence without one.
The spare-cell map finds a cluster's fence by its place.
The register file strip has no fence.
The placer puts the register file below the two middle columns of slices, beside the AXI4-Lite pins, and 458 of the 479 cells of the configuration registers (``u_core_config``) with it, while the other 21 stand in the channel between the rows beside the north row's ``cfg_`` pins.
The strip's clusters therefore stand in a row under those two columns.

================================================  =============  =============
figure                                            ``rps_slice``  ``rps_top``
================================================  =============  =============
clusters                                          37             30
spare cells (flip-flops)                          481 (74)       390 (60)
spare area                                        65.8 um2       53.4 um2
cell area at placement without spares             2,984 um2      2,349 um2
spare area over that cell area                    2.2%           2.3%
utilization after routing without / with spares   61.4% / 62.3%  --
farthest logic cell from a cluster                12.8 um        see below
================================================  =============  =============

The slice's figures come from the layout of commit b8e9760 (``make slice-views``, then ``make spare-map`` and ``signoff run signoff/rps_slice.toml``), and the top's from its clock tree stage at the same commit (``make top-cts``, then ``make spare-map LEVEL=rps_top ODB=build/rps_top/4_cts.odb``).
The cell areas without spares are those of the placed databases that ``make slice-place`` and ``make top-place`` built at ae01165, and utilization counts cells, taps and macros over the core, as sign-off does.
At the top one cluster serves each channel skid, whose fence holds 52 to 75 um2 of cells at the clock tree stage, so the skids stand at 2.4% to 3.4% of their cells, the merge at 1.7%, the register file strip at 1.8% and the dispatcher at 1.0%.
Every logic cell of a channel skid lies within 14.5 um of its fence's cluster, of the merge within 11.1 um and of the register file strip within 17.1 um, while the dispatcher's single cluster stands in the middle of a fence 71 um tall and reaches its farthest cell at 35.7 um.

``make spare-map`` reads the final database of each level and writes the map of its spares into ``build/spare_map``: each cluster's region, place and cells, and the totals of each region and level.
The slice's regions are its rows below the lowest macro and the three bands of rows between the macro stacks (window channel, lag channel and east rows), and the top's are its fences and the register file strip.
The map fails when a region has no cluster, when an input of a spare is not tied (a flip-flop's clock, scan enable and scan input must be connected), when a spare is not fixed, or when a cluster of the top stands outside its region.
``make spare-map-bad`` shows it rejecting copies of the final databases with the clusters of one region removed and with one input cut from its tie, and ``make signoff`` runs both.

Model checking
--------------

The window protocol and the read-modify-write pipelines were model checked before the window RTL was written, with the results in the model checking document.
The pipeline model confirms that the three-row forward by source and the three-word forward by table row lose no update and never use a read that meets its own write, and that a whole-word table write would serve as well as the masked half.
The protocol model found two ways in which a source stalls under the window rules: a packet left in flight across a core reset resynchronizes its row behind the sender, and a lost pull is never repeated.
Both rest on the plan's rules, which give old arrivals no pull and resynchronize only unsynchronized rows, so the interface states them as conditions on the surroundings.
A receiver rule that moves a synchronized row's base up to sequence minus distance whenever that lies ahead removes the first stall in the model; it is not in this design.

Verification
------------

A Python reference model of the whole block gives the expected pulls, counters and register values.
Two Murphi models check the window protocol and the window read-modify-write pipeline with both path tables.
The top-level testbench is self-checking against the interface document and the reference model, and it tests the slices where they stand.
Its runs are listed with the testbench.

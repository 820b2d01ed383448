Interface
=========

This is what is seen at the ports and registers of ``rps_top`` and of its hardened partition ``rps_slice``.
Numbers are decimal unless written as hexadecimal (``0x``).
Times are in cycles of ``clk`` (1.25 ns) unless the AXI4-Lite clock is named.

Clocks and resets
-----------------

=================  =====  ===================================================================================
port               dir    description
=================  =====  ===================================================================================
``clk``            in     core clock, 800 MHz
``rst_n``          in     core reset, active low, asserted asynchronously, released after two ``clk`` edges
``s_axi_aresetn``  in     AXI4-Lite reset, active low, asserted asynchronously, released after two ``axi_clk`` edges
``axi_clk_out``    out    AXI4-Lite clock, ``clk`` divided by 2; the register master runs on it
=================  =====  ===================================================================================

``axi_clk`` is ``clk`` gated on every second cycle, so its rising edges coincide with rising edges of ``clk``, and its high phase is that of ``clk`` (625 ps in every 2.5 ns, a 25% duty cycle).
It runs at 400 MHz whenever at least one of the two resets is released.
While both resets are asserted (power-on), ``axi_clk`` passes every ``clk`` pulse, so the register file sees edges that load its reset values while its master is also in reset.
At the ``clk`` edge at which the first of the two synchronized resets is released, ``axi_clk`` has a rising edge, the next ``clk`` pulse is blocked, and the period is 2.5 ns from there on.
A reset of one domain alone never changes the period or the phase of ``axi_clk``.
In scan shift (``scan_en`` high), ``axi_clk`` equals ``clk``.

The core reset is released on a rising edge of ``clk`` and the AXI4-Lite reset on a rising edge of ``axi_clk``.

Every ready and valid output at the ports is forced low while its domain's reset is asserted, from the moment the reset input falls, so no port completes a transfer on an edge at which its reset is asserted.

The core reset's timing at the ports is counted in rising edges of ``clk``, edge 1 being the first after ``rst_n`` changes.
On a release the synchronizer takes the change at edge 1.
On an assertion its output falls at once, and the register stages that carry it to the core domain normally take it at edge 1.

=======================  ======================================================  ==========================
output                   after ``rst_n`` rises                                   after ``rst_n`` falls
=======================  ======================================================  ==========================
``arr_ready``            rises at edge 133, so the first arrival is taken at     low at once
                         edge 134
``pull_valid``           low until the pull of the first arrival                 low at once
STATUS.core_ready        rises at edge 133                                       falls at edge 2
AXI4-Lite outputs        not affected                                            not affected
``axi_clk_out``          as above                                                as above
=======================  ======================================================  ==========================

The table clear writes its last row at edge 132, and ``arr_ready`` rises one edge later because it follows the registered STATUS.core_ready.

The counts after ``rst_n`` falls hold when the fall reaches the stages before edge 1.
The constraints bound the path from ``rst_n`` to the stages by a maximum delay of 1250 ps, one period of ``clk``.
When ``rst_n`` falls less than the path's delay before edge 1, the stages take it at edge 2 instead, and every count after the fall moves one edge later (STATUS.core_ready then falls at edge 3).
The port gating alone acts at once, within the same maximum delay.

Arrival port
------------

=================  =====  =====  ======================================================
port               dir    width  description
=================  =====  =====  ======================================================
``arr_valid``      in     1      an arrival descriptor is offered
``arr_ready``      out    1      the block accepts it on this edge (registered)
``arr_data``       in     64     arrival descriptor
=================  =====  =====  ======================================================

A transfer completes on a rising edge of ``clk`` at which ``arr_valid`` and ``arr_ready`` are both high.
``arr_ready`` is low from the assertion of ``rst_n`` until STATUS.core_ready rises, one edge after the table clear that follows the release has written its last row in every slice (see Clocks and resets), and while the arrival path is full.
It does not depend on ``arr_valid`` in the same cycle.
``arr_valid`` may fall before its transfer completes.
One arrival per cycle is accepted for as long as pulls can leave.

Arrival descriptor:

=========  ============  ============================================================================
bits       field         meaning
=========  ============  ============================================================================
10:0       source        sending source, 0 to 2047
34:11      sequence      packet sequence number, modulo 2\ :sup:`24`
41:35      entropy       path entropy the packet came on, 0 to 127
55:42      length        packet length in bytes
62:56      distance      sequence minus the sender's oldest unacknowledged sequence, 0 to 127
63         reserved      ignored
=========  ============  ============================================================================

Pull port
---------

=================  =====  =====  ======================================================
port               dir    width  description
=================  =====  =====  ======================================================
``pull_valid``     out    1      a pull descriptor is offered (registered)
``pull_ready``     in     1      the transmit side takes it on this edge
``pull_data``      out    48     pull descriptor (registered)
=================  =====  =====  ======================================================

Once ``pull_valid`` is high it stays high, with ``pull_data`` unchanged, until the transfer completes, unless ``rst_n`` asserts.

Pull descriptor:

=========  ============  ============================================================================
bits       field         meaning
=========  ============  ============================================================================
10:0       source        source whose arrival caused the pull
17:11      entropy       path entropy on which the source is asked to send its next packet
41:18      base          the source's acknowledged base after this arrival was taken in
47:42      advance       how far the base moved on this arrival, saturated at 63
=========  ============  ============================================================================

Window rules
------------

Every source has one row in one slice, made of a 24-bit base and a 104-bit bitmap.
Bit *i* of the bitmap stands for sequence base + *i*.
A synchronized row always has bit 0 clear.
After a core reset every row is unsynchronized, which is marked by bit 0 set.

An arrival at an unsynchronized row first resynchronizes it: the base becomes sequence minus distance and the bitmap becomes zero.
The arrival is then taken in as below, at offset equal to its distance, so a distance of 104 to 127 synchronizes the row and is counted as beyond, with no pull and no sample.
A synchronized row is never resynchronized by an arrival, so a source that restarts its sequence numbers far from its base gets no pulls until a core reset.

The rules assume three things of the network and the NIC around the block, and a source stalls where any fails.
A core reset must outlast every packet in flight: a packet sent before the pull of an earlier packet reached the sender, and arriving after the reset, resynchronizes the row behind the sender's oldest unacknowledged sequence.
Pulls must not be lost on their way to the sender, because an old arrival gives no pull and so never repeats the acknowledgement.
A sender must keep each packet within 103 sequences of its oldest unacknowledged one, because a packet further ahead is beyond the window and is not recorded.

For a synchronized row, offset = (sequence - base) modulo 2\ :sup:`24`, and the arrival is exactly one of:

==============  =====================================  ===========  ===================================================
class           condition                              pull         row update
==============  =====================================  ===========  ===================================================
old             offset bit 23 set                      none         none
beyond          offset 104 to 2\ :sup:`23` - 1         none         none
duplicate       offset 0 to 103, bitmap bit set        none         none
new             offset 0 to 103, bitmap bit clear      one          bit set; if offset is 0, the base advances
==============  =====================================  ===========  ===================================================

For a new arrival at offset 0, the base advances by *r*, the number of consecutive set bits from bit 0 upward after the arrival's bit is set, and the bitmap shifts down by *r*.
The pull carries the base after the update and *r* saturated at 63 (0 for a new arrival at any other offset).

Arrivals of one source are taken in exactly in the order in which they were accepted at ``arr_``.
Two arrivals of one source in consecutive cycles are handled as if the first had been written back before the second was read.

Lag rules
---------

The lead sequence of a row is base + *h*, where *h* is the highest set bit of the bitmap before the arrival is taken in, or base - 1 when the bitmap is empty.
The lag sample of an arrival is (lead - sequence) as a signed 24-bit number, limited to 0 to 255.
Old, duplicate and new arrivals give a sample.
Beyond-window arrivals give none.
For an arrival at an unsynchronized row, the lead is taken after the resynchronization, so its sample, where it gives one, is 0.
The lag is measured from the lead rather than from the base because a slow path shows as packets that land behind packets sent after them; measured from the base, every in-window arrival would score 0.

Each entropy has a path table entry in the slice that received the arrival:

=========  ============  ==================================================================================
bits       field         update
=========  ============  ==================================================================================
7:0        score         on each sample: score + floor((sample - score) / 2\ :sup:`weight`)
15:8       returned      +1 on every arrival, modulo 256
31:16      bytes         + length on every arrival, modulo 65536
=========  ============  ==================================================================================

The second path table holds, for each entropy, ``issued`` in bits 7:0 (+1 on every pull issued on it, modulo 256), and zero in bits 31:8.
Outstanding pulls of an entropy are (issued - returned) modulo 256.

After each score update, the entropy's lagging flag is set if the new score is above the lag threshold, and cleared otherwise.
Every re-admission interval, the flag of one entropy is cleared, stepping through entropies 0, 1, ... 127, 0 in turn, starting from entropy 0 after a core reset.
A cycle counter starts at 0 after a core reset, counts every cycle, and when it reaches the interval minus 1 (or more, after the interval was lowered) the next entropy is re-admitted and the counter restarts at 0.
An interval of 0 stops re-admission and holds the counter at 0.
When a score update and a re-admission meet on one entropy in one cycle, the score update decides the flag.

Picker rules
------------

Each slice picks the entropy of each pull it issues, round robin over the candidates.
Candidates are the enabled entropies (``ENTROPY_ENABLE``) that are not lagging; lagging flags are ignored while ``CONTROL.lag_enable`` is 0.
If no enabled entropy is free of the lagging flag, the candidates are all enabled entropies; if none is enabled, all 128 are candidates.
The pick is the first candidate after the slice's previous pick, wrapping from 127 to 0.
After a core reset the previous pick is 127, so the first pick is the lowest candidate.
A flag change caused by an arrival is seen by the picks of arrivals that enter the slice's window pipeline four or more cycles after it, and by none before.
With no contention an arrival enters the window pipeline four cycles after its transfer at ``arr_``.

Order and merge
---------------

Pulls of one slice leave in the order of the arrivals that caused them.
The eight slices' pulls are merged round robin, and the order between pulls of different slices is free.
With no contention and ``pull_ready`` high, a pull leaves 12 cycles after its arrival was accepted: the pull transfer completes on the twelfth rising edge after the arrival transfer's edge.

Pacer
-----

The pacer is a token bucket counted in 1/256 of a pull.
A pull may pass to the output skid in a cycle only if the bucket holds at least 256 at the start of that cycle.
At the end of every cycle the bucket becomes min(bucket + rate, burst x 256), less 256 if a pull passed, where rate is ``PACER_RATE.rate`` (at most 256) and burst is ``PACER_BURST.burst`` (at least 1).
The bucket starts full (burst x 256) after a core reset.
At the reset rate of 256, one pull passes every cycle at a burst of 2 or more, and every second cycle at a burst of 1, because the bucket is capped before a pull is taken from it.
A rate of 0 stops pulls, and the arrival path then fills and ``arr_ready`` falls.

Slice assignment
----------------

The dispatcher sends each arrival to slice ``source[2:0] ^ fold(source[10:3])``, where fold(l) = l[2:0] ^ l[5:3] ^ {0, l[7:6]}.
Within the slice the source's row is ``source[10:3]``.
Slices 0 to 3 form the north row and slices 4 to 7 the south row.

Scan port
---------

=================  =====  =====  ================================================================
port               dir    width  description
=================  =====  =====  ================================================================
``scan_en``        in     1      shift enable; low in functional operation
``scan_in``        in     18     chain inputs; chain 2k + j is chain j of slice k, 16 and 17 the top's
``scan_out``       out    18     chain outputs
=================  =====  =====  ================================================================

``scan_en`` also opens every register clock gate, so every scan flip-flop shifts; the SRAM macros' port clocks stay gated by their enables.
The reset synchronizers are not in any chain.

AXI4-Lite port
--------------

32-bit data and 12-bit byte addresses, on ``axi_clk_out``.
Ports: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``.
There is no protection signal.
Address bits 1:0 are ignored.

One write and one read are handled at a time each.
A write takes effect at the ``axi_clk`` edge on which its address and data have both been accepted, and ``s_axi_bvalid`` rises at that edge.
A read of a register in the register file samples it at the first edge after the edge at which its address is accepted, and ``s_axi_rvalid`` rises at that edge.
When a write takes effect at that same edge, the read returns the value before the write.
A read of a slice word (0x100 to 0x1FC) takes a fixed 8 ``axi_clk`` cycles from address acceptance to ``s_axi_rvalid``, and returns a value that the word held during that time.
Byte strobes are honoured on read-write registers.
An unmapped address, a write to a read-only register and the cases named below answer SLVERR, with read data 0.
Every other access answers OKAY, so bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` is always 0.

Registers
---------

======  ====================  ====  ==============================================================  ============
offset  name                  type  fields                                                          reset
======  ====================  ====  ==============================================================  ============
0x000   CONTROL               RW    [0] lag_enable                                                  0x00000001
0x004   PACER_RATE            RW    [8:0] rate, tokens per cycle in 1/256 pull; above 256 acts as   0x00000100
                                    256
0x008   PACER_BURST           RW    [7:0] burst, bucket size in pulls; 0 acts as 1                  0x00000010
0x00C   LAG_THRESHOLD         RW    [7:0] threshold                                                 0x00000040
0x010   LAG_WEIGHT            RW    [2:0] weight                                                    0x00000003
0x014   READMIT_INTERVAL      RW    [15:0] cycles between re-admissions; 0 stops them               0x00000400
0x018   STATUS                RO    [0] core_ready: every slice out of reset with its table clear   --
                                    done; [15:8] ready of each slice, registered on the same edge
                                    as core_ready, which is their AND
0x020   ENTROPY_ENABLE0       RW    [31:0] enable of entropies 31:0                                 0xFFFFFFFF
0x024   ENTROPY_ENABLE1       RW    entropies 63:32                                                 0xFFFFFFFF
0x028   ENTROPY_ENABLE2       RW    entropies 95:64                                                 0xFFFFFFFF
0x02C   ENTROPY_ENABLE3       RW    entropies 127:96                                                0xFFFFFFFF
0x040   DIAG_REQUEST          RW    [2:0] slice, [14:8] entropy; a write starts a diagnostic read   0x00000000
0x044   DIAG_STATUS           RO    [0] busy, [1] done, [2] error                                   0x00000000
0x048   DIAG_A                RO    the entropy's first path table entry (score, returned, bytes)   0x00000000
0x04C   DIAG_B                RO    the entropy's second path table entry (issued)                  0x00000000
0x100   SLICE_STATUS          RO    slice k, word w at 0x100 + 32k + 4w                             --
======  ====================  ====  ==============================================================  ============

Bits outside the listed fields read 0 and ignore writes.

Slice words, each a 32-bit count modulo 2\ :sup:`32` cleared by core reset, or flags:

====  ============  ================================================================
word  name          content
====  ============  ================================================================
0     ARRIVALS      arrivals taken into the window pipeline
1     DUPLICATES    old and duplicate arrivals
2     BEYOND        beyond-window arrivals
3     PULLS         pulls written to the slice's pull queue
4..7  LAGGING       lagging flags of entropies 31:0, 63:32, 95:64, 127:96
====  ============  ================================================================

Configuration reaches the slices within 8 ``clk`` cycles of the write that changes it.
Each setting changes in a slice on one ``clk`` edge, so every update and pick uses either its old or its new value.
A test that depends on the exact cycle of a configuration change should change it while no arrivals are in flight.

Diagnostic read
~~~~~~~~~~~~~~~

Any write to DIAG_REQUEST, whatever its byte strobes, starts a diagnostic read of the fields it leaves in the register.
A write to DIAG_REQUEST while DIAG_STATUS.busy is 0 and STATUS.core_ready is 1 answers OKAY, sets busy and clears done and error.
The named slice reads both path table entries of the entropy, taking one cycle of its arrival input (one bubble), and returns them with every update of earlier arrivals and pulls included.
DIAG_A and DIAG_B then hold the entries, and on the same edge busy clears and done sets.
The diagnostic read needs no free pull queue entry, so it completes even while the pull port is stalled.
A write to DIAG_REQUEST while busy answers SLVERR and changes nothing.
A write while busy is 0 and STATUS.core_ready is 0 answers OKAY and stores the fields it writes, but it does not set busy.
On the same ``axi_clk`` edge done and error are set and DIAG_A and DIAG_B are cleared, and no request is sent to a slice.
After ``rst_n`` falls, STATUS.core_ready is 0 from the edge given in Clocks and resets until the table clear after the release is done, however short the reset.

If STATUS.core_ready falls while a read is busy, the read ends at the next ``axi_clk`` edge with done and error set and DIAG_A and DIAG_B cleared.
A result that the register file takes at or before the ``clk`` edge at which STATUS.core_ready falls completes the read without error, and a result that arrives later is discarded.
A request that has not left for the slice before STATUS.core_ready falls is never sent, and one that has left and is not yet answered is cleared with the slice, so no request stays open across the reset.
The first write to DIAG_REQUEST after STATUS.core_ready has risen again starts a read that completes.
A result of a read that was started before an AXI4-Lite reset is discarded, and a new read is not sent to a slice until the earlier one has returned.

Slice words
~~~~~~~~~~~

A read of a slice word answers SLVERR with data 0 if core_ready is 0 at any ``axi_clk`` edge from the one that accepts its address to the one at which ``s_axi_rvalid`` rises, both included.

Reset behaviour
---------------

==================================  ==================================================================================================
event                               outcome
==================================  ==================================================================================================
``rst_n`` alone asserted            core domain cleared: arrival, pull and merge pipelines emptied, pulls in flight lost, counters 0,
                                    pacer bucket full, every row unsynchronized, path tables and lagging flags cleared by the 128-cycle
                                    table clear after release. ``arr_ready`` and ``pull_valid`` low. Registers keep their values.
                                    ``axi_clk`` keeps running. Reads of slice words and diagnostic reads answer as above.
``s_axi_aresetn`` alone asserted    register file to its reset values, outstanding AXI transfers dropped, AXI ready and valid outputs
                                    low. The core domain keeps running and takes the reset values of the configuration within 8
                                    cycles. A diagnostic read in progress completes in the slice and its result is discarded.
both asserted                       both of the above; ``axi_clk`` runs at the ``clk`` rate until one is released.
==================================  ==================================================================================================

An arrival offered in the first cycle after ``rst_n`` is released is not accepted until the table clear is done.
An AXI transfer offered in the first ``axi_clk`` cycle after ``s_axi_aresetn`` is released is accepted as usual.

Where requests meet
-------------------

==========================================================  =====================================================================
requests                                                    outcome
==========================================================  =====================================================================
AXI read and write of one register on one edge              the read returns the value before the write
AXI write and read answered independently                   the response order between the B and R channels is free
arrival and table clear                                     no arrival is accepted until the clear is done
diagnostic read and arrivals                                the read sees every arrival admitted to the slice's window pipeline
                                                            before it and none after; it may pass arrivals that wait in the
                                                            slice for admission, so which arrivals it sees is free
two arrivals of one source in consecutive cycles            handled in order, each seeing the other's update
two arrivals on one entropy, or on entropies 2n and 2n+1    each path table update sees every earlier one
two picks of one entropy in consecutive cycles              ``issued`` counts both
pulls of different slices                                   order free, round robin
==========================================================  =====================================================================

Slice partition (``rps_slice``)
-------------------------------

The slice is tested where it stands, inside ``rps_top``.
Its inputs are those that ``rps_top`` gives it: ``rst_n`` low for at least two cycles, one diagnostic request at a time, the next only after ``stat_diag_valid`` has answered the last, and arrivals only of the sources that Slice assignment gives the slice.
All its ports are on ``clk``.

==========================  =====  =====  =====================================================================
port                        dir    width  description
==========================  =====  =====  =====================================================================
``clk``                     in     1      core clock
``rst_n``                   in     1      core reset, active low, synchronous to ``clk``
``scan_en``                 in     1      shift enable
``scan_in``                 in     2      chain inputs
``scan_out``                out    2      chain outputs
``arr_valid``               in     1      an arrival for this slice is offered
``arr_ready``               out    1      registered
``arr_data``                in     64     arrival descriptor
``pull_valid``              out    1      registered
``pull_ready``              in     1      from the top's registered ready
``pull_data``               out    48     pull descriptor, registered
``cfg_lag_enable``          in     1      CONTROL.lag_enable
``cfg_lag_threshold``       in     8      LAG_THRESHOLD
``cfg_lag_weight``          in     3      LAG_WEIGHT
``cfg_readmit_interval``    in     16     READMIT_INTERVAL
``cfg_entropy_enable``      in     128    ENTROPY_ENABLE3..0
``cfg_diag_valid``          in     1      one-cycle request for a diagnostic read
``cfg_diag_entropy``        in     7      its entropy
``cfg_stat_select``         in     3      slice word to drive on ``stat_data`` (0 to 7)
``stat_data``               out    32     the selected word, registered
``stat_ready``              out    1      out of reset with the table clear done, registered
``stat_diag_valid``         out    1      one-cycle pulse: ``stat_diag_data`` holds a diagnostic result
``stat_diag_data``          out    64     {second entry, first entry}, registered
==========================  =====  =====  =====================================================================

``pull_valid`` and ``pull_data`` follow the hold rule of the Pull port.

``stat_data`` shows the word selected two cycles earlier.
A ``cfg_diag_valid`` pulse while ``stat_ready`` is 0 is ignored.
The slice answers a diagnostic request within 16 cycles, whatever the state of its pull queue.

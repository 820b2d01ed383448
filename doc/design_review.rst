Design review
=============

The plan was reviewed by reading, by reviewers who had no part in it and who had only the requirements and the plan.
They worked concrete cases through it and reported only faults they could show.
Each row gives the failing case, its severity, the fix taken into the plan or the reason for none, and the test or run that covers it.
Bench runs are named as in the testbench's run table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core reset in mid-traffic clears every base to 0, so a source far from sequence 0 lands beyond the window or old for ever and never pulls again.
     - high
     - Rows are unsynchronized after reset (bitmap bit 0 set) and the first arrival resynchronizes the row.
     - bench ``core_reset``: sources at sequences in the millions pull again after the reset
   * - R2
     - The divide-by-2 register of ``axi_clk`` held in core reset stops ``axi_clk`` or leaves it unknown.
     - high
     - The phase register is held only while both resets are asserted, so either reset alone leaves ``axi_clk`` at 400 MHz.
     - bench ``core_reset`` and ``axi_reset`` measure the ``axi_clk_out`` period; four-state simulation
   * - R3
     - An arrival in the first cycle after reset reads a row that the table clear has not reached, and its write competes with the clear.
     - medium
     - ``arr_ready`` is low through reset and the 128-cycle clear.
     - bench ``core_reset``: arrival offered in the first cycle after release
   * - R4
     - A clock-gated register gets no edge while its synchronous reset is held, and keeps its old state through the reset.
     - medium
     - ``rps_clock_gate`` ORs the synchronized reset into the enable.
     - bench ``core_reset`` and ``backpressure``: reset with the pacer at rate 0 and pulls queued
   * - R5
     - Reset asserts in mid-cycle while a registered ready is 1, and the outside counts a transfer that the block drops.
     - low
     - Port ready and valid outputs are ANDed with the synchronized reset, which asserts asynchronously; the path is bounded by a maximum delay.
     - bench assertion in every run: no transfer at a port while its reset input is low
   * - O1
     - Two arrivals on one entropy, or two picks of one entropy, in consecutive cycles read the old entry and lose an update.
     - medium
     - Both path tables forward their pending writes.
     - bench ``few_entropies``; pipeline model
   * - O2
     - The kit's models of both shapes are single-port, OR their writes and have no mask, so masked writes and same-edge reads are never simulated.
     - medium
     - The project's own two-port models honour the mask and corrupt a read that meets a write of its address.
     - every bench run; a planted missing forward fails the bench
   * - O3
     - Reading outstanding pulls (B minus A) needs a third read slot at full rate and misses pending writes.
     - low
     - A diagnostic read takes one input bubble and reads through the forward path.
     - bench ``diag_traffic``
   * - O4
     - The free-entry rule stated at ``arr_ready`` lets arrivals already in the input skid enter with no free queue entry.
     - low
     - Admission credits are applied where the input skid feeds the pipeline.
     - bench ``backpressure``
   * - B1
     - The macros' Liberty charges 1.345 pJ on every clock edge, so a free running macro draws about 4.4 mW, 3.7 times the estimate.
     - high
     - The SRAM wrappers gate each port clock with its enable, and only the addressed bank is enabled.
     - signoff power and ir of ``rps_slice``
   * - B2
     - A macro read and the window update do not fit one cycle at SS in RVT.
     - medium
     - Read data is registered (edge 5); latency 12 of 13.
     - placed timing of ``rps_slice``; bench ``latency``
   * - B3
     - With the slice fed over its whole M5 straps, the drop along them between the top's via stacks is counted at neither level.
     - medium
     - The slice's IR analysis is fed only where the top's M8 straps cross it.
     - signoff ir at both levels

Duplicates and beyond-window arrivals were first to give no lag sample; see S2 below.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After reset, packet 1 of a source arrives before packet 0. The row takes base 1 and acknowledges it, so a lost packet 0 is never resent.
     - high
     - The arrival carries its distance from the sender's oldest unacknowledged sequence, and an unsynchronized row takes sequence minus distance as its base.
     - bench ``window`` (distances 0, 1, 103, 104, 127) and ``core_reset``; protocol model
   * - S2
     - A packet resent on a healthy path lands at offset 0 with a large sample, while the late original on the slow path is old and gives none, so the slow path is never scored as lagging.
     - medium
     - Old and duplicate arrivals give a sample, from the source's lead sequence.
     - bench ``lag``
   * - S3
     - Entropies 2n and 2n+1 share a path table row. A read of one meets the masked write of the other on the same edge, and the model corrupts the whole word; a forward matched on the entropy misses it.
     - medium
     - The forward matches on the row and forwards the whole 64-bit word.
     - bench ``few_entropies``; pipeline model
   * - S4
     - The clock-gate wrapper ORs the reset into the enable, so during a core reset alone ``axi_clk`` runs at 800 MHz.
     - high
     - The ``axi_clk`` gate has no reset term.
     - bench ``core_reset`` measures ``axi_clk_out``
   * - S5
     - A diagnostic read in a slice when the core reset asserts has no defined completion, so the AXI read hangs or returns cleared data as valid.
     - medium
     - Diagnostic reads are polled through DIAG_STATUS; a core reset ends a busy read with done and error, and slice-word reads during core reset answer SLVERR.
     - bench ``core_reset`` and ``axi``

Review of the changed plan
--------------------------

The plan as changed by the rows above was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - After a power-on reset the gate still passes the pulse after the release, so the first ``axi_clk`` period is 1.25 ns and a master's first transfer has 0.21 ns inside the block.
     - high
     - The phase register is loaded while both resets are asserted so that the pulse after the release is blocked; the first period is 2.5 ns.
     - bench ``core_reset`` and ``axi_reset`` measure every ``axi_clk_out`` period; four-state simulation
   * - T2
     - The top's skids leave reset before the slices finish the table clear, so up to eight arrivals are accepted during the clear.
     - medium
     - The top's ``arr_ready`` is ANDed with a registered all-slices-ready term.
     - bench ``core_reset``
   * - T3
     - After an AXI reset alone, a late diagnostic result of the earlier request is taken as the result of a new one for another slice.
     - medium
     - Results of a request made before an AXI reset are discarded, and no new request goes to a slice until the earlier one has returned.
     - bench ``axi_reset``
   * - T4
     - With the pull port stalled, admission credits are 0 and a diagnostic token waiting for an admission slot waits for ever.
     - medium
     - The diagnostic token needs no credit.
     - bench ``backpressure`` (diagnostic read at rate 0)
   * - T5
     - When all traffic goes to one slice and bank, four of its six macros read and write every cycle, and clock gating saves nothing.
     - medium
     - The power figure is the plan's own (4.3 mW free-running, 3.6 times). The slice's power and IR analysis averages over 1000 cycles in which slice 0 takes one arrival per cycle, all in bank 0, and its M5 straps of each rail stand 5.4 um apart, so that a VDD strap crosses every macro at the middle of its supply pins. The top's IR analysis draws that same power at every slice, so that the top's drop to a slice and the slice's own drop hold in one state and add; the top's grid has more M8 straps over each slice, four of them close to its middle, and M9 straps that put three under each bump's pad. The measured drops of both levels are in the README (Targets and measured results).
     - signoff power and ir of ``rps_slice`` and ``rps_top``, ``make ir-sum``
   * - T6
     - The cycle at which a lagging flag reaches the picker is unspecified, so a later round robin cannot be predicted.
     - medium
     - The interface states it in cycles of admission: four or more cycles after the arrival that set it.
     - bench ``lag``
   * - T7
     - A source that restarts its sequence numbers far from its base is old or beyond for ever, and gets no pulls until a core reset.
     - medium
     - No fix. A synchronized row is never resynchronized by an arrival, because that would let a stray old packet move the base; the interface says so.
     - listed as a known limitation in the interface
   * - T8
     - One row skid drives four slices, so the slice input budget is right for the nearest slice only.
     - medium
     - Each slice gets its own arrival channel skid beside it; one budget serves all eight instances.
     - placed timing of both levels
   * - T9
     - Distance 104 to 127 at an unsynchronized row meets two rules.
     - low
     - Such an arrival synchronizes the row and counts as beyond.
     - bench ``window``
   * - T10
     - The 16-bit pacer bucket wraps at burst 255 and rate 256.
     - low
     - The sum is formed in 17 bits and limited before it is stored.
     - bench ``backpressure``
   * - T11
     - ``axi_clk`` has a 25% duty cycle that ``-divide_by 2`` does not describe.
     - low
     - The interface states the duty cycle and the constraints use ``-edges``.
     - signoff timing of ``rps_top`` (pulse width)
   * - T12
     - The lag is measured from the lead, not from the base as the requirements word it.
     - low
     - Kept, with the reason written in the interface: from the base every in-window arrival would score 0.
     - bench ``lag``

Findings of the model checking
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Source 9 sends 100 and 101; 100 arrives and its pull (base 101) reaches the sender; the core resets; 101 (distance 1) arrives and resynchronizes the row to base 100. The sender never resends 100, so the source stalls.
     - medium
     - Not fixed in this design. The interface states that a core reset must outlast every packet in flight. Moving a synchronized row's base up to sequence minus distance removes the stall in the model, at the cost of a second shift on the window's critical path; it is listed as open.
     - bench ``core_reset`` replays the arrivals and checks the pulls the rules give; protocol model variant
   * - M2
     - A pull is lost on its way to the sender. Every resend of the acknowledged packet is old and gives no pull, so the source stalls.
     - medium
     - Not fixed: the plan gives old arrivals no pull. The interface states that pulls must not be lost.
     - bench ``core_reset`` replays the resend; protocol model variant

Review of the reset distribution
--------------------------------

The change that carries the synchronized core reset to each region of the top through a register stage of that region was reviewed in the same way, against the interface and the specification as changed with it.
Edges are counted as in the interface (Clocks and resets), edge 1 being the first rising edge of ``clk`` after ``rst_n`` changes.
A short pulse is an assertion of ``rst_n`` that falls and rises between two rising edges of ``clk``, which the interface allows.
Rows of severity none were worked through in full and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A short pulse, and a write to DIAG_REQUEST that takes effect on the ``axi_clk`` edge at edge 2. The register file still sees core_ready at 1 and sets busy, and at edge 4 it ends the read with done and error. The core side leaves reset at edge 4 and sends the request, which the slice ignores because its ``stat_ready`` is 0, so ``diag_outstanding`` stays set and every later diagnostic read stays busy until the next core reset. At the freeze the same happened for a write at edge 1 or 4, so the stages move the case and do not remove it.
     - medium
     - Made. In ``rps_core_config``, ``diag_send`` takes ``core_ready`` as a term, so a request is sent only while ``core_ready`` is 1, and ``diag_pending`` is cleared while it is 0, because the register file ends every read that meets ``core_ready`` at 0. The interface (Diagnostic read) states the outcome of a write while the core is in reset.
     - bench ``core_reset`` (short pulse with a DIAG_REQUEST write at edge 2)
   * - D2
     - At the freeze, after a short pulse the core side left reset at edge 3, before any slice had cleared ``stat_ready``, so STATUS.core_ready and ``arr_ready`` were 1 from edge 3 to edge 4 and an arrival offered then would have been accepted at edge 4, during the table clear. With the stages the core side leaves reset at edge 4, after every slice cleared ``stat_ready`` at edge 3, and ``arr_ready`` stays low until edge 133 for every pulse position.
     - low, at the freeze
     - Removed by the stages. The entry for the stages in the run record "RTL freeze" now mentions it.
     - no bench run, since the bench holds ``rst_n`` low across many edges; the directed simulation of D1 on both versions
   * - D3
     - The assertion counts (STATUS.core_ready falls at edge 2, a diagnostic result taken at edge 2 or before completes without error, the top's registers clear at edge 2 and the slices' at edge 3) hold only when the asserted core reset reaches the stage registers before edge 1. The constraints allow up to 1250 ps from ``rst_n`` to the stages, so a ``rst_n`` that falls less than that path's delay before an edge makes each count one edge later. Edge 1 is also defined as the edge at which the synchronizer takes the change, which is not so for an assertion, since the synchronizer output falls at once.
     - low
     - Made. The interface (Clocks and resets) defines edge 1 as the first rising edge of ``clk`` after ``rst_n`` changes, and for an assertion names the stages as taking the reset at edge 1. The assertion counts hold when the fall reaches the stages before edge 1. The constraints bound that path by a 1250 ps maximum delay from ``rst_n``, and a later arrival is taken at edge 2 and moves each count one edge. "At once" is kept for the port gating only. The specification (Resets) gives the stage edges with the same condition, and Diagnostic read counts from the fall of STATUS.core_ready.
     - no bench run checks an assertion count. The RTL gives edge 2 for a ``rst_n`` that falls in mid-cycle
   * - D4
     - The release count is given more than once: edges 133 and 134 in the interface's Clocks and resets, edge 133 again in Arrival port, and the 134th edge and the absence of added port latency again in the specification's Resets. Arrival port also ties edge 133 to the end of the table clear, which writes its last row at edge 132. ``arr_ready`` rises one edge later, through the registered ``core_ready``.
     - low
     - Made. The release counts are given only in the interface's Clocks and resets, which adds that the table clear writes its last row at edge 132 and ``arr_ready`` follows one edge later through the registered ``core_ready``. Arrival port ties ``arr_ready`` to that rise of STATUS.core_ready and refers to Clocks and resets without the number. The specification (Resets) gives the stage edges alone and keeps the reason why the stages add no port latency.
     - bench ``core_reset`` checks ``arr_ready`` at edge 133
   * - D5
     - The entry for the stages in the run record "RTL freeze" says that the top's flow source list does not name ``rps_reset_stage.v``, and the flow configuration of the top now lists it.
     - low
     - Made. The entry in the run record "RTL freeze" says that the top's flow source list names ``rps_reset_stage.v`` and mentions D2, and the D1 fix has an entry of its own. The flow's synthesis steps, repeated on the committed RTL of the freeze and on the changed sources, reproduce the 152 loads (counted through 16 buffers that synthesis inserts) and the 31 loads. The 100 loads are the count on the generic netlist before cell mapping.
     - synthesis stage of the top's flow
   * - D6
     - Ports on a core reset alone, asserted in mid-cycle with a pull waiting in the output skid and ``pull_ready`` high. ``arr_ready`` and ``pull_valid`` are low 1 ps after ``rst_n`` falls, nothing is taken or given at edge 1 while the regions still run, the top's skids clear at edge 2 and the slices at edge 3. On release the synchronizer output rises at edge 2, the stages at 3, the slices' own stages at 4, STATUS.core_ready and ``arr_ready`` at 133, and the first arrival is taken at edge 134. The AXI4-Lite readies and valids and ``axi_clk_out`` depend on no stage.
     - none
     - none needed
     - bench ``core_reset`` (``arr_ready`` at edge 133, ``axi_clk_out`` period through the reset); the directed simulation of D1
   * - D7
     - Synthesis merging the stage registers, which share one input. The flow's synthesis steps, repeated with Yosys, keep all 27 (19 stages and the eight bits of ``slice_rst_n``) under their instance names as the only flip-flop loads of the synchronizer output, which has 31 loads. With the ``keep`` attributes removed the 27 merge into one flip-flop, and at the freeze the eight bits of ``slice_rst_n`` were one.
     - none
     - none needed
     - the top's floorplan stage fails when a fence pattern matches no instance, which a merged stage would cause; no check counts the bits of ``slice_rst_n``
   * - D8
     - Clock gates and four-state simulation. Every ``rps_clock_gate`` of the top's core regions (both gates of each skid, the core side's request and result gates) takes the same stage output as the registers behind it, so it opens on the edge at which they first see the reset. The ``axi_clk`` gate keeps its hold term on the synchronizer outputs. The stage registers, which have no reset, are unknown only until the first ``clk`` edge of the power-on reset.
     - none
     - none needed
     - four-state simulation (passes, ``arr_ready`` after 133 cycles); bench ``core_reset`` and ``backpressure``
   * - D9
     - Scan. The stage registers map to the plain flip-flop that the floorplan swaps for a scan flip-flop and stitches into chain 16 or 17. The synchronizer cells are never swapped, and the top's check fails on any other flip-flop outside a chain, so no chain holds or ends on a synchronizer stage. In shift the stages carry chain data, and their outputs reach only synchronous resets and clock-gate enables, which ``scan_en`` overrides.
     - none
     - none needed
     - check stage of the top (chain walk), not yet run with the stages
   * - D10
     - Re-admission timing. The slices' reset path (``slice_rst_n`` and the slice's own stage) is unchanged, so the re-admission counter still starts counting at edge 5 and a re-admission lands 4 cycles after the bench's due edge, within its allowance of 8.
     - none
     - none needed
     - bench ``lag`` and ``core_reset``
   * - D11
     - Core reset against the AXI4-Lite side with ``rst_n`` low across at least one edge. core_ready, the slice ready bits, the slice word return and the diagnostic result valid clear together at edge 2 from the core side's stage, none of them asserts asynchronously into the AXI4-Lite domain, and the configuration copies keep the AXI4-Lite reset. A request sent at edge 1 is cleared with the slice at edge 3. A DIAG_REQUEST write at any of edges 1 to 8 completes or ends with done and error, and the next read completes.
     - none
     - none needed
     - bench ``core_reset`` and ``axi_reset``; the directed simulation of D1

These cases were not worked through:

* setup and slew on the new reset nets, since the top has not been placed or routed with the stages
* the flow's own synthesis run, whose steps were repeated instead
* the top's scan shift simulation and check stage with the stages
* the coverage and mutant figures in the run record "RTL freeze"
* the record's count of 152 loads of the synchronizer output at the freeze, for which the repeated steps give 100 (they reproduce its 31 loads after the change and its 3,819 and 3,845 flip-flops); the flow's own synthesis steps later reproduced the 152, as row D5 says

Pull queue depth
----------------

The run record "Bench runs at pull queue depths 16 and 40" (section Check of the target) showed that the RTL accepts a depth outside the specification's range.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - ``rps_slice`` elaborates at any ``PULL_QUEUE_DEPTH``, and only ``make bench-depth`` refused a depth outside 16 to 40. A flow or bench given 8 or 48 builds a slice whose throughput was never measured, since the bench runs the two ends of the range only. The admission credit count and the queue pointers are 6 bits wide and take ``CREDITS`` and ``LAST`` from the depth's low six bits, so at 64 and above those constants are cut without a warning, and at 64 no arrival is ever admitted.
     - low, the design is built at 40
     - Made. A generate-if in ``rps_slice`` stops elaboration outside 16 to 40 with ``$error`` and an assignment to an input port, which Verilator refuses even under ``-Wno-fatal``. The submodules carry no copy of the range, because the slice alone instantiates them and their widths hold every depth it lets through. The run record "RTL freeze" gives the runs.
     - ``make depth-range`` in CI: 8 and 48 refused, 16 and 40 accepted, in Yosys (both frontends), Icarus Verilog and Verilator

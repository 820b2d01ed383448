RTL freeze
==========

The RTL of both levels is frozen as it stands at commit 2c802ad, the last commit that changed ``rtl/`` or ``models/``.
The freeze was declared once the first full pass had run both levels through their clock trees and the slice through routing and sign-off, with the bench at commit 4429155.

What the freeze rests on
------------------------

========================================  ==========================================================================
run                                       result
========================================  ==========================================================================
bench, twelve runs (both levels)          every run passes, about 5 s of simulation
coverage (both levels)                    100% of lines and branches
mutants, slice                            27 of 30 and 17 of 20 in control logic (bars 26 and 14)
mutants, top                              27 of 30 and 19 of 20
Murphi protocol and pipeline models       pass; planted faults fail
four-state reset simulation               no control output unknown after reset
slice sign-off (d29dc5b)                  every layout, timing and deck check passes
========================================  ==========================================================================

No report, review finding or failing test calls for an RTL change at this point.
The open items of the design review (M1, M2 and T7 in the design review) stay as documented conditions of use, not as RTL changes.

After the freeze
----------------

An RTL change after this point needs a reason from a report, a review or a failing test, written in its commit message.
A later change of the RTL is recorded in this file with its commit and its reason.

Core reset stages in the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reason is the top's sign-off in the run record "Second pass: views, supply rails, fences and the ECO, and the first clean sign-off" (sections The clean run and The ECO after the clean run).
The clean run missed setup at SS on the synchronized core reset, which reached a merge skid's clock-gate enable through five buffers of the place stage's reset tree, one of them behind 333 ps of wire:

.. code-block:: text

   fail setup/func/SS: -0.016579 ns (at least 0), u_core_reset_sync.u_second/QN to g_lane[6].u_merge_skid.u_spare_gate.u_icg.u_cell/ENA; 2 of 9591 endpoints miss

After the ECO, the same database still had 425 pins over the slew limit at SS, most of them on the reset and scan-enable trees.
The cause is in the RTL: one synchronizer output drove every register and clock-gate enable of the top's core domain, across a die about 450 x 206 um, within one cycle.
Synthesis had also merged the eight bits of ``slice_rst_n`` into one register, so the slices' stage did not split the tree either.

The top now carries the synchronized core reset through one register stage in each of its regions (``rps_reset_stage``): the dispatcher, each arrival channel skid, each pull channel skid, the merge and pacer strip, and the core side of the register file.
Each region's registers and clock-gate enables take their stage's output.
The stage register and each bit of ``slice_rst_n`` are marked for synthesis to keep, because they share their input and would otherwise be merged.
The port gating of ``arr_ready``, ``pull_valid`` and the input and output skids' handshakes stays on the synchronizer output, which asserts asynchronously, and so do the ``axi_clk`` phase register and ``slice_rst_n``.
The AXI4-Lite reset is unchanged.
Edges in the table are counted as in the interface document (Clocks and resets).

==================================================  ================================  ================================
item                                                at the freeze                     with the stages
==================================================  ================================  ================================
loads of the synchronizer output, synthesized       152                               31, of which 27 stage registers
flip-flops of the top, synthesized                  3,819                             3,845
reset of the top's registers released (edge)        2 after ``rst_n`` rises           3, with ``slice_rst_n``
top's registers and STATUS.core_ready clear (edge)  1 after ``rst_n`` falls           2
first arrival taken (edge)                          134 after ``rst_n`` rises         134
bench, twelve runs                                  every run passes                  every run passes
coverage                                            100% of lines and branches        100% of lines and branches
mutants, top                                        27 of 30 and 19 of 20             27 of 30 and 19 of 20
four-state reset simulation of the RTL              pass, ``arr_ready`` after 133     pass, ``arr_ready`` after 133
                                                    cycles                            cycles
==================================================  ================================  ================================

The synthesis figures come from the top's two synthesis steps (``do-yosys-canonicalize`` and ``do-yosys`` of ORFS with the top's flow settings), run in a scratch area with the slice as a black box, once on the committed RTL of the freeze and once on the changed sources.
The flow's source list of the top now names ``rps_reset_stage.v``.
Loads are counted through the buffers that synthesis inserts.
At the freeze the synchronizer output drove 8 pins, two of them buffers, and through 16 buffers in all it reached 152 loads, which were gates of the synchronous resets and enables except for one flip-flop, the merged ``slice_rst_n[6]``.
With the stages it drives 31 pins and no buffer.
On the generic netlist before cell mapping, where every flip-flop with a synchronous reset takes the reset on a pin of its own, the same count gives 100 loads at the freeze.

Every stage kept its instance's name in the netlist of the changed sources (``u_dispatch_reset.staged_rst_n$_DFF_P_``, ``gen_arrival_channel[k].u_arrival_reset.staged_rst_n$_DFF_P_``, ``g_lane[k].u_channel_reset.staged_rst_n$_DFF_P_``, ``u_merge_reset.staged_rst_n$_DFF_P_``, ``u_config_reset.staged_rst_n$_DFF_P_``), and the four-state reset simulation of that netlist with the slice's synthesized netlist passes, with ``arr_ready`` after 133 cycles as in the RTL.
The four surviving mutants all lie inside the slice, in a clock gate's reset term, an SRAM read enable and two path table registers.
The one mutant drawn in a stage, an inverted ``g_lane[4].u_channel_reset``, is caught by the latency run.
The slice's bench, which builds the top as well, passes its twelve runs.

The stages also remove a fault of the freeze with a short pulse of ``rst_n``, one that falls and rises between two ``clk`` edges (design review, section Review of the reset distribution, row D2).
At the freeze the core side left reset at edge 3, before any slice had cleared ``stat_ready``, so STATUS.core_ready and ``arr_ready`` were 1 from edge 3 to edge 4, and an arrival offered then would have been taken at edge 4, during the table clear.
With the stages the core side leaves reset at edge 4, after every slice has cleared ``stat_ready`` at edge 3, and ``arr_ready`` stays low until the table clear is done.
No bench run covers this, since the bench holds ``rst_n`` low across many edges.

Each fence pattern of the floorplan for a stage instance matches exactly one register of the netlist of the changed sources.
Floorplan, placement, routing and timing of the top with the stages have not been run, so the setup and slew figures above are not yet remeasured.

Diagnostic request during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reason is the design review, section Review of the reset distribution, row D1.
After a short pulse, a DIAG_REQUEST write that the register file took at edge 2, while it still saw core_ready at 1, was sent to the slice when the core side left reset at edge 4.
The slice ignored it because its ``stat_ready`` was 0, so ``diag_outstanding`` stayed set and every later diagnostic read stayed busy until the next core reset.
At the freeze the same happened for a write at edge 1 or 4, so the stages had moved the case without removing it.
The core side now sends a request only while ``core_ready`` is 1 and drops a pending one while it is 0, which is safe because the register file ends every read that meets ``core_ready`` at 0 with an error.
The change adds no flip-flop, and the synthesis figures of the entry above include it.
The bench, coverage, mutant and four-state figures there were taken before it, and a bench check of the case (a short pulse with a DIAG_REQUEST write at edge 2, in the ``core_reset`` run) is not part of this record.

Pull queue depth range
~~~~~~~~~~~~~~~~~~~~~~

The reason is the run record "Bench runs at pull queue depths 16 and 40" (section Check of the target), which found that the RTL accepts a depth outside the specification's range, and the design review, section Pull queue depth, row P1.
The specification (Levels, clocks and modes) sets ``PULL_QUEUE_DEPTH`` within 16 to 40, and throughput is measured at the two ends of that range only, but until this change only ``make bench-depth`` refused another depth.
The admission credit count and the pull queue's pointers and count are 6 bits wide, and their reset value (``CREDITS``) and last entry (``LAST``) take the low six bits of the depth.
They hold any depth up to 63, so the slice elaborates at 8 and at 48, and at 8 it passed the runs made there by hand.
At 64 and above the two constants are cut to six bits without a warning from Verilator's ``-Wall``, and at 64 the credit count resets to 0, so no arrival is ever admitted.

``rps_slice`` now stops elaboration at any other depth.
A generate-if calls ``$error`` with the text ``rps_slice: PULL_QUEUE_DEPTH must lie within 16 to 40``, and the same branch assigns the input ``scan_en``.
The assignment is there for Verilator, which takes an elaboration ``$error`` as a warning (USERERROR) that ``-Wno-fatal``, used by the bench's builds, lets through, while an assignment to an input is an error (ASSIGNIN).
Icarus Verilog and both Yosys frontends stop at the ``$error``.
The guard is placed at the slice's parameter only.
``rps_slice_control`` and ``rps_pull_queue`` are instantiated by the slice alone and take its depth, their 6-bit registers hold every depth that the slice lets through, and a copy of the range in each of them would state the same rule three times.
The branch holds no logic at 16 to 40, and sign-off's design check finds no system task outside assertions and no tool switch in the changed RTL.

``make depth-range`` elaborates the slice as the top with the depth set on it, at 8 and 48, which must fail with an error status and the text above, and at 16 and 40, which must pass without it.
Each depth is elaborated four ways: Yosys 0.69 with ``read_verilog -sv`` and ``hierarchy -check`` as the slice's flow reads the RTL (its configuration sets no other frontend, so ORFS uses Yosys's own), Yosys with ``read_slang`` and ORFS's options for it, Icarus Verilog 13.0 with ``-g2012`` as the four-state simulation builds, and Verilator 5.046 with ``--cc --timing -Wno-fatal``.
A missing tool, a time-out, a crash or an exit on a signal fails the check.
It takes about 2 s and runs in CI's ``ci-checks``.

.. code-block:: text

   tool           depth  expected  status  message  result
   yosys-verilog  8      refused   1       yes      met
   yosys-slang    8      refused   1       yes      met
   iverilog       8      refused   1       yes      met
   verilator      8      refused   1       yes      met
   yosys-verilog  48     refused   1       yes      met
   yosys-slang    48     refused   1       yes      met
   iverilog       48     refused   1       yes      met
   verilator      48     refused   1       yes      met
   yosys-verilog  16     accepted  0       no       met
   ...
   verilator      40     accepted  0       no       met
   depth_range: PASS (table in build/depth_range/depth_range.txt)

The check was seen to fail on bad input, each time in a scratch copy of the repository that was not kept:

=======================================================  ===============================================================
scratch change                                           result
=======================================================  ===============================================================
``rps_slice.v`` of commit ae01165, without the guard     FAIL, 8 findings: every tool elaborates 8 and 48 with status 0
guard with ``$error`` alone                              FAIL, 2 findings: Verilator prints the text as
                                                         ``%Warning-USERERROR`` and ends with status 0 at 8 and 48
upper bound at 39                                        FAIL, 4 findings: every tool refuses 40
Verilator missing from ``PATH``                          status 2, ``depth_range: verilator is not installed``
an ``iverilog`` that prints the text, then gets SIGSEGV   FAIL, 4 findings: status 139 at every depth
=======================================================  ===============================================================

The bench's own Verilator build (``--binary --timing -Wno-fatal``, ``rps_tb`` with every source of the top) from a copy of ``rps_slice.v`` whose default is 8 stops at elaboration with status 1, so the guard also reaches the slices through ``rps_top``, which passes no parameter.
A first wording of the comment above the guard began with the word Verilator, which Verilator reads as a pragma comment (BADVLTPRAGMA), and sign-off's design check failed on it, so no comment in the RTL may begin with that word.

The runs after the change are from commit f96050a, whose RTL is that of d37d20a.
The functional runs are ``signoff run signoff/rps_slice.toml --only lock,design,bench,coverage,mutants --out build/so/slice_func -j 4`` and the same for ``rps_top`` into ``build/so/top_func``, one after the other.
The figures before the change are those of the README's table (commit 75b6a29, and ``make bench-depth`` at 4540d5b) and, for synthesis and elaboration, of ae01165, whose RTL is that of 75b6a29.

================================  ================================  ========================================
item                              before                            with the guard
================================  ================================  ========================================
elaboration at depths 8 and 48    passes in every tool              stops with the text, status 1
elaboration at depths 16 and 40   passes                            passes
bench, twelve runs, both levels   every run passes                  every run passes
coverage, slice                   100% of lines and branches        100%, 258 of 258 lines and 134 of 134
                                                                    branches
coverage, top                     100% of lines and branches        100%, 524 of 524 lines and 255 of 255
                                                                    branches
mutants, slice                    27 of 30 and 17 of 20             27 of 30 and 17 of 20, the same
                                                                    survivors 9, 22, 28, 104, 105, 108
mutants, top                      27 of 30 and 19 of 20             27 of 30 and 19 of 20, the same
                                                                    survivors 7, 18, 22, 100
``make bench-depth``              PASS, 32 and 56 before the stall  PASS, the same table
slice synthesis                   18,867 cells, 4,146.46 um2        18,867 cells, 4,146.46 um2
four-state reset simulation       pass, ``arr_ready`` after 133     pass, ``arr_ready`` after 133
                                  cycles                            cycles
================================  ================================  ========================================

Both sign-off runs end with SIGNOFF PARTIAL, because ``--only`` leaves checks out, and design, bench, coverage and mutants pass at both levels (lock is not applicable, since this checkout has no shared lock).
The bench figures are unchanged at both levels: 1000 arrivals and 1000 pulls per 1000 cycles, latency 12.

The netlist of ``make slice-synth`` is not identical byte for byte to the reference build's (made by the same target at ae01165 in another checkout), and the difference lies only in Yosys's ``src`` attributes.
Every one of them names the checkout's folder, and in 236 of them the line numbers in ``rps_slice.v`` are 10 higher, which are the ten lines of the guard.
With the ``src`` attribute lines removed, both netlists have 122,598 lines and are identical byte for byte, and the synthesis statistics differ only in the folder names.
Because the netlist's content has changed, the next ``make`` rebuilds the slice's layout stages from the floorplan on.

Not run after this change: gate-level simulation, the slice's floorplan, placement, routing and sign-off, the top's flow, ``make ci`` as a whole and ``make signoff``.
Only the ends of the range and 8 and 48 were elaborated, and the depths between them rest on the comparison in the guard.

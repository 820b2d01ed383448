Bench runs at pull queue depths 16 and 40
=========================================

The slice's pull queue holds ``PULL_QUEUE_DEPTH`` pulls, set within 16 to 40 by the specification (Levels, clocks and modes), and the design is built at 40.
The sign-off bench keeps every parameter at its default, so ``make bench-depth`` builds the same testbench from the same sources with the slices at each depth and runs ``workload``, ``latency`` and ``drain``.
``drain`` fills one slice's pull queue and measures throughput under back-pressure, and it is not in the sign-off run list.
The figures below were made in the working checkout before commit a85c7f2, which holds the target, the case and this record, and the same target gave the same table in CI on a clean clone of 4540d5b.

What ran
--------

``rps_top`` has no parameter to pass down, and the ``-G`` option of Verilator reaches only the testbench's top module.
Each depth is therefore built from a copy of ``rtl/rps_slice.v`` with the parameter's default changed, and from every other source of the top's design file as it is.
The target checks that each built model holds exactly the requested number of queue entries.
Verilator 5.046 builds the testbench with ``--binary --timing`` and unique random initial values, and the runs take ``+period_ns=1.25``, seed 1 and ``+pull_queue_depth`` set to the depth built, which only ``drain`` reads.
The two kit cells that Verilator cannot read from the kit's models (``ICGx1_ASAP7_75t_R``, ``DFFASRHQNx1_ASAP7_75t_R``) are simulated from short behavioural models that the target writes into its output folder, as in the testbench document (Running one run by hand).

.. code-block:: text

   make bench-depth BENCH_DEPTH_DIR=<scratch folder>

The whole target took 47 s with two build threads, almost all of it in the two Verilator builds.

Figures
-------

============  ======================  =========================  ======================  ==========  ==========  ======
run           bench figure            sign-off figure            target                  depth 16    depth 40    result
============  ======================  =========================  ======================  ==========  ==========  ======
``workload``  arrivals_per_kcycle     bench_arrivals_per_kcycle  1000 at least           1000        1000        met
``workload``  pulls_per_kcycle        bench_pulls_per_kcycle     1000 at least           1000        1000        met
``latency``   latency_cycles          bench_latency_cycles       12                      12          12          met
``drain``     arrivals_before_stall   none                       ``PULL_QUEUE_DEPTH``    32          56          met
                                                                 + 16
``drain``     drain_pulls_per_kcycle  none                       1000 at least           1000        1000        met
``drain``     arrivals_per_kcycle     none                       1000 at least           1000        1000        met
``drain``     pulls_per_kcycle        none                       1000 at least           1000        1000        met
``workload``  verdict                                                                    BENCH PASS  BENCH PASS
``latency``   verdict                                                                    BENCH PASS  BENCH PASS
``drain``     verdict                                                                    BENCH PASS  BENCH PASS
============  ======================  =========================  ======================  ==========  ==========  ======

One arrival and one pull per cycle is 1000 per 1000 cycles, and throughput is the same at both depths.
The latency is the one of the interface (Order and merge), 12 edges of the 13 allowed in the specification (Latency budget), and the specification's limit for ``bench_latency_cycles`` is 13.
The testbench fails any isolated pull that does not leave exactly 12 cycles after its arrival.
The target for ``arrivals_before_stall`` follows from the admission rule of the specification (Pull queue and admission) and is derived in the testbench document (Runs).
The table file of the run:

.. code-block:: text

   depth  run           verdict     figure                 value  target  result
   16     workload      BENCH PASS  arrivals_per_kcycle    1000   >=1000  met
   16     workload      BENCH PASS  pulls_per_kcycle       1000   >=1000  met
   16     latency       BENCH PASS  latency_cycles         12     12      met
   16     drain         BENCH PASS  arrivals_before_stall  32     32      met
   16     drain         BENCH PASS  drain_pulls_per_kcycle 1000   >=1000  met
   16     drain         BENCH PASS  arrivals_per_kcycle    1000   >=1000  met
   16     drain         BENCH PASS  pulls_per_kcycle       1000   >=1000  met
   40     workload      BENCH PASS  arrivals_per_kcycle    1000   >=1000  met
   40     workload      BENCH PASS  pulls_per_kcycle       1000   >=1000  met
   40     latency       BENCH PASS  latency_cycles         12     12      met
   40     drain         BENCH PASS  arrivals_before_stall  56     56      met
   40     drain         BENCH PASS  drain_pulls_per_kcycle 1000   >=1000  met
   40     drain         BENCH PASS  arrivals_per_kcycle    1000   >=1000  met
   40     drain         BENCH PASS  pulls_per_kcycle       1000   >=1000  met

   drain arrivals_per_kcycle: 1000 at every depth
   drain drain_pulls_per_kcycle: 1000 at every depth
   drain pulls_per_kcycle: 1000 at every depth
   workload arrivals_per_kcycle: 1000 at every depth
   workload pulls_per_kcycle: 1000 at every depth
   bench_depth: PASS (table in <scratch folder>/bench_depth.txt)

``workload`` and ``latency`` print the same summary at both depths (``NOTE 1800 arrivals accepted, 1800 pulls checked, 71 script steps, 3275 clk cycles`` and ``NOTE 64 arrivals accepted, 64 pulls checked, 5 script steps, 2149 clk cycles``).
``drain`` takes 1627 cycles at 16 and 1651 at 40, because its fill takes 24 more arrivals at 40.

The workload does not fill the pull queue
-----------------------------------------

The ``workload`` run spreads 1,800 arrivals from 96 sources over the eight slices with ``pull_ready`` high and the pacer at its reset rate, so each slice takes about one arrival in eight cycles and its queue drains at once.
The depth therefore has no effect on its figures, and equal throughput at 16 and 40 says nothing about back-pressure.
This was measured in a separate build, not kept in the repository, with a monitor bound to each slice's pull queue and admission credit count.
Refusals are the cycles in which an arrival waited at admission with no credit left, summed over the slices.

=================  ===================  ===================  ===================
run                deepest queue        lowest credit count  refusals
                   (depth 16 / 40)      (depth 16 / 40)      (depth 16 / 40)
=================  ===================  ===================  ===================
``workload``       1 / 1                12 / 36              0 / 0
``latency``        1 / 1                15 / 39              0 / 0
``backpressure``   16 / 40              0 / 0                6,118 / 2,437
``one_slice``      16 / 40              0 / 0                465 / 401
``core_reset``     16 / 40              0 / 0                630 / 628
=================  ===================  ===================  ===================

The runs that fill the queue pass at both depths, but they print no figure.

Throughput under back-pressure
------------------------------

The ``drain`` run is written by the reference model like every other case.
It sends 1,300 in-order arrivals from eight sources of slice 3, so every arrival is new and gives a pull, and the bench offers them back to back.
``pull_ready`` is held low until ``arr_ready`` has refused an offered arrival for 32 cycles, and the bench prints the arrivals taken until then.
It then raises ``pull_ready`` and prints the pull rate over the pulls owed at that edge, while arrivals keep coming at one per cycle.
Last, the bench's measurement step takes the ``workload`` figures over 1,000 cycles of the same one-slice traffic, which holds the queue full while it drains at one pull per cycle.
The bench fails the run when the count before the stall differs from ``PULL_QUEUE_DEPTH`` + 16, when the backlog takes more cycles than it has pulls, or when the steady window misses one arrival and one pull per cycle.

The bench's own lines:

.. code-block:: text

   depth 16
   FIGURE arrivals_before_stall 32
   NOTE backlog of 32 pulls left in 32 cycles after pull_ready rose
   FIGURE drain_pulls_per_kcycle 1000
   FIGURE arrivals_per_kcycle 1000
   FIGURE pulls_per_kcycle 1000
   NOTE 1300 arrivals accepted, 1300 pulls checked, 13 script steps, 1627 clk cycles
   BENCH PASS

   depth 40
   FIGURE arrivals_before_stall 56
   NOTE backlog of 56 pulls left in 56 cycles after pull_ready rose
   FIGURE drain_pulls_per_kcycle 1000
   FIGURE arrivals_per_kcycle 1000
   FIGURE pulls_per_kcycle 1000
   NOTE 1300 arrivals accepted, 1300 pulls checked, 13 script steps, 1651 clk cycles
   BENCH PASS

The queue takes exactly its depth, and the path around it holds 16 more arrivals at both depths.
Once ``pull_ready`` rises, the backlog leaves at one pull per cycle with no gap while new arrivals are admitted behind it, so a full queue costs no throughput at either depth.

The bench learns the depth only from ``+pull_queue_depth``, which is 40 when not given.
Run with sign-off's defaults on the design as built, ``drain`` therefore prints ``FIGURE arrivals_before_stall 56`` and passes, and the depth 40 model above was also run that way with the same lines.

Sign-off runs with the changed testbench
----------------------------------------

The twelve runs of the sign-off bench's run list were built the way the target builds, at depth 40 with the changed testbench, and every one ends with ``BENCH PASS``.
Their output lines, less Verilator's closing report, are identical to those of a build from the committed testbench, and the build gives the same eight warnings.
The target itself ends with ``FAIL, 10 findings`` for that call, because the ten runs other than ``workload`` and ``latency`` print no figure, which is its rule.
The build and the twelve runs took 32 s.

Check of the target
-------------------

A depth outside the range is refused before anything is built, and the script ends with status 2:

.. code-block:: text

   make bench-depth BENCH_DEPTHS="8 40"
   bench_depth: PULL_QUEUE_DEPTH 8 is outside the specification's range of 16 to 40

Up to d37d20a the RTL itself did not refuse depth 8.
Built by hand at 8, ``workload``, ``latency``, ``backpressure`` and ``one_slice`` all passed, the first two with the same figures as above, so only the target enforced the range.
From d37d20a on, the slice stops elaboration outside 16 to 40, and ``make depth-range`` shows it failing at 8 and 48 in every tool that reads the RTL.
A run that prints no figure fails the target, and the script ends with status 1:

.. code-block:: text

   make bench-depth BENCH_DEPTHS=16 BENCH_DEPTH_RUNS="workload one_slice"
   16     one_slice     BENCH PASS  none                   -      -       no figure
   bench_depth: FAIL, 1 finding (table in <scratch folder>/bench_depth.txt)

The check on the number of queue entries failed once as intended, with a scratch copy of the script that builds the slice at 32 when 16 is requested:

.. code-block:: text

   bench_depth: the model built for depth 16 holds 32 queue entries

The ``drain`` checks failed once each on bad input.
The depth 16 model run without ``+pull_queue_depth`` fails, because the bench then expects the count of depth 40:

.. code-block:: text

   FIGURE arrivals_before_stall 32
   BENCH FAIL drain: 32 arrivals taken before arr_ready fell, expected 56 at PULL_QUEUE_DEPTH 40 (clk edge 214, 268188)

Three scratch cases, written by a scratch copy of the model into a scratch copy of the repository and not kept, went through the target at depth 16 or straight to the depth 40 model.
Alternating the traffic between slices 3 and 4 lets more arrivals in before the stall, and ``PACER_RATE`` 128 with ``PACER_BURST`` 1 slows the drain:

.. code-block:: text

   16     drain_split   BENCH FAIL  arrivals_before_stall  58     32      miss
   16     drain_paced   BENCH FAIL  arrivals_before_stall  32     32      met
   16     drain_paced   BENCH FAIL  drain_pulls_per_kcycle 355    >=1000  miss
   BENCH FAIL drain_paced: backlog of 32 pulls took 90 cycles with pull_ready high (clk edge 324, 405688)

A case of 40 arrivals, fewer than the 56 that the depth 40 model takes, ends with ``BENCH FAIL drain_short: every released arrival was taken without arr_ready falling``.
These also show the target's ``miss`` path for an exact and for a minimum target.

Not checked
-----------

Only seed 1 was run, and only the two ends of the range were built.
``drain`` fills one slice (slice 3) from an empty block, so the count before the stall is not measured for a queue filled from moving traffic or for a stall shared between slices.
``drain`` does not show a pull rate above the pacer's reset rate, because one pull per cycle is the most the port carries.
Of the other ten runs, only ``backpressure``, ``one_slice`` and ``core_reset`` were made at 16, in the monitor build above and outside the target.
The runs ``same_source``, ``few_entropies``, ``window``, ``lag``, ``axi``, ``diag_traffic`` and ``axi_reset`` were not made at 16.
No gate-level run or synthesis was made at 16, and ``drain`` was not run in a gate-level build.

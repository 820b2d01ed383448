# Inari-RPS receive pull scheduler

Inari-RPS is the receive pull scheduler of an 800G multipath Ethernet NIC.
It tracks the sequence window of each of 2,048 sources, scores each of 128 fabric paths by how late its packets land, and issues one pull per new packet on a path chosen round robin among those that are not lagging.
It takes one arrival and gives one pull per cycle at 800 MHz, 12 cycles from arrival to pull.
The block is `rps_top`, with eight hardened `rps_slice` partitions of 256 sources and six SRAM macros each, on ASAP7.

![rps_top after routing](runs/rps_top/routed.png)

Release 1.1 (75b6a29) signs off both levels.
The commits after it carry the changes of release 1.2 (spare cells at both levels, a route stage that repairs hold and slew before detailed routing, an ECO route that no longer stops with DRT-1231, a merged GDS that defines each cell once, the pull queue depth guard in the RTL, the slice's power and IR drop at one slice's line rate with its M5 straps at half the old pitch, the top's IR drop with every slice at that power on a denser top grid, and a top ECO that splits slow nets of many loads and pads the hold endpoints that the resizer leaves); see Release 1.2 below.
The release 1.2 build is `make signoff` at 75b2c38 from an empty build folder in a clean clone, resumed in that folder at c0e39d8 from its content stamps once the top's ECO script had changed, so that the top's ECO and final stages, both sign-off runs and the project checks ran again on the same slice and the same routed top ([runs/rps_top/15_eco_split_and_hold.rst](runs/rps_top/15_eco_split_and_hold.rst)).
In that build both levels give SIGNOFF PASS:
the slice at its line rate with 0.49% VDD and 0.78% VSS of static IR drop against its 1.0% share, setup +25.9 ps at SS, hold +5.8 ps at FF, worst slew 295.3 ps;
the top, with every slice at the slice's line-rate power, with 1.28% VDD and 1.43% VSS against its 2.0% share, setup +39.8 ps at SS (the output `pull_valid`; +146.4 ps between registers), hold +5.5 ps at FF, worst slew 315.4 ps against 320 ps.
Both levels sum to 1.77% and 2.21% against 3% (`make ir-sum`), and flat timing across the hierarchy reads setup +26.0 ps at SS and hold +5.5 ps at FF.
Of the project checks of that build, scan shift through every chain of both levels, the four-state reset, flat timing and its session that must fail, the SLVT share, both floorplans, the IR sum, the hand-off views, the array map, the spare map and the withdrawn shape passed. `spare-map-bad` failed: its bad top database removed the spares of the merge fence's group, which the spares have not joined since 7a5dd35, so it broke nothing and the map passed; with the case fixed at 2002e88 to remove the spares that stand in the fence, `make spare-map-bad` on the same build rejects all three bad databases.
No build from an empty folder has been run at c0e39d8 or later: the layout of the slice, and of the top up to detailed routing, is that of 75b2c38, whose inputs to those stages are unchanged since, and the first of the top's three ECO sessions ran with the script at 0d90ba7 (the record gives why it stands).
`make signoff` in a clean clone of 75b6a29 gives `rps_slice` SIGNOFF PASS and `rps_top` SIGNOFF PASS, and every project check passes: scan shift through every chain, four-state reset, flat timing in both modes at SS and FF, SLVT share, floorplan, outline and channels, IR sum, hand-off views, array map and the withdrawn shape; that slice was analysed at 8% of its line rate and the top with each slice at 11.34 mW.
`signoff/pending` is empty.
Hold at FF is thin (+5.8 ps in the slice, +5.5 ps at the top with the slices' views and in flat timing in the release 1.2 build), and the figures rest on the SRAM macros' typical-only timing views with a 10% derate, so timing and power figures are estimates.

## Targets and measured results

Rows that name c0e39d8 or 75b2c38 come from the release 1.2 build: `make signoff` at 75b2c38 from an empty build folder in a clean clone, resumed at c0e39d8 from its content stamps, which ran the top's ECO and final stages, both sign-off runs and the project checks again. Other rows name their own commit; 75b6a29 is release 1.1 in its clean clone.

| target | limit | measured | commit, run |
|---|---|---|---|
| arrivals and pulls per 1000 cycles, sustained | 1000 | 1000 / 1000 | c0e39d8, release 1.2 build, signoff bench `test=workload` |
| arrival-to-pull latency, no contention (`bench_latency_cycles`) | at most 13 cycles | 12 | c0e39d8, release 1.2 build, signoff bench `test=latency` |
| throughput at pull queue depths 16 and 40, with back-pressure | 1000, unchanged | 1000 at both; 32 and 56 arrivals before the stall (depth + 16) | 4540d5b, `make bench-depth` in CI |
| mutants caught at the top, all modules / control | 26 of 30 / 14 of 20 | 27 / 19 | c0e39d8, release 1.2 build, signoff mutants |
| mutants caught at the slice, all modules / control | 26 of 30 / 14 of 20 | 27 / 17 | c0e39d8, release 1.2 build, signoff mutants |
| line and branch coverage, both levels | 90% | 100% / 100% | c0e39d8, release 1.2 build, signoff coverage |
| withdrawn 256x128 shape in any netlist | none | none, the hand-off netlists included | c0e39d8, release 1.2 build, `make signoff` step withdrawn-shape |
| slice outline at RTL freeze (`die_area_um2`) | 8,540 to 8,850 um2 | 8,717 um2 (99.0 x 88.0 um) | 2b0cfde, signoff goals |
| slice instances | about 24,000 planned | 18,867 at synthesis (depth 40, the range's top) | d08897b, `make slice-synth` |
| slice setup at SS / hold at FF, both modes | slack at least 0 | +25.9 ps / +5.8 ps | 75b2c38, `make signoff` at 75b2c38 from an empty build folder in a clean clone (slice sign-off; [record](runs/rps_slice/07_release_build_eco.rst)) |
| slice static IR drop at one slice's line rate, VDD / VSS | 1.0% | 0.49% / 0.78% (3.45 / 5.43 mV) | 75b2c38, same run |
| slice power at one slice's line rate (1000 arrivals per 1000 cycles, all in bank 0) | -- | 34.33 mW, 24.40 mW of it in the macros (an estimate: typical-only macro views and the power budget's fixed macro figures) | 75b2c38, same run |
| the top's load for each slice in its IR-drop analysis | the slice's line-rate power at every slice | the slice's own sign-off power, sign-off's default for a hardened block (no override) | 75b2c38, `signoff/rps_top.toml` |
| slice DRC, LVS | clean | clean | 75b2c38, same run |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks passed; worst slew 295.3 ps against 320 ps) | 75b2c38, same run |
| scan chains | at most about 2,200 flops | slice 2,173 and 2,172; top's own 1,952 and 1,953 (spare flops included); all 18 flushed and shifted in simulation | c0e39d8, release 1.2 build, `make scan-shift`, `make check-floorplan` |
| top outline and channels (`die_area_um2` at most 95,000 um2) | near 2.2:1, at most 10 um | 452.8 x 205.7 um (2.20, 93,157 um2), 8.10 and 9.18 um | 75b6a29, `make check-floorplan`, signoff goals |
| SLVT share | at most 25% | slice 10.3%, top 3.0% | c0e39d8, release 1.2 build, `make check-vt` |
| top instances | about 16,000 planned | 13,072 at synthesis | 788d87b, signoff size |
| top global route overflow, router violations | 0 | 0, 0 (each of the ECO's five rounds 0 after its route) | 75b2c38 and c0e39d8, release 1.2 build |
| top setup at SS / hold at FF and TT, both modes | slack at least 0 | +39.8 ps (output `pull_valid`; +146.4 ps between registers) / +5.5 ps, +7.9 ps | c0e39d8, release 1.2 build, top sign-off ([record](runs/rps_top/15_eco_split_and_hold.rst)) |
| top slew at each corner / register clock slew at TT | 320 ps / 60 ps | 0 pins over, worst 315.4 ps at SS / 26.5 ps | c0e39d8, same run |
| flat timing across the hierarchy, both modes, SS and FF | slack at least 0 | func +26.0 ps setup at SS, +5.5 ps hold at FF; shift +10.7 ps hold at SS, +5.5 ps at FF | c0e39d8, `make flat-timing` in the release 1.2 build |
| top mean clock arrival at SS, TT, FF | -- | 508, 384, 314 ps | c0e39d8, top sign-off, clocks |
| top static IR drop, VDD / VSS, every slice at its line-rate power | 2.0% | 1.28% / 1.43% (8.96 / 10.0 mV, at `u_slice_6`); the scratch estimate that chose the grid read 1.28% / 1.42% ([record](runs/rps_top/14_line_rate_grid.rst)) | c0e39d8, top sign-off in the release 1.2 build (the same figures as its first top sign-off at 75b2c38) |
| IR drop of both levels together, VDD / VSS | 3% | 1.77% / 2.21% (top 1.28% + slice 0.49%, top 1.43% + slice 0.78%), both drops with the slice at its line-rate power | c0e39d8, `make ir-sum` in the release 1.2 build |
| top power: every slice at the slice's line-rate power, the top's own cells in its workload run | -- | 280.1 mW, 274.6 mW of it in the slices (an estimate, as the slice's) | c0e39d8, top sign-off, power |
| top DRC, LVS, routing | clean | clean (DRC in 194 of 966 windows) | c0e39d8, top sign-off, drc, lvs, routing |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks passed) | c0e39d8, release 1.2 build |

The run table and the record of each decisive run are in [runs/](runs/README.rst).

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | structure, latency budget, clocking, floorplan, sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers and rules of both levels, for verification |
| [doc/integration.rst](doc/integration.rst) | clocks, resets, budgets, pins, supply, scan, conditions of use and the hand-off files |
| [doc/array_map.rst](doc/array_map.rst) | the map of each logical array to its SRAM macros |
| [doc/design_review.rst](doc/design_review.rst) | failing cases found by review and model checking, with their fixes |
| [doc/model_checking.rst](doc/model_checking.rst) | the Murphi models and their counterexamples |
| [tb/README.rst](tb/README.rst) | the testbench's runs |

The RTL was frozen at 2c802ad and changed twice since: at ddc6200 for the core reset's register stages, and at d37d20a so that a pull queue depth outside 16 to 40 stops elaboration; [runs/rtl_freeze.rst](runs/rtl_freeze.rst) gives the reasons.

## Building and testing

The tools are those of the `chip` machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and jq.
Sign-off is the installed `signoff` command, which the project needs and does not contain; only its SIGNOFF PASS is a sign-off.

The test command, which CI runs, is:

    make ci

It runs the functional sign-off checks of both levels with coverage and mutants, the slice's flow through placement with its early sign-off and the project's floorplan, threshold-flavour and scan checks, the top's synthesis with its early sign-off, the top's grid stage with the bump source points of the sign-off configuration checked against it (`make top-bumps-check`), the four-state reset simulation, the bench at pull queue depths 16 and 40 (`make bench-depth`), the slice's elaboration in Yosys, Icarus Verilog and Verilator at depths 8 and 48, which must stop with the range's message, and at 16 and 40, which must pass (`make depth-range`), and each project check on a bad input that it must reject.

Other targets build the stages of each level: `make slice-place`, `slice-cts`, `slice-route`, `slice-final`, `slice-views` and `top-place`, `top-cts`, `top-route`, `top-eco`, `top-final`. `make model` runs the Murphi models (rumur, outside CI).
`build/` holds every result and can be a link to a cache folder; each stage is rebuilt when the content of its inputs changes.
The withdrawn 256x128 macro is removed from the run-time copy of the platform (`make platform`), and every netlist is checked for it.

## Sign-off

    make signoff

builds both levels to GDS from the committed files, runs `signoff run` on each level's configuration with `--record`, and then the project's own checks: the scan shift simulation through every chain of each level, the four-state reset simulation, flat timing across the hierarchy in both modes at SS and FF (and a session that must fail), the SLVT share, the floorplan, outline and channels of each level, the sum of both levels' IR drop against 3%, the hand-off views and the array map, and the withdrawn-shape check on every netlist, the hand-off netlists included.
Each step writes its verdict to `build/signoff/summary.txt`, and the target fails if any step failed.
Flat timing reads each level's final netlist and extracted parasitics as its sign-off run exported them, with each slice's parasitics under its instance.

## Hand-off views

    make handoff

writes into `build/handoff`, from the final databases and the sign-off run's parasitics: the GDS of the top with the slices merged and of the slice, LEF abstracts of both, Liberty models at SS, TT and FF written one corner a session without port loads or drivers, the final netlists, SPEF at each corner, the signed-off SDCs and a stand-alone SDC for each level, mode and corner.
Each view is read back once (GDS with LEF in KLayout, Liberty in OpenSTA, netlists linked with their SPEF, SDCs on the final netlists with every object found), and `make handoff-bad` shows each read-back rejecting a broken view.
`make array-map` writes the map of each logical array to its macros into `build/handoff/array_map`, traced from the final slice netlist, and `make array-map-bad` shows it rejecting broken databases.
The doc/integration.rst notes describe each file.

## Release 1.2, in progress

Release 1.2 keeps the RTL, limits and targets of release 1.1 and makes the block a base for metal-only changes.
Each change below has landed and was run on its own level or stage.
`make signoff` at 75b2c38 from an empty build folder in a clean clone, the release build, signed off the slice with all of them (SIGNOFF PASS); its top was routed with 0 violations and gave SIGNOFF FAIL on slew (one 108-load net) and on shift hold (-3.3 ps), with its IR drop within its share. Resumed in the same folder at c0e39d8 with the top's new ECO stage, it signed off both levels (SIGNOFF PASS), and the targets table gives its figures.
The slice's ECO stage was fixed three times in an earlier release build, started at 7ebca27 and resumed after each fix (eec059c, 0e09b1b, 7b12b38; [runs/rps_slice/07_release_build_eco.rst](runs/rps_slice/07_release_build_eco.rst)).

| change | what was run | result |
|---|---|---|
| spare cells, 2% of each level's cell area, fixed before global placement, tied low, flops clocked by the tree and on the scan chains ([doc/specification.rst](doc/specification.rst), Spare cells) | slice and top built at b8e9760 with the route and ECO stages of release 1.1, then `signoff run` of each level | slice: every check passes but `record` (cell area +2.1%, wire length +2.1%, setup +53.7 ps against +24.4 ps); top: hold misses at FF (-41.9 ps) and TT (-20.5 ps), because the ECO's FF rounds could not legalize around spares that were members of the fence groups (DPL-0017) and were dropped; from 7a5dd35 the spares join no group, which the top's place stage was run with and the later stages were not |
| `make spare-map`, `make spare-map-bad` | same build | 37 clusters and 481 cells in the slice, 30 and 390 at the top; the bad databases are rejected |
| route stage: slew, capacitance, setup and hold repaired on global-route parasitics one corner and mode a session, judged before detailed routing ([runs/rps_top/10_route_hold.rst](runs/rps_top/10_route_hold.rst)) | `make top-eco` at 6493991 on the release 1.1 design, from its tree stage | the route stage added 634 hold buffers and 925 design-repair buffers in its five sessions and came within 5.3 ps of hold at every corner and mode at global route; the ECO's FF round added 4 hold buffers, the SS round 87 buffers and 59 resizes for 25 slew pins that only extraction shows, the shift round 13 hold buffers (309 hold and 92 design-repair buffers at 75b6a29) |
| ECO route: split wire ends on pins take the default extension, so the incremental route no longer stops with DRT-1231 | same run | each round routed only its own nets, in its first attempt, in 11.2, 13.4 and 10.2 min (the ECO took 39 min, against 1 h 44 min at 75b6a29; [runs/rps_top/11_eco_route.rst](runs/rps_top/11_eco_route.rst)) |
| layer values of the estimate fitted to extraction at both levels ([runs/rc_correlation.rst](runs/rc_correlation.rst)) | `make rc-correlation` on both levels of ae01165 | held-out resistance error from +11.2% / +16.2% to -1.2% / -0.6%; capacitance was already within 1% on average |
| top GDS with each cell defined once; the read-back fails on a duplicate beyond its source's ([runs/rps_top/12_gds_merge.rst](runs/rps_top/12_gds_merge.rst)) | final stage and `make handoff`, `make handoff-bad` on the ae01165 layout | the release 1.1 layout is rejected; the new GDS holds no duplicate beyond the sources, and sign-off DRC and LVS pass on it |
| pull queue depth outside 16 to 40 stops elaboration ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)) | `make depth-range` in CI, bench, coverage and mutants of both levels | fails at 8 and 48 in Yosys, Icarus and Verilator; mutants and coverage unchanged |
| the slice's power and IR drop at one slice's line rate: a 1000-cycle window of the `one_slice` run in which slice 0 takes one arrival per cycle, all in bank 0; the slice's M5 straps of each rail every 5.4 um instead of 10.8 um ([runs/rps_slice/06_line_rate_ir.rst](runs/rps_slice/06_line_rate_ir.rst)) | `signoff run --only power,ir` on the slice built at b2b7510, as built and with its grid rebuilt at the new pitch; bench, coverage and mutants in CI at bfb5090; the release build at 75b2c38 | 34.33 mW; 1.71% / 1.58% at 10.8 um a rail; 0.49% / 0.78% in the release build's slice sign-off; bench, coverage and mutants unchanged (27 and 17 of the slice's mutants, 27 and 19 of the top's) |
| the slice's route stage repairs slew and capacitance on placement parasitics, since on global-route parasitics the router stopped with GRT-0183 at the new strap pitch | the route stage on the release build's tree database (0dfda72), then the release build's routed slice at 2b51f97 | global route with 0 overflow, setup +48.0 ps at SS, hold +12.0 ps at FF, 26 pins up to 6 ps over the slew limit for the ECO stage; the routed slice 0.48% / 0.78% at line rate |
| the top's tree puts delay ahead of the forwarded clock's port, which shift mode times against the registers' mean clock arrival (7ebca27) | the top built to global route at b2b7510 with release 1.2's other changes (spares, route stage), then again from its tree stage with the change | without it the route stage's judge stopped at shift hold -5.1 ps at FF; with it every corner and mode passed the judge (shift hold +9.9 ps, func hold +6.6 ps at FF, func setup +17.8 ps at SS, at global route); after detailed routing (0 violations) the extracted wires read setup -1.6 ps at SS and hold -9.4 ps at FF, and the ECO's three rounds (19 hold buffers at FF; 141 cells for setup and 157 slew pins at SS; 45 hold buffers in shift mode at FF) each routed clean in their first attempt and read, each after its own round, hold +5.5 ps (func) and +5.1 ps (shift) at FF and setup +7.1 ps at SS with no slew miss; final stage and sign-off not run on that build ([runs/rps_top/13_spares_route_stage.rst](runs/rps_top/13_spares_route_stage.rst)) |
| the slice's ECO stage: resized cells are legalized (DPL-0033 after routing at 7ebca27); nets with more than 24 loads whose extracted slew lies above the repair's aim are split behind buffers; changed nets take the placement estimate instead of no wire (EST-0027); the repair aims 25% under the slew limit, and a second round of repair and routing runs on a miss ([runs/rps_slice/07_release_build_eco.rst](runs/rps_slice/07_release_build_eco.rst)) | the release build's ECO stage and slice sign-off at eec059c and 0e09b1b; 7b12b38 up to legalization on the routed slice | eec059c: 16 pins of one 86-load net over the slew limit at FF (329 ps); 0e09b1b: those clean, 11 pins of an 18-load net over at SS (328 ps), every other sign-off check passed (setup +15.8 ps, hold +5.9 ps, IR 0.49% / 0.78%); 7b12b38: round 1 split 9 nets and routed clean (setup +25.0 ps, hold +0.4 ps at FF), and left 25 pins of three 16-entry pull queue data nets over the limit (up to 345 ps at SS, 1.6 times their placement estimate); at 75b2c38 the second round repaired them and routed clean, and the slice signed off (setup +25.9 ps, hold +5.8 ps, worst slew 295.3 ps) |
| the top's IR drop with every slice at the slice's line-rate power (no override of sign-off's default), on a grid with a second set of M8 straps over the slices, four 480 nm M8 straps within 3.2 um of each slice's middle, and M9 every 2.7 um by turns so that each bump's pad feeds three straps of its rail; `make top-bumps-check` in CI compares the sign-off configuration's source points with bumps.tcl ([runs/rps_top/14_line_rate_grid.rst](runs/rps_top/14_line_rate_grid.rst)) | a scratch IR analysis of ten grids on the top's grid database; the top's global and detailed route with the chosen grid on early slice views; CI at 1d91df4; the release build at 75b2c38 | 1.28% / 1.42% estimated against 3.94% / 3.76% for the release 1.2 grid; 0 overflow, 0 router violations; CI passed in 10 min 51 s; the release build's sign-off read 1.28% / 1.43% and the IR sum 1.77% / 2.21% |
| the top's ECO stage splits every net of more than 24 loads whose extracted slew lies above 85% of the limit into groups behind BUFx4f cells, pads with a BUFx2 each endpoint that the extracted wires read under the 5 ps hold margin and that the resizer's hold repair left on the same net, and keeps a round that mends slew misses while setup and hold stay met ([runs/rps_top/15_eco_split_and_hold.rst](runs/rps_top/15_eco_split_and_hold.rst)) | the release build's ECO stage again from its routed top (first session at 0d90ba7, the other two at c0e39d8), then its final stage, both sign-off runs and the project checks at c0e39d8 | 11 nets split with 64 buffers and 23 endpoints padded; every round routed with 0 violations; top SIGNOFF PASS: setup +39.8 ps at SS, hold +5.5 ps at FF, 0 pins over the slew limit (worst 315.4 ps); flat timing setup +26.0 ps, hold +5.5 ps |

## Release 1.1

Release 1.1 is commit 75b6a29, whose `make signoff` in a clean clone signs off both levels; the record is [runs/release_1.1.rst](runs/release_1.1.rst).
Later commits change records and documents only.
Its hand-off views are those that the clean run's `make handoff` step wrote and read back, and `signoff run --release` gives SIGNOFF PASS for both levels.

Release 1.0 (d91019f, [runs/release_1.0.rst](runs/release_1.0.rst)) signed off the slice only; the top's 24 slew pins at SS were open then.

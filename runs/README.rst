Runs
====

Each row is one run of a level's flow, with the commit it was made from.
Setup figures are at the SS corner with 5% derates, 10% on the SRAM macros and 40 ps uncertainty; before the clock tree they use ideal clocks.
Figures that rest on the SRAM macros' typical-only timing views are estimates.
The record of each run that decided something is beside this table.

======  =========  =======  =====================  ========  =========  ========  ========  =====  ==========  =========  =====================================
level   commit     depth    stage reached          WNS (ps)  TNS (ps)   hold      overflow  DRC    area (um2)  cells      record
======  =========  =======  =====================  ========  =========  ========  ========  =====  ==========  =========  =====================================
slice   b6dadfe    32       detailed placement     -393.0    -80,704    --        --        --     3,998       18,068     ``rps_slice/02_first_placement.rst``
slice   cc7800a    32       detailed placement     +166.7    0          --        0         --     3,998       18,068     ``rps_slice/02_first_placement.rst``
slice   d08897b    40       detailed placement     +145.9    0          --        252       --     4,150       18,867     ``rps_slice/01_synthesis_and_depth.rst``
top     b5e78d8    --       detailed placement     -1.68     -3.61      --        0         --     2,341       13,281     ``rps_top/01_first_placement.rst``
slice   20a8d65    40       clock tree             +64.8     0          +6.4      --        --     4,836       --         --
slice   20a8d65    40       global route           +22.1     0          +8.1      0         --     4,836       --         --
top     2c802ad    --       detailed placement     +143.2    0          --        --        --     --          13,281     ``rps_top/01_first_placement.rst``
slice   20a8d65    40       detailed route, GDS    +16.3     0          +4.7      0         0      4,836       --         --
top     034a093    --       clock tree             +77.1     0          +10.0     8,693     --     --          13,281     ``rps_top/02_clock_tree.rst``
top     5196d7d    --       clock tree             +112.8    0          +10.0     791       --     --          13,281     ``rps_top/03_routing.rst``
top     5196d7d    --       detailed route         -11.3     --         -34.1     0         0      --          13,281     ``rps_top/04_eco.rst``
top     07269ba    --       ECO, detailed route    +7.2      0          -6.3      0         0      --          13,281     ``rps_top/04_eco.rst``
slice   5196d7d    40       sign-off               +15.7     0          +6.7      0         0      4,836       18,867     ``rps_slice/05_signoff.rst``
top     07269ba    --       sign-off               +9.0      0          -1.7      0         1,300  --          13,281     ``rps_top/05_signoff.rst``
top     d8c7cd7    --       clock tree             +113.5    0          +10.0     --        --     --          13,281     ``rps_top/06_second_pass.rst``
top     d8c7cd7    --       ECO, detailed route    -16.6     -19.0      -29.0     0         0      --          13,281     ``rps_top/06_second_pass.rst``
slice   d8c7cd7    40       sign-off, clean        +15.7     0          +6.7      0         0      4,836       18,861     ``rps_top/06_second_pass.rst``
top     d8c7cd7    --       sign-off, clean        -16.6     -19.0      -29.0     0         668    --          13,281     ``rps_top/06_second_pass.rst``
top     90040cf    --       ECO in rounds          +61.2     0          +5.1      0         --     --          13,281     ``rps_top/06_second_pass.rst``
slice   2b0cfde    40       clock tree             +59.9     0          +6.4      --        --     5,078       --         ``rps_top/07_third_pass.rst``
slice   2b0cfde    40       sign-off               +24.4     0          +7.8      0         0      5,104       18,861     ``rps_top/07_third_pass.rst``
top     ddc6200    --       clock tree, trial      +163.8    0          -18.7     0         --     --          13,080     ``rps_top/07_third_pass.rst``
top     5ca8f78    --       clock tree             +102.9    0          +10.0     --        --     72,540      13,080     ``rps_top/07_third_pass.rst``
top     5ca8f78    --       global route           +60.3     0          --        0         --     --          13,080     ``rps_top/07_third_pass.rst``
top     5ca8f78    --       ECO, stopped (DRT)     --        --         --        0         --     --          13,080     ``rps_top/07_third_pass.rst``
top     5ca8f78    --       sign-off               +67.3     0          -21.7     0         0      --          13,080     ``rps_top/07_third_pass.rst``
slice   d6db85f    40       views, clean clone     +24.4     0          +7.8      0         0      5,104       18,861     ``rps_top/08_fourth_pass.rst``
top     788d87b    --       clock tree             +100.0    0          +10.0     --        --     --          13,072     ``rps_top/08_fourth_pass.rst``
top     788d87b    --       global route           +33.0     0          --        0         --     72,931      13,072     ``rps_top/08_fourth_pass.rst``
top     788d87b    --       ECO, detailed route    +91.7     0          +3.5      0         0      --          13,072     ``rps_top/08_fourth_pass.rst``
top     788d87b    --       sign-off               +91.3     0          +5.6      0         0      --          13,072     ``rps_top/08_fourth_pass.rst``
slice   788d87b    40       sign-off, clean        +24.4     0          +7.8      0         0      5,104       18,861     ``release_1.0.rst``
top     788d87b    --       sign-off, clean        +91.3     0          +5.6      0         0      --          13,072     ``release_1.0.rst``
top     75b6a29    --       ECO, detailed route    +93.5     0          +3.5      0         0      --          13,072     ``rps_top/09_slew_eco.rst``
slice   75b6a29    40       sign-off, clean        +24.4     0          +7.8      0         0      5,104       18,861     ``rps_top/09_slew_eco.rst``
top     75b6a29    --       sign-off, clean        +91.8     0          +5.1      0         0      --          13,072     ``rps_top/09_slew_eco.rst``
top     6493991    --       global route, repair   +19.0     0          +5.9      0         --     --          13,072     README, Release 1.2
top     6493991    --       ECO, detailed route    +59.1     0          +5.6      0         0      --          13,072     README, Release 1.2
slice   b8e9760    40       sign-off, spares       +53.7     0          +6.2      0         0      --          18,861     README, Release 1.2
top     b8e9760    --       sign-off, spares       +74.9     0          -41.9     --        --     --          13,072     README, Release 1.2
slice   0dfda72    40       global route, repair   +48.0     0          +12.0     0         --     --          --         ``rps_slice/06_line_rate_ir.rst``
top     b2b7510    --       global route, judged   +51.4     0          -5.1      0         --     --          --         ``rps_top/13_spares_route_stage.rst``
top     7ebca27    --       global route, judged   +17.8     0          +6.6      0         --     --          --         ``rps_top/13_spares_route_stage.rst``
top     7ebca27    --       detailed route         -1.6      --         -9.4      0         0      --          --         ``rps_top/13_spares_route_stage.rst``
top     7ebca27    --       ECO, detailed route    +7.1      0          +5.1      0         0      --          --         ``rps_top/13_spares_route_stage.rst``
slice   7ebca27    40       detailed route         +14.0     0          +6.6      0         0      --          18,861     ``rps_slice/07_release_build_eco.rst``
slice   eec059c    40       sign-off, slew FF      +11.4     0          +2.8      0         0      --          18,861     ``rps_slice/07_release_build_eco.rst``
slice   0e09b1b    40       sign-off, slew SS      +15.8     0          +5.9      0         0      --          18,861     ``rps_slice/07_release_build_eco.rst``
top     75b2c38    --       global route, grid     +54.6     0          --        0         --     --          --         ``rps_top/14_line_rate_grid.rst``
top     75b2c38    --       detailed route, grid   --        --         --        0         0      --          --         ``rps_top/14_line_rate_grid.rst``
slice   75b2c38    40       sign-off, release      +25.9     0          +5.8      0         0      --          18,861     ``rps_slice/07_release_build_eco.rst``
top     75b2c38    --       sign-off, release      +27.3     0          -3.3      0         0      --          13,072     ``rps_top/14_line_rate_grid.rst``
top     c0e39d8    --       ECO, split and pad     +45.4     0          +5.2      0         0      --          --         ``rps_top/15_eco_split_and_hold.rst``
slice   c0e39d8    40       sign-off, release      +25.9     0          +5.8      0         0      --          18,861     ``rps_top/15_eco_split_and_hold.rst``
top     c0e39d8    --       sign-off, release      +39.8     0          +5.5      0         0      --          13,072     ``rps_top/15_eco_split_and_hold.rst``
======  =========  =======  =====================  ========  =========  ========  ========  =====  ==========  =========  =====================================

Area is the synthesized cell and macro area, or after the clock tree the design area that OpenROAD reports; cells are the synthesized instances, macros included.
Hold is the worst hold slack at the FF corner after the clock tree.
Overflow is the global router's count of overflowing edges on the placed database; for the top's tree-stage rows it is that of a three-iteration probe of global routing on the tree stage's database.
The top's rows from detailed route on take setup at SS and hold at FF from parasitics extracted by the platform's rules; the ECO row's hold is that after its FF round.
The slice's clean-clone row is a rebuild of the unchanged slice from an empty build folder, whose DEF and views equal those of 2b0cfde bit for bit, so its figures are that run's; the top's global-route row of 788d87b takes setup with both corners loaded.
The rows of 6493991 are the release 1.1 design (built from an empty folder at ae01165) taken from its tree stage through the reworked route stage and ECO; its global-route row gives setup at SS and hold at FF, each in a session of its own.
The rows of b8e9760 carry the spare cells, with the route and ECO stages of release 1.1.
The slice's rows from 7ebca27 on are one build folder of the release build, resumed from its content stamps after each fix of the ECO script; their sign-off rows failed only the slew limit (``electrical``); the top's TNS after detailed routing was not read.
The rows of c0e39d8 are the release build of 75b2c38 resumed in its folder from its content stamps: the top's ECO stage again on its routed database (its first session at 0d90ba7), its final stage and both sign-off runs; the slice's layout is that of 75b2c38, and its sign-off run gave the same figures.

Each level's ``report_excerpts.txt`` holds the worst setup path at SS and hold path at FF in each mode, the static IR drop and the final global-routing congestion of its last full sign-off run, as ``scripts/report_excerpts.py`` writes them from that run's reports.

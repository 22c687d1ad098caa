Flow runs
=========

Every run of the flow that decided something has a record here, named
``NNN-short-name.rst``, with the layout picture of that run beside it. The
timing figures are from the slow corner with ideal clocks, 5% derates and
0.2 ns of setup uncertainty, estimated from placement. Overflow is the last
overflow of global placement, and area is the placed design area with the
six SRAMs. From run 006 on, clocks are propagated, timing is extracted
after routing, hold is the worse of the slow and fast corners, overflow is
that of global routing, area is the routed design area without fill, and
the DRC count is that of the router's own check. A run that stopped before
detailed routing gives the figures of its last stage, and from run 015 on
WNS, TNS and hold are sign-off's own.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (um2)
     - notes
   * - 001
     - ``93c3057``
     - detailed placement
     - -2.113
     - -692.4
     - -0.652
     - 0.0999
     - not run
     - 1,749,435
     - first run on the real RTL, wirelength-driven placement
   * - 002
     - RTL ``10adf80``
     - detailed placement
     - -0.852
     - -39.0
     - -0.639
     - 0.194
     - not run
     - 1,819,050
     - unit regions, timing-driven; placement diverged, delay cells on scan_en
   * - 003
     - RTL ``10adf80``
     - detailed placement
     - -2.461
     - -129.4
     - -0.640
     - 0.0992
     - not run
     - 1,801,710
     - unit regions without the placer's buffers; regions dropped
   * - 004
     - ``e8988b4`` on RTL ``10adf80``
     - detailed placement
     - -0.241
     - -2.0
     - -0.637
     - 0.0997
     - not run
     - 1,765,199
     - timing-driven, strong buffers, rebuffer chains removed
   * - 005
     - ``a398d88``
     - detailed placement
     - -0.299
     - -2.4
     - -0.625
     - 0.0988
     - not run
     - 1,779,984
     - flow of run 004 on the RTL of ``41055fa``, ci-flow passes
   * - 006
     - ``cbbf867`` (tree), ``d0b54cc`` (route)
     - GDS
     - -0.424
     - -5.0
     - 0.001
     - 0
     - 0
     - 1,914,976
     - first tree, route and GDS; routed past the setup floor for the layout checks
   * - 007
     - ``c5b5692`` (RTL), ``a398d88`` (flow)
     - detailed placement
     - +0.302
     - 0
     - -0.640
     - not read
     - not run
     - 1,765,968
     - RTL adders kept as parallel-prefix carries, product rows in carry-save form
   * - 008
     - ``c901fba`` (flow), ``b9c40cd`` (RTL)
     - global route
     - -0.249
     - not read
     - -0.007
     - 0
     - not run
     - 1,919,037
     - capture registers at the SRAM pins, shift-mode repair
   * - 009
     - flow of ``2d6517d`` in part, ``b9c40cd`` (RTL)
     - global route, stopped
     - -0.586 (before repair)
     - not read
     - -0.392
     - 2
     - not run
     - not read
     - gate enables buffered, clock wires cut; Metal5 overflow after repair
   * - 010
     - ``83f9270`` (RTL), frozen outline
     - global route
     - -1.092
     - -1.762
     - -0.746
     - 0
     - not run
     - 1,993,480
     - detours through the crowded corridor after the tree
   * - 011
     - as 010, small buffers allowed in global placement
     - global route, stopped
     - -3.384
     - not read
     - -0.519
     - 0
     - not run
     - 1,931,077
     - the same detours; not Metal5
   * - 012
     - as 011, three placements
     - global route, ideal clocks
     - +0.164
     - 0
     - not read
     - not read
     - not run
     - not read
     - routability-driven placement chosen
   * - 013
     - ``2d6517d``, ``0cd9de4``
     - global route, before repair
     - -0.106
     - not read
     - -0.051
     - 0
     - not run
     - not read
     - planned clock trunk against the tree builder (-0.409 ns)
   * - 014
     - ``be3c656``
     - global route, stopped at the route stage's entry check
     - -3.678
     - not read
     - -0.110
     - 0
     - not run
     - not read
     - first ``make signoff``; a full global route after antenna repair brought the detours back
   * - 015
     - clean clone of ``07f0dde``, global route on at ``6806495``
     - GDS and the whole sign-off run
     - -2.458
     - -49.22
     - -0.242
     - 0
     - 0 (router and the kit's decks)
     - 1,926,269
     - ``make signoff``; gatherer read and clock leaves detoured in the crowded corridor
   * - 016
     - ``7987e80`` on run 015's databases
     - ECO stage, repair before routing
     - -0.286
     - not read
     - +0.051
     - 0
     - not run
     - not read
     - ECO trials: extraction scaled like sign-off reads sign-off's -2.458 ns exactly; routing only the changed nets did not converge; a two-cycle gatherer read broke the frozen outline's utilization
   * - 017
     - clean clone of ``debc435`` to the route stage, ``a7e6174`` on
     - sign-off, stopped at the antenna failure
     - -0.927
     - -2.69
     - +0.019
     - 0
     - 0 (router)
     - 1,931,895
     - ``make signoff`` with the ECO stage; hold, slew and capacitance met; two antenna nets after the final stage
   * - 018
     - ``3587c7a`` in the clone of run 017
     - GDS and the whole sign-off run
     - -0.924
     - -2.72
     - +0.019
     - 0
     - 0 (router and the kit's decks)
     - 1,931,912
     - ``make signoff``; SIGNOFF OPEN on setup and clock-pin slew in the gatherer, and mutants; hold, slew, capacitance and antennas met
   * - 019
     - clean clone: ``544331b`` to the route stage, ``b6db36c`` ECO and final, ``2cd563a`` sign-off
     - GDS and the whole sign-off run
     - +0.042
     - 0
     - +0.003
     - 0
     - 0 (router and the kit's decks)
     - 1,895,359
     - ``make signoff``; ``buf_8`` clock leaves and ECO patch rounds (useful skew, clock leaves); setup and clock-pin slew met; SIGNOFF OPEN on mutants alone
   * - 020
     - clean clone of ``6c01cd1``
     - GDS and the whole sign-off run
     - +0.047
     - 0
     - +0.010
     - 0
     - 0 (router and the kit's decks)
     - 1,879,595
     - ``make signoff``; clock-path transition limit of 0.3 ns in the constraints, gate tap tree after the leaves, gates locked beside their root buffers; worst clock-path slew 0.208 ns at the slow corner; SIGNOFF OPEN on mutants alone, every own check passes
   * - 021
     - clean clone of ``d174e96``
     - GDS; sign-off stopped during DRC
     - -0.041
     - -0.132
     - +0.041
     - 0
     - 0 (router); decks not finished
     - 1,878,171
     - ``make signoff``; SRAM clock leads 0.725 to 0.863 ns; slack failed on the report input, which the ECO stage had timed against a port reference register chosen before extraction
   * - 022
     - ``02d1922`` in the build folder of run 021 (stages to routing unchanged)
     - GDS and the whole sign-off run
     - +0.115
     - 0
     - +0.021
     - 0
     - 0 (router and the kit's decks)
     - 1,878,595
     - ``make signoff``; the ECO stage reads the constraints after extraction; report input repaired with useful skew; SIGNOFF OPEN on mutants alone, every own check passes
   * - 023
     - ``9c0f061``, clean clone and empty build folder
     - GDS and the whole sign-off run
     - +0.115
     - 0
     - +0.021
     - 0
     - 0 (router and the kit's decks)
     - 1,878,595
     - ``make signoff`` from a clean checkout; databases equal runs 021 and 022 byte for byte; SIGNOFF OPEN on mutants and size (held to the 64,000 ceiling), every own check passes
   * - 024
     - ``f5c38f2``, sign-off at ``8e4992b``, clean clone
     - GDS and the whole sign-off run
     - +0.105
     - 0
     - +0.006 (removal in shift; hold +0.026)
     - 0
     - 0 (router and the kit's decks)
     - 1,869,015
     - synthesis drops the logic that only the adders' kept nets held: size passes at 62,888 logic cells; SIGNOFF FAIL on cfg_clk port skew (0.678 ns, six held request registers placed up to 1.8 mm east), mutants open
   * - 025
     - ``e7064bf``, from global placement at ``f70df47``, clean clone
     - GDS and the whole sign-off run
     - +0.090
     - 0
     - +0.009 (removal in shift; hold +0.042)
     - 0
     - 0 (router and the kit's decks)
     - 1,868,188
     - cfg_clk registers held within 200 um of the west edge: port skew 0.009 ns; SIGNOFF OPEN on mutants alone (a fault of the command), every own check passes
   * - 026
     - ``074dc05``, on run 025's ECO database
     - ECO shift step and final stage (trial)
     - +0.090 (final stage)
     - 0
     - +0.050 (functional at the final stage, shift at the ECO stage)
     - 0 (incremental, 23 nets)
     - 0 (router)
     - 1,868,389
     - shift hold and removal repaired on extracted parasitics: ``rst_n`` removal +0.011 to +0.250 ns at the fast corner; the final stage's setup now matches sign-off's extraction; sign-off not run
   * - 027
     - ``074dc05``, clean clone and empty build folder
     - GDS and the whole sign-off run
     - +0.090
     - 0
     - +0.050 (both modes; removal in shift +0.066)
     - 0
     - 0 (router and the kit's decks)
     - 1,868,389
     - ``make signoff`` from an empty folder; databases to routing equal run 025's byte for byte; the ECO stage's shift step lifts shift hold and removal; SIGNOFF OPEN on mutants alone (a fault of the command), every own check passes
   * - 028
     - ``e619b56``, clean clone and empty build folder
     - GDS and the whole sign-off run
     - +0.054
     - 0
     - +0.052 (both modes; removal in shift +0.060)
     - 0
     - 0 (router and the kit's decks)
     - 1,866,201
     - the register file's access stage: the write decode is no longer the worst path, the gatherer's read is (-0.782 ns routed, met by the ECO stage with useful skew on two registers); the access registers were placed at the west edge; SIGNOFF OPEN on mutants alone (a fault of the command), every own check passes
   * - 029
     - ``1d3f208``, clean clone, 7 threads
     - placement (stopped in the clock tree stage)
     - +0.466
     - 0
     - not read
     - not run
     - not run
     - 1,757,836 (placed)
     - gatherer select registers moved to their loads' median: worse, since the selects' inverters stayed at the decode; reverted
   * - 030
     - ``69757e4``, clean clone, 7 threads
     - global route (failed)
     - -0.993 (before repair)
     - not read
     - not read
     - 315
     - not run
     - 1,757,444 (placed)
     - select registers and their inverters moved to their loads: placement +0.748 ns, but global route overflowed in the gatherer's read (GRT-0116); reverted
   * - 031
     - ``b53aa9f``, clean clone, 7 threads
     - global route
     - -0.068
     - not read
     - +0.020
     - 0
     - not run
     - 1,782,064 (placed)
     - ``buf_1`` and ``buf_2`` barred in global placement: the gatherer's read into ``acc_i_2[11]`` +0.666 to +2.085 ns at placement, but the lane's product registers moved 800 um from its delta registers (-0.318 ns before repair at global route); reverted
   * - 032
     - ``715f728``, clean clone, 8 threads
     - global route
     - +0.012
     - 0
     - +0.048
     - 0
     - not run
     - 1,839,863 (placed)
     - four select copies in the gatherer, two register access stages, placer buffers removed: the gatherer's read left the worst paths (-0.349 ns before repair, on the lane); the access stages stayed at the west edge
   * - 033
     - ``2844108``, clean clone, 6 threads
     - detailed placement
     - +0.034
     - 0
     - not read
     - not run
     - not run
     - 1,843,980 (placed)
     - register access stage held at the midpoint: the decode went with it; the read data registers and the update counter's ripple chain were next
   * - 034
     - ``fa57788``, clean clone beside the locked limits, 8 threads
     - detailed placement (stopped)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - synthesis counted 65,409 logic cells, over the ceiling of 64,000, with a pair of prefix adders for each of the lane's four hop sums; stopped, and ``6f748c4`` gives the hop sums one adder each for I and Q
   * - 035
     - ``6f748c4`` (documents of ``84abe57``), clean clone beside the locked limits, 8 threads
     - sign-off, release 1.0
     - +0.107
     - 0
     - +0.051
     - 0
     - 0
     - 1,952,741
     - select copies, second access stage held at the midpoint, placer buffers removed, one prefix adder module: the gatherer's read +0.310 ns routed before the ECO stage, SIGNOFF OPEN with 28 passed and only the mutant check open; worst routed paths met with useful skew on 22 registers
   * - 036
     - ``1e79f81`` (pending row of ``727ed9a``), clean clone beside the locked limits and testbench, 8 threads
     - sign-off, release run for 1.1
     - -0.063
     - -0.063
     - +0.050
     - 0
     - 0
     - 1,966,472
     - group sums start at the rounding constant, table ROM read registered, fitted global-route estimate, gatherer clock gates on a grid, full abstract: run 035's worst paths meet routed (conjugate rows +0.882 ns), but the gatherer's read falls to -0.653 ns before the ECO stage and misses sign-off by 0.063 ns after the ECO stage's shift step put a 1.06 ns hold cell on it; own clock-path transition check fails at three gatherer clock buffers (0.326 ns); SIGNOFF FAIL (slack)
   * - 037
     - ``d2b77b0`` (ECO stage of ``8b72b49``), clean clone beside the locked limits and testbench, 8 threads
     - ECO stage (stopped)
     - +0.232
     - 0
     - +0.022
     - 0
     - not run
     - not read
     - WNS, TNS and hold from the ECO stage's last patch round, not from sign-off. Flow fixes at the causes of run 036's misses: a 1.2 ns data transition limit before repair at global route and in the ECO stage's full round, shift step kept off register D pins, clock-path drivers resized: the gatherer's read -0.529 ns routed before the ECO stage, +0.266 ns after the full round with no useful skew; a gate root resized to buf_16 put its clock gate's output at 0.302 ns (``55f4773``); stopped, and run 038 builds the same from an empty folder
   * - 038
     - ``55f4773`` (ECO stage and after from ``99a1692``), clean clone beside the locked limits and testbench, empty build folder, 8 threads
     - sign-off, release 1.1
     - +0.230
     - 0
     - +0.050
     - 0
     - 0
     - 1,971,473
     - release run of 1.1, the databases up to detailed routing equal to run 037's: the gatherer's read -0.529 ns routed before the ECO stage, +0.266 ns after its full round on the 1.2 ns transition limit, no useful skew; worst clock-path pin 0.238 ns; kit Liberty 0.1.4 met at every corner (+0.156 ns setup); SIGNOFF OPEN with 28 passed and only the mutant check open

   * - 039
     - ``a75c362`` (ECO stage only, on run 038's routed database), 4 threads
     - ECO stage
     - +0.199
     - 0
     - +0.051
     - not read
     - 0
     - not read
     - WNS and hold from the ECO stage, not from sign-off. The full round extracts again between its slew repair and its setup repair: the setup repair reads +0.196 ns on extracted parasitics (+0.155 ns on wire-load models before) and has nothing to mend; the stage ends 0.03 ns below run 038
   * - 040
     - ``a7c8c5b`` (tree stage and global route on run 038's placed database), 4 threads
     - global route
     - -0.155
     - -0.551
     - -0.017
     - 0
     - not run
     - not read
     - a gate's balancing pads behind it in ``buf_8``, no dummy loads: clock network 35.69 to 28.20 mW (estimate); the global route's worst path lost the 0.09 ns that run 038's early history tap gave it
   * - 041
     - ``4a62559``, then ``c8a1d01``, clean clone, 8 threads
     - global route
     - +0.011
     - 0
     - -0.044
     - 0
     - not run
     - 1,939,458
     - the gated RTL of release 1.2 (30 new gates over 2,957 registers): with the entry gates on the gather region's gate tap 559 pads stood behind them and setup read -1.353 ns; with a gate tap of their own, 228 pads behind gates and +0.011 ns. Power at global route: 51.08 mW on the workload and 17.62 mW at idle, against 78.66 and 55.16 mW for release 1.1 at its global route
   * - 042
     - ``a75c362``, clean clone beside the locked limits and testbench, empty build folder, 8 threads
     - sign-off, first release run for 1.2
     - +0.123
     - 0
     - +0.050
     - 0
     - 0
     - 1,942,283
     - release 1.2's gating, pads behind gates and ECO extraction: workload power 49.36 mW (clock network 19.24 mW) against 76.18 mW, idle 17.36 mW against 54.43 mW; routed -0.126 ns before the ECO stage; two clock buffers for useful skew (gatherer read, register decode) to reach +0.1 ns, so no release; SIGNOFF OPEN with only the mutant check open
   * - 043
     - ``a75c362`` with the ECO stage's setup repair to +0.1 ns in place of useful skew (trial, not committed), on run 042's routed database, 4 threads
     - ECO stage
     - -0.004
     - not read
     - +0.030
     - not read
     - 0
     - not read
     - WNS and hold from the ECO stage's last patch round. Each patch round's pin swap on the gatherer's read read +0.17 to +0.18 ns on the resizer's estimate and -0.004 ns once routed and extracted, so sizing there does not converge and the flow keeps run 042's patch rounds
   * - 044
     - ``09fd2cb``'s closure margins in trial copies, on run 042's clock tree database; global route on 4 threads, routing on 8 and 6, ECO stage on 6
     - ECO stage (trial B); routing (trial A)
     - +0.144
     - 0
     - +0.035
     - 0
     - not read
     - 1,939,543 at global route
     - setup margins for the global-route repairs on the gatherer's read and the register decode: with 0.90 / 0.30 ns the read's global route moved back to +0.289 ns and the routed design met by +0.124 ns; with 1.20 / 0.45 ns (12 resized cells, 2 buffers, 8 pin swaps) it met by +0.246 ns before the ECO stage (run 042: -0.126 ns), and the ECO stage ended at +0.144 ns with no clock buffer for useful skew. WNS and hold are the ECO stage's
   * - 045
     - ``09fd2cb``, clean clone beside the locked limits and testbench, empty build folder, 8 threads
     - sign-off, second release run for 1.2
     - +0.128
     - 0
     - +0.043
     - 0
     - 0
     - 1,942,054
     - run 042 with the closure margins of run 044: routed +0.246 ns before the ECO stage, no clock buffer for useful skew, SIGNOFF OPEN with only the mutant check open; workload power 49.37 mW (clock network 19.25 mW), idle 17.35 mW; the kit's cell Liberty 0.1.4 misses by 0.008 ns on the gatherer's select stage at the slow corner, so no release
   * - 046
     - ``09fd2cb`` with a setup margin of 0.75 ns on the gatherer's select registers (committed after the run), trial copy on run 045's clock tree database; routing and ECO stage on 8 threads
     - ECO stage
     - +0.236
     - 0
     - +0.022
     - 0
     - not read
     - not read
     - the select stage, run 045's worst path and its one miss with the kit's cell Liberty, gets the global-route repair's attention (66 endpoints, 22 buffers): routed +0.267 ns before the ECO stage, +0.236 ns after it, no useful skew; with the kit's Liberty setup meets by 0.117 ns, but hold reads -0.004 ns at the fast corner, since the patch rounds repair hold to 0.02 ns. WNS and hold are the ECO stage's
   * - 047
     - ``d0cab30`` with every ECO round's hold repair at 0.05 ns (trial, not committed), on run 046's routed database, 12 threads
     - ECO stage
     - +0.236
     - 0
     - +0.050
     - 0
     - not read
     - not read
     - the kit's cell Liberty then meets hold at the fast corner (+0.014 ns) but reads -0.000 ns on one endpoint at the slow corner, so the change stays out of the flow. WNS and hold are the ECO stage's

Mammoth-NPRACH release notes
============================

Each release is named by the commit that records it, and is rebuilt from a
clean clone of that commit, placed beside the locked limits and testbench,
with ``make signoff``.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit
     - flow inputs of
     - release run
     - verdict
   * - 1.1
     - ``ab81f16``
     - ``99a1692``
     - flow run 038
     - SIGNOFF OPEN, mutant check open
   * - 1.0
     - ``b2dcdae``
     - ``6f748c4``
     - flow run 035
     - SIGNOFF OPEN, mutant check open

Both releases miss the size target of 48,000 logic cells (1.5 times the
planned 32,000) at one lane, with 63,966 in release 1.0 and 63,575 in
release 1.1, which their release runs judged against 64,000.

Flow run 036, the first release run for 1.1, built ``1e79f81`` and ended in
SIGNOFF FAIL (slack, -0.063 ns); no release was made from it. Flow run 042,
the first release run for 1.2, built ``a75c362`` and ended in SIGNOFF OPEN
with only the mutant check open, but its ECO stage used two clock buffers
for useful skew, which release 1.2 must not need. Flow run 045, the second,
built ``09fd2cb`` and ended in SIGNOFF OPEN with only the mutant check
open and no useful skew, but the kit's cell Liberty 0.1.4 misses setup by
0.008 ns on one path there, and release 1.2 must meet it at every corner.
No release was made from either.

Release 1.2 (in progress)
-------------------------

Release 1.2 recovers power at its causes with the function bit-exact and
release 1.1's timing kept. Its second release run, flow run 045, built
``09fd2cb`` with ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` in a clean
clone beside the locked limits and testbench, with an empty build folder,
in one uninterrupted run, and ended in SIGNOFF OPEN with 28 checks passed
and only the mutant check open (25 of 30, as in release 1.1). Every own
check passed and failed on its spoiled input. It meets every power target
and every kept timing target but one: ``make kit-liberty`` reads -0.008 ns
at the slow corner in functional mode on the gatherer's select stage
(``head_data[39]`` to ``select_q_low_1[55]``, +0.128 ns with the flow's
Liberty 0.1.3), so no release was made from it. Its RTL counts 61,388
logic cells at one lane, which misses the size target of 48,000 (run 045
judged size against 64,000).

Every power change below was made for a line of the power table of release
1.1 (design plan, Power), and flow run 045 shows what each gave.

.. list-table:: Changes for release 1.2 and the lines that gave their reasons
   :header-rows: 1

   * - change
     - commits
     - reason (design plan, Power, flow run 038)
     - result in flow run 045
   * - load-enable gating: 30 gates, each enabled by its registers' own
       load condition, over 2,957 registers of the sequencer, register
       map, report FIFO, gatherer pipeline, peak detector, read captures
       and return stages, after a review of the scheme (G1 to G6)
     - ``1af5bf6``, ``8f695ec``
     - P10, free registers: 22.2 mW on the workload, 24.6 mW at idle, and
       the leaf buffers above them in P2
     - free registers 6.4 mW on the workload, 6.8 mW at idle; region tap
       trees 17.5 to 4.9 mW; 2,187 fewer logic cells
   * - a gate's balancing pads between the gate and its root, in ``buf_8``
     - ``a7c8c5b``
     - P6, 138 of the 217 ``buf_16`` pads toggling ahead of gates that are
       mostly closed
     - pads 5.20 to 2.34 mW with 228 behind gates at 0.03 mW
   * - no dummy loads in the tree
     - ``a7c8c5b``
     - P7, 961 dummy loads, 2.9 mW
     - none
   * - the gatherer's entry gates on a gate tap of their own
     - ``c8a1d01``
     - P6 again: with the region's later gates on their tap, the entries
       took 559 pads (flow run 041)
     - 317 pads in all

Two flow changes serve the timing that release 1.1 held, which the gating
had cost:

.. list-table:: Flow changes for release 1.2's timing
   :header-rows: 1

   * - change
     - commit
     - reason
     - result in flow run 045
   * - an extraction between the ECO stage's slew repair and setup repair
     - ``a75c362``
     - a weakness of release 1.1: the setup repair timed the nets that the
       slew repair had changed on wire-load models (flow run 039)
     - the setup repair saw +0.150 ns extracted and had nothing to mend
   * - setup margins for the global-route repairs: 1.20 ns on the
       gatherer's read, 0.45 ns on the register decode
     - ``09fd2cb``
     - flow run 042: the read met by 0.724 ns at global route and missed by
       0.126 ns routed, and the ECO stage met +0.1 ns only with two clock
       buffers for useful skew (flow runs 043 and 044)
     - routed +0.246 ns before the ECO stage, no clock buffer for useful
       skew, sign-off +0.128 ns

Sign-off's power on the workload fell from 76.18 to 49.37 mW, and its
clock network from 34.80 to 19.25 mW. At idle the block draws 17.35 mW
against 54.43 mW, and in the field 18.05 mW against 54.92 mW. Before the
ECO stage the routed design meets by 0.246 ns (release 1.1: a miss of
0.529 ns). The global-route estimate (+0.011 ns, on the lane) reads the
routed design 0.235 ns pessimistic, against the target of a 0.15 ns miss
(release 1.1: 0.549 ns optimistic); on the read alone it is still 0.355 ns
optimistic, which the margin covers. The worst path at sign-off is now
the gatherer's select stage, the head beat's tag through the stalls to the
load enable of the 384 select registers behind seven ``buf_4`` fanout
buffers in series; it is the one path that misses with the kit's Liberty.
Flow run 046 adds a margin of 0.75 ns on the select registers (``d0cab30``),
which meets the kit's Liberty in setup (+0.117 ns on the ECO stage's
database) but leaves its hold at -0.004 ns at the fast corner, since the
ECO stage's patch rounds repair hold to 0.02 ns only.

Release 1.1
-----------

Release 1.1 fixes release 1.0's routed worst paths at their causes, closes
setup at sign-off without useful skew, meets the kit's cell Liberty 0.1.4
at every corner, and brings a complete abstract. Its release run, flow run
038, built ``55f4773`` with ``make signoff`` from a clean clone with an
empty build folder, beside the locked limits and testbench. During its
ECO stage, run 037 stopped on the same ECO scripts at the end of the shift
step, on ``reset_path``, which OpenROAD does not have; run 038 was stopped
in the ECO stage's first round, ``99a1692`` replaces that one line with
``unset_path_exceptions`` (its other changes are design-plan and run-table
text), it was pulled into the clone, and ``make
signoff`` was started again. The
stages up to detailed routing found their inputs unchanged; the ECO stage
and all after it ran on ``99a1692``. Commit ``ab81f16`` records the
release, and the commits after ``99a1692`` change documents and run records
only. Release 1.1 is rebuilt with ``git checkout ab81f16`` and ``make
signoff`` in a clean clone placed beside the locked limits and testbench.

The block is **not signed off**. Sign-off ended in SIGNOFF OPEN with 28
checks passed, the lock among them, and the mutant check open as a fault of
the command, as in release 1.0; frozen, rebuilt, levels, faults and record
do not apply to this run (the record wrote ``runs/signoff.csv``). ``make
signoff`` ran every one of the project's own checks and the views after it,
and all of them passed; each own check failed on its spoiled input.

.. list-table:: Changes for release 1.1 and the reports that gave their reasons
   :header-rows: 1

   * - change
     - commits
     - reason
     - result in flow run 038
   * - gatherer group sums start at the rounding constant, so the history
       write has no rounding adder; done index on ``rep_advance``; skid
       entry loaded while empty
     - ``8ad0896``
     - run 035, routed before the ECO stage: ``sum_i_3[2]`` to
       ``hist_wdata[47]`` -0.599 ns; done index -0.100 ns and skid entry
       +0.032 ns after the ECO stage's full round
     - gatherer write +3.547 ns and entry +0.485 ns routed before the ECO
       stage; 345 fewer logic cells
   * - lane table's ROM read registered inside the table, in place of the
       last address stage; one ROM module for both tables
     - ``ea8424b``, ``ce486da``
     - run 035's sign-off worst path, ``angle_pipe[0][11]`` to
       ``cos_antenna1[9]``, +0.107 ns, and -0.097 ns under Liberty 0.1.4
     - lane table +2.557 ns routed before the ECO stage
   * - the gatherer's 96 clock gates on a grid once the tree is built
     - ``0da675e``
     - ``scripts/lane_study.sh`` on run 035: the gates, roots and pads were
       stacked over the conjugate rows, whose window went from 0.66 to 0.93
       density at the tree stage
     - conjugate rows +0.860 ns routed before the ECO stage (-0.616 ns in
       run 035)
   * - global-route estimate with layer values fitted to the extraction,
       the LEF's via resistances and the corners' capacitance scale
     - ``ae58d61``, ``7ef27ee``
     - ``scripts/estimate_compare.tcl`` on run 035: +0.039 ns estimated
       against -0.616 ns extracted on the same netlist
     - groups in the same order as extracted; the read 0.683 ns optimistic
       in the most crowded tiles
   * - data transition limit of 1.2 ns before repair at global route and
       in the ECO stage's full round
     - ``d2b77b0``
     - run 036: the gatherer's read, of single-drive ``nand4``, ``nand3``,
       ``a221oi``, ``a22oi`` and ``o21ai`` cells, -0.653 ns routed, a
       ``nand4_1`` at 2.2 ns of transition
     - read +0.021 ns at global route, -0.529 ns routed, +0.266 ns after
       the ECO stage's full round
   * - the ECO stage's shift step repairs hold only at chain links, scan
       ports and resets
     - ``d2b77b0``, ``99a1692``
     - run 036: its 1.06 ns delay cell on the read into ``acc_q_2[8]`` took
       setup from +0.058 to -0.063 ns
     - 14 cells, all on chain links; setup unchanged at +0.230 ns
   * - patch rounds run to the +0.1 ns setup target; useful skew not bounded
       by hold; clock-path drivers over 0.27 ns one size up, a resized
       gate root behind a ``buf_8`` of its own
     - ``d2b77b0``, ``8b72b49``, ``55f4773``
     - run 036: three gatherer tree inputs at 0.311 to 0.326 ns; run 037:
       a resized root put its gate's output at 0.302 ns
     - no useful-skew buffer; worst clock-path pin 0.238 ns at the slow
       corner
   * - abstract obstruction over the whole outline with the pins cut out,
       ``SYMMETRY X Y``, and a check that fails on release 1.0's abstract
     - ``41bcbc8``
     - release 1.0's abstract: 7.5 um unblocked at the east edge, pins under
       the obstruction, no ``SYMMETRY``
     - ``make views-check`` passes on run 038's abstract: six layers, 215
       pins, no fault
   * - release review of the RTL changes, rows T1 to T11
     - ``d206460``
     - the lane's pipeline and the gatherer's write path changed
     - every case agrees with release 1.0 cycle for cycle; three cases are
       reached by no bench test (T3, T6, T8)
   * - locked testbench and bench cases copied into the project
     - unchanged files
     - the lock now holds the testbench
     - sign-off ``lock`` passes

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (run 035)
     - release 1.1 (run 038)
   * - verdict
     - SIGNOFF OPEN, mutant check open
     - SIGNOFF OPEN, mutant check open
   * - setup, slow corner
     - +0.107 ns
     - +0.230 ns (gatherer read, ``acc_q_2[17]``)
   * - routed, before the ECO stage
     - -0.616 ns (lane conjugate rows)
     - -0.529 ns (gatherer read)
   * - global route after repair, and its miss of the routed figure
     - -0.066 ns, 0.55 ns
     - +0.020 ns after the route stage's sizing, 0.549 ns
   * - clock buffers added for useful skew
     - 39 on 22 registers
     - none
   * - hold, fast corner
     - +0.051 ns
     - +0.050 ns
   * - logic cells
     - 63,966
     - 63,575
   * - power on the workload
     - 75.12 mW (clock network 33.84 mW)
     - 76.18 mW (clock network 34.80 mW)
   * - kit cell Liberty 0.1.4
     - setup -0.151 ns at 17 endpoints
     - met: setup +0.156 ns slow, hold +0.011 ns fast
   * - clock-path transition, slow corner
     - 0.225 ns
     - 0.238 ns

Power on the workload is 1.06 mW above release 1.0's, 0.96 mW of it in
the clock network. The tree stage places 217 balancing pads (157 in run
035) and 796 hold cells (411), as in run 036; a tree trial on run 036's
placement without the gate grid placed 227 pads, so the pads follow this
netlist's placement. Run 036, with the same tree, read 76.26 mW.

Hand-off checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` on run 038 found all 213 ports of the abstract on their
edges, and the abstract's obstruction over the whole outline on six layers
with the 215 pins cut out and ``SYMMETRY X Y``, with no fault. It timed the
hand-off set alone (netlist, corner SPEF, hand-off SDC and the cell and SRAM
Liberty) in a fresh OpenSTA session against the final stage's timing of the
same database: all 48 figures of both modes at the slow and fast corners
agree to the picosecond (functional slow setup +0.230 ns, fast hold
+0.050 ns). ``make views-model-check`` found every port in the slow,
typical and fast models, and no model arc out of tolerance: the largest
differences against the routed block at the slow corner are 39 ps on the
``clk`` ports and 61 ps on the register port. Without the block's 5%
derates in the models, the derated block differs from them by 0.21 to
0.24 ns on the ``clk`` ports at the slow corner (integration notes, What
the models leave out).

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Each is described with its reason in the sign-off status document
(Mammoth-NPRACH sign-off status, Open items).

.. list-table:: Open items of release 1.1
   :header-rows: 1

   * - item
     - figure (flow run 038)
     - reason
   * - mutant check
     - 25 of 30 caught against a bar of 26, 19 of 20 in control logic
     - a fault of the command, which stops every equivalence proof at 20 s
       of processor time; the five survivors change nothing at the ports
       and ``make mutant-proofs`` proves two of them equivalent
   * - size
     - 63,575 logic cells at one lane against 48,000
     - the lane's 16 multipliers, with one lane where two are planned
   * - routed design before the ECO stage
     - -0.529 ns on the gatherer's read (target: met, or missed by under
       0.1 ns)
     - the read's OR tree runs on Metal4 and Metal5 through the corridor's
       most crowded tiles, where the routed nets carry 10 to 40% more
       capacitance than the global-route estimate; the ECO stage's full
       round meets it (+0.266 ns)
   * - global-route estimate
     - 0.549 ns from the routed figure (target 0.15 ns)
     - coupling in crowded tiles, which the estimate does not model
   * - review cases T3, T6 and T8
     - reached by no test of the locked bench
     - the bench is locked; they wait for a bench that reaches them
   * - hold margin
     - +0.050 ns at the fast corner
     - the ECO stage repairs hold to 0.05 ns and no more

Release 1.0
-----------

Release 1.0 is the first hand-off of the Mammoth-NPRACH block to chip
integration. Flow run 035 built it with ``make signoff`` from a clean clone
of ``6f748c4``, placed beside the locked limits, with an empty build folder,
and commit ``b2dcdae`` records it. The commits between ``6f748c4`` and
``b2dcdae`` change documents, the pending list and run records, and no input
of the flow stages. Release 1.0 is rebuilt with ``git checkout b2dcdae``
followed by ``make signoff`` in a clean clone placed beside the locked
limits.

The block is **not signed off**. Sign-off ended in SIGNOFF OPEN with
28 checks passed, the lock among them, and the mutant check open as
a fault of the command (Open items below). The release goes out from this
run all the same, with every open item and its figure listed here.

Contents
~~~~~~~~

``make views`` writes the set into ``build/views/`` from the final database,
and ``make views-check`` checks it. None of these files is kept in the
repository.

.. list-table:: Hand-off set
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``nprach_top.gds``
   * - abstract
     - ``nprach_top.lef``
   * - netlists, without and with supplies
     - ``nprach_top.v``, ``nprach_top.pg.v``
   * - parasitics, nominal and at the slow and fast corners
     - ``nprach_top.spef``, ``nprach_top_slow.spef``, ``nprach_top_fast.spef``
   * - timing models, slow, typical and fast
     - ``nprach_top_slow.lib``, ``nprach_top_typ.lib``, ``nprach_top_fast.lib``
   * - constraints, functional and scan shift
     - ``nprach_top_func.sdc``, ``nprach_top_shift.sdc``

The integration notes (Mammoth-NPRACH integration) describe the outline,
pins, power grid, clocks, resets, scan and what the timing models leave out.

Verdict and figures
~~~~~~~~~~~~~~~~~~~

Flow run 035 ended in SIGNOFF OPEN: 28 checks passed, the lock among them,
the mutant check is open, and frozen, rebuilt, levels, faults and record do
not apply to this run (the record wrote ``runs/signoff.csv``). ``make
signoff`` ran every one of the project's own checks after it, and all of
them passed.

.. list-table:: Main figures of release 1.0 (flow run 035)
   :header-rows: 1

   * - figure
     - specification
     - measured
   * - setup, slow corner, 5% OCV
     - 7.14 ns period
     - +0.107 ns, TNS 0
   * - hold, fast corner, both modes
     - met
     - +0.051 ns
   * - update time
     - at most 25,000 cycles
     - 15,914 cycles
   * - logic cells
     - about 32,000, two lanes planned
     - 63,966 at one lane, missed
   * - outline
     - 3,107,251 um2, frozen
     - die 3528.00 x 880.74 um
   * - static IR drop
     - 3% per rail
     - 0.11% VDD, 0.08% VSS
   * - phase-generator loop, lane 0, routed, slow corner
     - reported
     - +2.991 ns
   * - DRC, LVS, antennas
     - clean
     - clean
   * - power on the workload, typical corner
     - reported
     - 75.12 mW
   * - coverage
     - 90% of lines and branches
     - 99.75% and 99.04%
   * - mutants
     - 26 of 30
     - 25 of 30, open

Hand-off checks
~~~~~~~~~~~~~~~

``make views-check`` found all 213 ports of the abstract on their edges.
It timed the hand-off set alone (netlist, corner SPEF, hand-off SDC and the
cell and SRAM Liberty) in a fresh OpenSTA session and compared it with the
final stage's timing of the same database under the block's own
constraints. The tolerance is the larger of 2% of the clock's period and
5 ps (0.143 ns on ``clk``, 0.400 ns on ``cfg_clk`` and 0.800 ns in shift).

.. list-table:: Hand-off SDC against the final stage, worst slack (ns)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - tone setup / hold
     - report setup / hold
     - register port setup / hold
     - largest difference
   * - functional, slow
     - +0.107
     - +0.196
     - +1.213 / +0.338
     - +0.278 / +0.504
     - +7.737 / +0.404
     - 0.000
   * - functional, fast
     - +2.409
     - +0.051
     - +2.963 / +0.092
     - +2.409 / +0.214
     - +8.975 / +0.134
     - 0.000
   * - shift, slow
     - +18.010
     - +0.196
     - +20.973 / +0.338
     - +20.338 / +0.504
     - +21.737 / +0.404
     - 0.000
   * - shift, fast
     - +21.487
     - +0.051
     - +22.723 / +0.092
     - +22.469 / +0.214
     - +22.975 / +0.134
     - 0.000

The reset and scan groups agree as well (48 figures in all).

``make views-model-check`` found every port of the abstract in the slow,
typical and fast models with its direction, capacitance and the arcs of its
clock, and compared the arcs of the tone inputs, report outputs and register
port with the routed block's own timing at the same corner, without
derates, into 20 fF. None is out of tolerance.

.. list-table:: Timing models against the routed block, largest difference (ns)
   :header-rows: 1

   * - corner
     - tone setup / hold / clock to output
     - report clock to output / setup / hold
     - register port setup / hold / clock to output
   * - slow
     - 0.036 / 0.036 / 0.034
     - 0.041 / 0.038 / 0.038
     - 0.063 / 0.063 / 0.064
   * - typical
     - 0.022 / 0.022 / 0.020
     - 0.024 / 0.023 / 0.023
     - 0.036 / 0.036 / 0.036
   * - fast
     - 0.013 / 0.013 / 0.011
     - 0.013 / 0.014 / 0.014
     - 0.021 / 0.021 / 0.019

The models leave out the block's 5% derates. With them, the block's own
figures at the slow corner differ from the model's by 0.19 to 0.24 ns on
the ``clk`` ports, which the chip's own derates on the model's arcs must
cover (integration notes, What the models leave out).

Open items
~~~~~~~~~~

Each item is described with its reason in the sign-off status document
(Mammoth-NPRACH sign-off status, Open items).

.. list-table:: Open items of release 1.0
   :header-rows: 1

   * - item
     - figure (flow run 035)
     - reason
   * - mutant check
     - 25 of 30 caught against a bar of 26, 19 of 20 in control logic
     - a fault of the command, which stops every equivalence proof at 20 s
       of processor time; the five survivors change nothing at the ports
       and ``make mutant-proofs`` proves two of them equivalent
   * - routed worst paths met with useful skew
     - -0.616 ns (lane conjugate rows) and -0.599 ns (gatherer group
       rounding) before the ECO stage, +0.107 ns after it with useful skew
       on 22 registers
     - a plain 19-bit rounding addition and detailed-routing detours,
       fixed at their cause in release 1.1
   * - kit cell Liberty 0.1.4
     - setup -0.151 ns at 17 endpoints, slow corner, functional mode; hold
       met
     - the flow and sign-off read the platform's 0.1.3; the paths are
       those of the item above
   * - size
     - 63,966 logic cells at one lane against 48,000
     - the lane's 16 multipliers, with one lane where two are planned
   * - hold margin
     - +0.051 ns at the fast corner
     - the ECO stage repairs hold to 0.05 ns and no more

Mammoth-NPRACH release 1.0
==========================

Release 1.0 is the first hand-off of the Mammoth-NPRACH block to chip
integration. Flow run 035 built it with ``make signoff`` from a clean clone
of ``6f748c4``, placed beside the locked limits, with an empty build folder,
and the git tag ``v1.0`` marks the commit that records it. The commits
between ``6f748c4`` and the tag change documents, the pending list and run
records, and no input of the flow stages.

The block is **not signed off**. Sign-off ended in SIGNOFF OPEN with
28 checks passed, the lock among them, and the mutant check open as
a fault of the command (Open items below). The release goes out from this
run all the same, with every open item and its figure listed here.

Contents
--------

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
-------------------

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
     - at most 64,000
     - 63,966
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
---------------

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
----------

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
     - a plain 19-bit rounding addition and detailed-routing detours; the
       fix at its cause waits for room under the size ceiling
   * - kit cell Liberty 0.1.4
     - setup -0.151 ns at 17 endpoints, slow corner, functional mode; hold
       met
     - the flow and sign-off read the platform's 0.1.3; the paths are
       those of the item above
   * - size margin
     - 63,966 logic cells against 64,000
     - the timing fixes after the freeze
   * - hold margin
     - +0.051 ns at the fast corner
     - the ECO stage repairs hold to 0.05 ns and no more

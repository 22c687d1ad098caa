# Mammoth-NPRACH

Mammoth-NPRACH is the NPRACH preamble detector of an NB-IoT base-station
baseband. It gathers the 48 NPRACH subcarrier bins of every symbol from two
antennas, keeps five repetitions of symbol-group sums for each of the four
hopping sets, replays each candidate's history through a phase generator that
follows its tracked frequency and drift, and reports the metric, time of
arrival, frequency and drift of all 48 candidates once per repetition. It is
one flat block on IHP SG13G2 with a 140 MHz core clock, one
derotate-and-correlate lane and six SRAM macros.

<img src="runs/038-release.png" width="640" alt="Routed layout, flow run 038">

The design is **not signed off**. The current release is 1.1, commit
`ab81f16` (flow inputs of `99a1692`, flow run 038, SIGNOFF OPEN with only
the mutant check open, size judged against 64,000 logic cells; it misses
the size target of 48,000). Its release run built `55f4773` with `make signoff`
from a clean clone with an empty build folder, beside the locked limits and
testbench. It was stopped in the ECO stage once run 037 had shown that the
shift step ends on a command that OpenROAD does not have, and `99a1692`
(whose only flow change is that line of the shift step; it also carries
design-plan text) was pulled in and `make signoff` started
again, which ran the ECO stage and all after it anew. A
release is rebuilt with `git checkout` of its commit and `make signoff` in a
clean clone beside the locked limits; release 1.0 is `b2dcdae` (flow run
035). Every figure in the first table below comes from run 038. The
commits since release 1.1 hold release 1.2's power work (load-enable
clock gating, balancing pads behind the gates, an extraction between the
ECO stage's repairs, setup margins for the global-route repairs). Its
second release run, flow run 045, built `09fd2cb` and meets every target
of release 1.2 but two: the kit's cell Liberty 0.1.4 misses setup by
0.008 ns on one path at the slow corner, so it makes no release yet (see
Release 1.2 below), and size is missed, as in every release. The commit after it that changes the flow,
`d0cab30`, adds a setup margin on the gatherer's select registers, tried
in flow run 046 from the clock tree stage to the ECO stage; no release run
has built it yet. The release notes (Mammoth-NPRACH release notes) list
what each release holds and why it changed.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner | 7.14 ns period | +0.230 ns, TNS 0 | 038 |
| hold, fast corner | met | +0.050 ns in both modes; removal +0.069 ns in shift, +0.159 ns functional | 038 |
| update time | at most 25,000 cycles | 15,914 cycles | 038, bench `workload` |
| size | about 32,000 logic cells, two lanes planned (sign-off's bar 48,000) | **63,575 at one lane, missed** | 038 |
| outline | 4:1, 53% starting utilization | 3528.00 x 880.74 um, 53.36% | 038 |
| static IR drop | 3% per rail | 0.07% VDD (0.88 mV), 0.08% VSS (0.92 mV) | 038 |
| phase-generator loop slack per lane, routed, slow corner | reported | lane 0, the only lane: +2.999 ns | 038, `make phase-loop` |
| clock-pin slew, typical corner | 150 ps | 103.4 ps | 038 |
| clock-path transition, every corner | 0.3 ns | met: worst 0.238 ns at the slow corner, 18,384 pins | 038, `make clock-slew` |
| DRC, LVS, antennas | clean | clean | 038 |
| power on the workload, typical corner | reported | 76.18 mW, 34.80 mW of it in the clock network (release 1.0: 75.12 and 33.84 mW) | 038 |
| power by part, typical corner | reported | idle 54.43 mW, workload 77.02 mW (clock network 35.38 mW), field average 54.92 mW | 038, `make power-breakdown` |
| coverage | 90% of lines and branches | 99.75% and 98.93% | 038 |
| mutants | 26 of 30 | **25 of 30, open** | 038 |
| kit cell Liberty 0.1.4 (probe) | met at every corner | setup +0.156 ns slow, hold +0.011 ns fast, both modes | 038, `make kit-liberty` |
| hand-off set timed alone against the block | within 2% of the period or 5 ps | all 48 figures of both modes agree to the picosecond; models within 39 ps on `clk` and 61 ps on `cfg_clk`; abstract with 0 faults on six layers | 038, `make views-check` |

## Release 1.2

Release 1.2 recovers power. Thirty new clock gates take 2,957 registers
off the free clock, each gate's enable being its registers' own load
condition, a gate's balancing pads stand behind it, and the tree has no
dummy loads. To keep release 1.1's timing, the global-route stage's
repairs ask the gatherer's read and the register decode for margins that
cover their optimistic estimate. Flow run 045 (`make signoff` in a clean
clone of `09fd2cb`, beside the locked limits and testbench, uninterrupted)
ended SIGNOFF OPEN with 28 passed and only the mutant check open (size
judged against 64,000 logic cells), and every own check passed.

| target | specification | run 038 (1.1) | run 042 | run 045 |
|---|---|---|---|---|
| power on the workload, typical corner (sign-off) | at most 64.75 mW | 76.18 mW | 49.36 mW | 49.37 mW |
| clock network on the workload (sign-off) | at most 26.10 mW | 34.80 mW | 19.24 mW | 19.25 mW |
| idle power (`make power-breakdown`) | at most half of 1.1's | 54.43 mW | 17.36 mW | 17.35 mW (32%) |
| field average (`make power-breakdown`) | reported | 54.92 mW | 18.06 mW | 18.05 mW |
| setup at sign-off, slow corner | +0.1 ns with no useful-skew buffer | +0.230 ns, none | +0.123 ns with 2, missed | +0.128 ns, none |
| hold, fast corner, both modes | met | +0.050 ns | +0.050 ns | +0.043 ns |
| kit cell Liberty 0.1.4, setup slow / hold fast | met at every corner | +0.156 / +0.011 ns | +0.055 / +0.018 ns | **-0.008 / +0.011 ns, missed on 1 endpoint** |
| routed setup before the ECO stage | a miss under 0.1 ns | -0.529 ns | -0.126 ns, missed | +0.246 ns |
| global-route estimate's miss | 0.15 ns | 0.549 ns | 0.137 ns | **0.235 ns, pessimistic** |
| clock-path transition / clock-pin slew | 0.3 ns / 150 ps | 0.238 ns / 103.4 ps | 0.231 ns / 106.2 ps | 0.217 ns / 110.9 ps |
| IR, DRC, LVS, antennas | clean | clean | clean | clean |
| update cycles | 25,000 | 15,914 | 15,914 | 15,914 |
| coverage, lines / branches | 90% | 99.75% / 98.93% | 99.75% / 98.91% | 99.75% / 98.91% |
| size | about 32,000 logic cells, two lanes planned (bar 48,000) | **63,575 at one lane, missed** | **61,388 at one lane, missed** | **61,388 at one lane, missed** |
| mutants | 26 of 30 | 25 of 30 | **25 of 30, open** | **25 of 30, open** |

Run 045 makes no release. The margins took the routed design from
-0.126 ns (run 042) to +0.246 ns before the ECO stage, and the ECO stage
needed no useful skew, but the worst path moved to the gatherer's select
stage: the head beat's tag through the stalls to the load enable of the
384 select registers, behind a string of seven `buf_4` fanout buffers. It
meets by 0.128 ns with the flow's cell Liberty 0.1.3 and misses by
0.008 ns with the kit's 0.1.4, whose tables make each stage of that long
path a little slower. Runs 039 to 045, the design plan's Power section and
its paragraph on the closure margins give the figures and their causes.

## Closed and open

The specification, the review table, the bit-exact model, the RTL (frozen at
`83f9270` and changed since only for reports and, for release 1.2, for the
power breakdown, as the design plan's RTL freeze lists) and the testbench
are closed. The flow from synthesis to GDS
with its ECO stage and the hand-off views with their checks are complete.
On run 038 every one of the project's own checks passes, and each is seen
to fail on a spoiled input.

Release 1.1 fixes release 1.0's routed worst paths at their causes: the
gatherer's group rounding, the lane table and the lane's conjugate rows
meet by 3.547, 2.557 and 0.860 ns on the routed design before the ECO stage
(-0.599, -0.055 and -0.616 ns in run 035). The ECO stage adds no clock
buffer for useful skew (39 in release 1.0), setup at sign-off is +0.230 ns
(target +0.1 ns), and the kit's cell Liberty 0.1.4 meets at every corner.

These items are open:

- size: sign-off's `size` counts 61,388 logic cells at one lane (runs 042
  and 045; 63,575 in release 1.1, run 038) against 48,000, which is 1.5
  times the planned 32,000. A lane holds 16 multipliers and is about
  21,000 cells alone, and the design has one lane where two are planned
- release 1.2: the kit's cell Liberty 0.1.4 misses setup by 0.008 ns on
  the gatherer's select stage in run 045 (`head_data[39]` to
  `select_q_low_1[55]`, +0.128 ns with the flow's Liberty), so no release
  was made. A margin on the select registers (run 046, now in the flow)
  gives +0.117 ns with the kit's Liberty, but there the kit's hold reads
  -0.004 ns at the fast corner, because the ECO stage's patch rounds
  repair hold to 0.02 ns and the kit's tables read hold about 0.03 ns
  worse. Repairing hold to 0.05 ns in every round (run 047, not in the
  flow) meets the kit's hold at the fast corner (+0.014 ns) but leaves
  one endpoint at -0.000 ns at the slow corner, which is the next item
- release 1.2: the global-route estimate reads the routed design 0.235 ns
  pessimistic (+0.011 ns on the lane against +0.246 ns routed; target
  0.15 ns), while on the gatherer's read alone it is still 0.355 ns
  optimistic, which the flow's margin covers; hold at +0.043 ns, under the
  ECO stage's full-round margin of 0.05 ns; and the power breakdown's beat
  energy depends on how OpenSTA weighs flop states (Mammoth-NPRACH power)
- release 1.1: the routed design before the ECO stage misses setup by 0.529 ns on the
  gatherer's read (target: met, or missed by under 0.1 ns); the ECO stage's
  full round meets it on extracted parasitics (+0.266 ns)
- release 1.1: the global-route estimate misses that figure by 0.549 ns (target
  0.15 ns): the read's nets on Metal4 and Metal5 in the crowded middle of
  the corridor carry 10 to 40% more capacitance once routed, from coupling
  that the estimate does not model
- the mutant check, a fault of the command (25 of 30 on release 1.1 and
  on the gated RTL, each draw with its survivors), with `make
  mutant-proofs` proving two of release 1.1's survivors equivalent
- three review cases that no test of the locked bench reaches
- hold at the ECO stage's margin of 0.05 ns and no more

The sign-off status document (Mammoth-NPRACH sign-off status) gives every
figure with its source, each open item with its figures and reason, and the
own checks. The release notes (Mammoth-NPRACH release notes) list what each
release holds and what changed. The integration notes (Mammoth-NPRACH
integration) give the outline, pins, power grid, clocks, resets and scan for
the chip team, the power breakdown (Mammoth-NPRACH power) gives the
power of run 038 by part and the field's average, with release 1.2's gated
trial beside release 1.1 at global route, and `runs/` holds the record of
every flow run.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with pytest, and `patch`.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs through `.ci/run`: model tests, sign-off of the sources, mutant proofs, the flow through global placement with its checks, and the early sign-off |
| `make signoff` | every stage to the GDS, the whole sign-off run with its record, the own checks and the hand-off views, failing if any of them fails |
| `make views` | the hand-off views in `build/views/` from the final database |
| `make views-check` | every port on its edge, the abstract's obstruction and symmetry, the hand-off set timed alone against the final stage, and the timing models against the routed block |
| `make kit-liberty` | a probe: the final database timed with the kit's cell Liberty 0.1.4 and the flow's 0.1.3 |
| `make checks`, `make checks-bad` | the own checks, and each of them on its spoiled input |
| `make power-breakdown`, `make power-breakdown-bad` | the final database's power by part under the workload and the idle and beats stimulus, with the field's average, in `build/power/` (with `POWER_SPEF=` empty, a global-route database's, on its own routes and netlist); and each of its checks on a spoiled input |
| `make power-compare` | the tables of several power-breakdown folders side by side (`POWER_COMPARE="label=folder ..."`) |
| `make bench-rounding-bad` | each one-unit change of a rounding constant in the lane, the transform and the gatherer (`tests/cases/rounding_bad/`) on a copy of the sources, passing only when the bench fails every copy; outside `make test` |

Results go to `build/`, which is not part of the repository.

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `model/` | SystemVerilog, the testbench (locked with the limits and the bench cases) and the power runs' stimulus, the bit-exact Python model |
| `tests/cases/` | stimulus, expected reports and the own checks' spoiled inputs |
| `constraints/`, `flow/` | SDC for both modes, the flow's own stages |
| `scripts/`, `signoff/` | the own checks and analysis scripts, the sign-off configuration and pending list |
| `doc/` | specification, interface, review table, sign-off status, integration, release notes, power |
| `runs/` | the table of flow runs, a record of each and `signoff.csv` |

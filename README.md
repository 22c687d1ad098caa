# Mammoth-NPRACH

Mammoth-NPRACH is the NPRACH preamble detector of an NB-IoT base-station
baseband. It gathers the 48 NPRACH subcarrier bins of every symbol from two
antennas, keeps five repetitions of symbol-group sums for each of the four
hopping sets, replays each candidate's history through a phase generator that
follows its tracked frequency and drift, and reports the metric, time of
arrival, frequency and drift of all 48 candidates once per repetition. It is
one flat block on IHP SG13G2 with a 140 MHz core clock, one
derotate-and-correlate lane and six SRAM macros.

<img src="runs/036-release.png" width="640" alt="Routed layout, flow run 036">

The design is **not signed off**. The current release is 1.0, commit
`b2dcdae` (flow run 035, SIGNOFF OPEN with only the mutant check open); it
is rebuilt with `git checkout b2dcdae` and `make signoff` in a clean clone
beside the locked limits. The main branch holds the changes for release 1.1.
Their release run, flow run 036, built commit `1e79f81` with `make signoff`
from a clean checkout and an empty build folder, beside the locked limits
and testbench, and ended in SIGNOFF FAIL, with 27 checks passed, the lock
among them, the slack check failed and the mutant check open. Setup misses
at one endpoint by 0.063 ns and the own clock-path transition check fails
at three pins, so release 1.1 is not made. Every figure below comes from run 036, and the
commits since `1e79f81` change no input of the flow stages. The release
notes (Mammoth-NPRACH release notes) list what changed and why.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner | 7.14 ns period | **-0.063 ns at 1 of 21,160 endpoints, missed** | 036 |
| hold, fast corner | met | +0.050 ns in both modes; removal +0.068 ns in shift | 036 |
| update time | at most 25,000 cycles | 15,914 cycles | 036, bench `workload` |
| size | 64,000 logic cells at most | 63,575 | 036 |
| outline | 4:1, 53% starting utilization | 3528.00 x 880.74 um, 53.36% | 036 |
| static IR drop | 3% per rail | 0.07% VDD, 0.08% VSS | 036 |
| phase-generator loop slack per lane, routed, slow corner | reported | lane 0, the only lane: +3.025 ns | 036, `make phase-loop` |
| clock-pin slew, typical corner | 150 ps | 112.6 ps | 036 |
| clock-path transition, every corner | 0.3 ns | **0.326 ns at the slow corner, 3 of 18,432 pins over, missed** | 036, `make clock-slew` |
| DRC, LVS, antennas | clean | clean | 036 |
| coverage | 90% of lines and branches | 99.75% and 98.93% | 036 |
| mutants | 26 of 30 | **25 of 30, open** | 036 |
| hand-off set timed alone against the block | within 2% of the period or 5 ps | all 48 figures of both modes agree to the picosecond | 036, `make views-check` |

## Closed and open

The specification, the review table, the bit-exact model, the RTL (frozen at
`83f9270` and changed since only for reports, as the design plan's RTL
freeze lists) and the testbench are closed. The flow from synthesis to GDS
with its ECO stage and the hand-off views with their checks are complete.
On run 036 every one of the project's own checks passes except the
clock-path transition check, and each is seen to fail on a spoiled input.

These items are open:

- setup at sign-off: -0.063 ns at one endpoint of the gatherer's read,
  which is the routed worst path (-0.653 ns before the ECO stage); useful
  skew on four registers (27 clock buffers) met it, and a 1.06 ns hold
  delay cell of the ECO stage's shift step on the read path lost it again
- the own clock-path transition check: three gatherer clock buffers at
  0.311 to 0.326 ns against 0.3 ns at the slow corner
- the global-route estimate misses the routed worst path by 0.656 ns
  (target 0.15 ns) in the crowded middle of the corridor
- the kit's newer cell Liberty (0.1.4): setup -0.128 ns at the same single
  endpoint at the slow corner, hold met (+0.016 ns)
- the mutant check, a fault of the command, with two survivors proved
  equivalent by `make mutant-proofs`
- three review cases that no test of the locked bench reaches
- hold at the ECO stage's margin of 0.05 ns and no more

Release 1.1's fixes of release 1.0's worst paths hold in run 036: the
gatherer's group rounding, the lane table and the lane's conjugate rows
meet by 3.408, 2.466 and 0.882 ns on the routed design before the ECO
stage (-0.599, -0.055 and -0.616 ns in run 035).

The sign-off status document (Mammoth-NPRACH sign-off status) gives every
figure with its source, each open item with its figures and reason, and the
own checks. The release notes (Mammoth-NPRACH release notes) list what each
release holds and what changed. The integration notes (Mammoth-NPRACH
integration) give the outline, pins, power grid, clocks, resets and scan for
the chip team, and `runs/` holds the record of every flow run.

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
| `make bench-rounding-bad` | each one-unit change of a rounding constant in the lane, the transform and the gatherer (`tests/cases/rounding_bad/`) on a copy of the sources, passing only when the bench fails every copy; outside `make test` |

Results go to `build/`, which is not part of the repository.

| folder | contents |
|---|---|
| `rtl/`, `tb/`, `model/` | SystemVerilog, the testbench (locked with the limits and the bench cases), the bit-exact Python model |
| `tests/cases/` | stimulus, expected reports and the own checks' spoiled inputs |
| `constraints/`, `flow/` | SDC for both modes, the flow's own stages |
| `scripts/`, `signoff/` | the own checks and analysis scripts, the sign-off configuration and pending list |
| `doc/` | specification, interface, review table, sign-off status, integration, release notes |
| `runs/` | the table of flow runs, a record of each and `signoff.csv` |

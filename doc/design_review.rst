Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second set of cases came from a later
reading of the plan and the requirements. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. The state column says
what has been run so far.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 25 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - At one beat per cycle a repetition ends every 1,920 cycles, so a second
       update would start while the first is at candidate 5 and overwrite its
       hop sums; start-up writes to H1 collide with lane 0's reads.
     - high
     - At most one update in flight. The gatherer stalls before a history
       write to a set not yet replayed and before the last symbol of the next
       repetition until the update has sent its last report beat.
     - bench runs ``workload`` (``update_cycles``, ``tone_ready`` seen low) and
       ``backpressure``
     - passes (bench ``workload``: 15,914 cycles; ``backpressure``)
   * - R2
     - A core reset in mid-read cleared the read data while the acknowledge
       was already in the ``cfg_clk`` synchronizer, so ``cfg_ack`` pulsed with
       cleared data.
     - high
     - Each reset is seen in the other domain through synchronizers and
       clears both halves of the handshake; the read data register has no
       reset.
     - bench run ``core_reset`` (reset swept over a read and a write)
     - passes (bench ``core_reset``)
   * - R3
     - A register-port reset just before the core sampled the held write
       cleared it bit by bit, so the core wrote a mix.
     - high
     - Held address, data and direction have no reset and load only when a
       request is taken.
     - bench run ``cfg_reset``
     - passes (bench ``cfg_reset``)
   * - R4
     - With a level acknowledge, a request raised 20 ns after the previous
       ``cfg_ack`` could miss its acknowledge; ``cfg_rdata`` came untimed from
       the core domain.
     - medium
     - Request and acknowledge toggles, ``cfg_rdata`` registered on
       ``cfg_clk``, one ``cfg_ack`` per request, next request only after it.
     - bench run ``registers``; sign-off port budgets and crossings
     - passes (bench ``registers``; sign-off crossings, flow run 006)
   * - R5
     - Without repetition or occasion framing, a reset during group 2 made
       stored groups straddle two repetitions, and a second occasion carried
       the hop index on.
     - high
     - The occasion-start tag on bit 39; the gatherer counts from it, drops
       malformed symbols with a sticky error and waits for a tag after a
       reset.
     - model case and bench run ``occasions``
     - passes (model tests, bench ``occasions``)
   * - R6
     - The track state lives in the correlation memory, which has no reset,
       so a run from all ones started at frequency -1 and a reset did not
       clear history.
     - medium
     - A valid bit per candidate in flops, cleared by a core reset and an
       occasion start; not-valid candidates start from the initial
       registers.
     - bench run ``core_reset``; gate-level runs from random starts
     - passes (bench ``core_reset``; gate-level runs from all ones and random starts, flow run 006)
   * - R7
     - Taking the frequency from the product of the +1 and -1 sums doubles
       it, so at +300 Hz and 26.7 us (format 0) the estimate wraps and settles
       357 Hz off.
     - high
     - The estimator takes the angle of the transform's peak output, after
       the peak detector.
     - model tests at +300 Hz with 26.7 us and at 0.66 turn with 173 us,
       against the true offset
     - passes (model tests)
   * - R8
     - A gap write during replay reached the two lanes at different samples,
       so the sums matched neither setting.
     - medium
     - The sequencer snapshots every field at the update's start.
     - model case and bench run ``config``
     - passes (bench ``config``)
   * - R9
     - The sizing rule picks one lane from the estimates, but the floorplan
       was drawn for two.
     - high
     - ``LANES`` is set from the first synthesis; both floorplans are
       planned.
     - first synthesis at one and two lanes; CI floorplan check of lane to
       memory distances
     - done: 51,632 and 74,312 cells, one lane chosen
   * - R10
     - The outline was computed from cells before scan replacement, so
       utilization moved from 52.7% to 55.5%.
     - medium
     - The outline is computed from the cell area after scan replacement.
     - CI utilization check on the placed database
     - passes at placement (52.94% on the frozen outline, flow run 015)
   * - R11
     - SRAM input hold at the slow corner is 0.85 to 1.05 ns against 0.33 ns
       of clock-to-output, so 782 pins miss hold by up to 0.71 ns.
     - medium
     - SRAM clocks are built about 0.75 ns ahead of their drivers.
     - sign-off hold at both corners after the clock tree
     - passes: clocks 0.714 to 0.781 ns ahead at the slow corner, within the tree stage's window of 0.70 to 0.85 ns, 9 hold cells at the pin rows (flow run 028; 0.736 to 0.843 ns and 11 cells in runs 024 to 027, 0.725 to 0.863 ns in runs 021 to 023); after the ECO stage hold is met everywhere, worst +0.052 ns at the fast corner in both modes (flow run 028)
   * - R12
     - Shared units sit off-centre, so with two lanes only the far lane would
       get an extra stage under the 1.2 mm rule.
     - medium
     - Both lanes get the same number of stages, sized for the farther one.
     - CI floorplan check of register-to-pin distances
     - one lane: distances reported by the CI check, flow run 005
   * - R13
     - The gatherer, peak detector and report FIFO need about 355,000 um2
       against 332,000 to 393,000 um2 in the opening column.
     - medium
     - Their region is the opening column plus the corridor east of the
       correlation memory.
     - CI density report per region at global placement, failing above 0.70
     - the density check passes, but the gatherer's registers are placed in the middle of the corridor and not in this region (flow runs 010 to 019), where its rows are 89 to 98% full after the clock tree; with ``buf_8`` clock leaves and the ECO stage's patch rounds, setup and every clock-pin slew are met there (flow run 019), and with each gate locked beside its root buffer the clock-path slew is met too (+0.047 ns setup, 0.208 ns worst clock-path slew, flow run 020; +0.115 ns and 0.226 ns in flow run 022); passes, with a thin setup margin
   * - R14
     - The phase-generator loop is about 6.3 ns of the 6.94 ns available at
       the slow corner.
     - medium
     - Parallel-prefix adders, the load merged into the select, the loop's
       registers placed together.
     - placed and routed slack per lane
     - passes: routed +2.991 ns at the slow corner (flow run 035; +3.013 ns in run 028; +2.668 ns on the frozen RTL in runs 025 and 027, +2.876 ns in runs 022 and 023)
   * - R15
     - Sign-off lets the netlist hold 1.5 times ``cells``, so 64,000 admits
       96,000 logic cells.
     - adopted
     - The limit is a ceiling at twice the planned size, so the sign-off
       configuration sets the size ratio to 1.0 and the check holds the
       netlist to 64,000.
     - sign-off ``size``
     - passes: 63,966 logic cells against the 64,000 ceiling (flow run 035, with the timing fixes after the freeze); 62,506 (flow run 028); 62,888 once synthesis removes the logic that only the adders' kept nets held (flow runs 024 to 027); 64,353 before (flow runs 018 to 023)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 25 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - With one lane and bins arriving in descending order, the next
       repetition's group 0 for set 3 is written before set 3 is replayed,
       because no lane is reading that memory yet.
     - high
     - Stall 1 holds a history write to any set whose candidates are not all
       replayed in the update in flight.
     - model case and bench run ``descending``
     - passes (bench ``descending``)
   * - S2
     - An occasion tag accepted during an update clears the window, hop index
       and track state under the running update, and the next occasion
       starts from the old state.
     - high
     - Stall 3 holds an occasion start until the update has sent its last
       report beat.
     - model case and bench run ``occasions``
     - passes (bench ``occasions``)
   * - S3
     - The tracked frequency had no defined time while the window first grows
       and then slides, so a constant drift looked like a slope.
     - medium
     - ``F`` refers to the first replayed group; the write-back advances it by
       ``(3 + N) * D`` when the window slides; the report gives the value at
       the window's first group.
     - model tests with constant drift
     - passes (model tests)
   * - S4
     - A reset of one domain cleared the other domain's half of the
       handshake asynchronously, so a write enable could fall near a ``clk``
       edge and load part of a register.
     - medium
     - The foreign reset is seen through two synchronizer stages and clears
       synchronously; the toggles pass three stages, so the reset is always
       seen first.
     - bench runs ``core_reset`` and ``cfg_reset``
     - passes (bench ``core_reset``, ``cfg_reset``)
   * - S5
     - Across a gap of N periods the frequency gained one drift step instead
       of N, and the phase 8F + 8D instead of 8F + 36D.
     - medium
     - The gap sample and the one after it take the step
       ``(D * (N + 1)) >>> 1``.
     - model test with drift and a gap of 8; bench run ``extreme``
     - passes (model tests, bench ``extreme``)
   * - S6
     - A symbol that lost a beat took the next occasion's first tagged beat
       as its 96th, and recovery started one beat late.
     - medium
     - A tagged beat after an untagged one always starts an occasion, even
       when it also flags an error; mixed tags in a symbol are an error.
     - model case and bench run ``occasions``
     - passes (model tests, bench ``occasions``)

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
     - At most one update in flight. The gatherer holds a beat at the head
       of its two-entry input buffer while it would write a set not yet
       replayed. It holds a beat of the symbol that completes the next
       repetition, or one that starts an occasion, until the update has sent
       its last report beat. ``tone_ready`` falls once both entries are full.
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
     - the density check passes, but the gatherer's registers are placed in the middle of the corridor and not in this region (flow runs 010 to 019), where its rows are 89 to 98% full after the clock tree; with ``buf_8`` clock leaves and the ECO stage's patch rounds, setup and every clock-pin slew are met there (flow run 019), and with each gate locked beside its root buffer the clock-path slew is met too (+0.047 ns setup, 0.208 ns worst clock-path slew, flow run 020; +0.115 ns and 0.226 ns in flow run 022); in flow run 036 the gatherer's read, in the densest part of the corridor, missed setup by 0.063 ns at sign-off, and with the gatherer's clock gates on a grid three of its clock buffers reached 0.311 to 0.326 ns against the 0.3 ns clock-path limit; in flow run 038, with a 1.2 ns data transition limit on the read's single-drive gates and the ECO stage sizing up clock-path drivers over 0.27 ns, setup meets by 0.230 ns at sign-off with no useful skew and the worst clock-path pin reads 0.238 ns, but the routed read still misses by 0.529 ns before the ECO stage: open
   * - R14
     - The phase-generator loop is about 6.3 ns of the 6.94 ns available at
       the slow corner.
     - medium
     - Parallel-prefix adders, the load merged into the select, the loop's
       registers placed together.
     - placed and routed slack per lane
     - passes: routed +2.999 ns at the slow corner (flow run 038; +3.025 ns in run 036, +2.991 ns in run 035, +3.013 ns in run 028; +2.668 ns on the frozen RTL in runs 025 and 027, +2.876 ns in runs 022 and 023)
   * - R15
     - A ``cells`` limit of 64,000 would let the size check pass 96,000
       logic cells, three times the planned 32,000.
     - medium
     - The limits hold the planned 32,000, and the check holds the
       synthesized netlist to 1.5 times that, 48,000 logic cells.
     - sign-off ``size``
     - missed: 61,388 logic cells at one lane against 48,000, where two
       lanes are planned (synthesis of ``a75c362``, RTL of flow runs 042
       and 045), listed in ``signoff/pending``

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

Release 1.1 review
------------------

Two RTL changes after release 1.0 were reviewed in the same way, by cases
worked cycle by cycle through the RTL of ``b2dcdae`` and the changed RTL.
``8ad0896`` starts each gatherer group sum at the rounding constant 4, takes
the done index on ``rep_advance`` and loads the skid entry whenever it is
empty. ``ea8424b`` registers the lane table's ROM read inside
``nprach_sincos_staged`` in place of the last address stage. Both are meant
to be bit-exact at the ports with no change of latency.

Each case was also checked by running every bench test on both versions of
the RTL with a hash of the ports, the history writes, the repetition outputs
and the lane's table values per cycle. All twelve runs agree cycle for cycle.
A case that no bench test reaches was run on the old and the new module side
by side with random stimulus (these runs are not part of the repository), and
is left open until a test of a later release covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 25 17 10

   * - id
     - failing case or case worked
     - severity
     - fix
     - covered by
     - state
   * - T1
     - Lane, first and last sample of a candidate. The sample read in cycle
       n has its phase in ``phase_q`` at edge n+2 and its table address in
       ``angle_pipe[0]`` at n+3. The old RTL moved the address to
       ``angle_pipe[1]`` at n+4 and read the ROM in the next cycle, the new
       table registers the ROM read at n+4. Both load ``cos_antenna0/1`` and
       ``sin_antenna0/1`` at n+5, and the word reaches ``rd_data`` at n+5.
       The first sample reads address 0 (2047, 0). The last sample's value
       loads at n+5 while its tag keeps the clock gate open to n+11.
     - none
     - none needed
     - bench runs ``workload``, ``backpressure``, ``descending``,
       ``occasions``, ``config``, ``extreme``, ``startup``, ``rounding``
     - passes
   * - T2
     - Lane, hop distances one and six (hop codes 0 to 3). The hop travels
       in the sample tag, which the change does not touch, and the table
       value of each sample arrives in the same cycle as before.
     - none
     - none needed
     - the bench runs of T1 (all four hop codes in every update)
     - passes
   * - T3
     - Lane, next ``lane_start`` in the cycle of the last read. The new
       candidate's sample 0 is read one cycle after the old candidate's last
       sample, so their table values load on consecutive edges and never
       share a register. The sequencer starts a candidate only once the
       previous one's five words are written, so this cannot happen in the
       block.
     - none
     - none needed
     - no bench test (every start in every run finds the lane idle);
       the two lanes side by side, 12,219 such starts, no difference
     - open: needs a lane-level test or a sequencer that starts early
   * - T4
     - Lane, clock gate stopping after a candidate and restarting. The gate
       closes after the last sample's sums load, and the table register
       keeps the ROM value of the address it last took, just as the old
       ``angle_pipe[1]`` kept that address. On restart the stale values
       reach ``cos_antenna0/1`` up to edge n+4, where no valid tag meets
       them, and sample 0's value loads at n+5.
     - none
     - none needed
     - the bench runs of T1 (the gate closes after every candidate)
     - passes
   * - T5
     - Lane, stall in mid-candidate. None can occur. The lane has no stall
       input, the sequencer does not hold a started candidate, the history
       read has a fixed latency with stall 1 keeping the gatherer off the
       set, and the clock gate stays open while ``active`` or any tag is
       valid. A core reset can cut a candidate, and both versions then keep
       their unreset table registers alike.
     - none
     - none needed
     - every run reads 4W words in 4W cycles; bench run ``core_reset``
       cuts two candidates
     - passes
   * - T6
     - Lane, ``HIST_LATENCY`` at its minimum. The lane now needs at least 4
       (3 before), because the table takes one of the address stages. The
       top level sets 4, where ``angle_pipe`` has one stage. At 3 the
       lane no longer elaborates (Verilator and Yosys with ``read_slang``
       both stop on the array of size 0), so a lower latency cannot build
       silently.
     - low
     - none needed; the lane's comment gives the new minimum
     - no bench test (the top level fixes 4); the two lanes side by side at
       4 and 5, no difference
     - open: needs an elaboration test of the lane at 3 and 4
   * - T7
     - Gatherer, group sum of five symbols at the rounding boundary. Starting
       at 4 and adding five samples modulo 2^19 gives the same 19 bits as
       adding 4 to the sum, so bits 18:3 equal ``(sum + 4) >> 3``. A sum of
       8k+3 gives k and 8k+4 gives k+1, -5 gives -1 and -4 gives 0, -163,840
       gives -20,480 and 163,835 gives 20,479. The sum stays within
       163,840 of zero, so the wrap modulo 2^19 cannot occur.
     - none
     - none needed
     - 8k+3, 8k+4 and negative sums in every update run except ``rounding``,
       whose group sums are multiples of 8; the extreme sums in ``extreme``
       only
     - passes
   * - T8
     - Gatherer, ``OP_LOAD`` of an entry right after ``OP_FINAL`` of the same
       entry. The load takes 4 and ignores both forwarding paths, and the
       final beat does not write the entry back. The ``OP_ADD`` after a load
       takes ``forward_2`` from stage 3, which now holds 4 plus the sample.
     - none
     - none needed
     - ``forward_1`` and ``forward_2`` in ``workload``, ``occasions``,
       ``config``, ``core_reset``, ``both_resets``; the load right after
       the final beat in no bench test; the two gatherers side by side, 177
       such loads, no difference
     - open: needs a stream that ends one symbol and starts the next on the
       same entry
   * - T9
     - Gatherer, last beat of a repetition followed at once by an occasion
       start. The last beat sets ``update_pending`` at its edge, so stall 3
       holds the tagged beat in the next cycle and ``consume & starts``
       cannot follow at once. ``done_index`` loads ``rep_count`` at the
       ``rep_advance`` edge, before it moves.
     - none
     - none needed
     - bench run ``config`` (a tagged beat waits at the head during
       ``rep_advance``)
     - passes
   * - T10
     - Gatherer, two repetitions in a row and ``rep_index``, ``rep_slot``,
       ``rep_full`` on ``rep_done``. The last beat is taken in cycle E, the
       done fields load at E+1 (E before), and ``rep_done`` reads them at
       E+4. The next repetition ends at least 1,920 beats later.
     - none
     - none needed
     - every update run; ``rep_full`` and the slot wrap from 4 to 0 in
       ``workload``, ``backpressure``, ``descending``, ``config``,
       ``extreme``
     - passes
   * - T11
     - Gatherer, skid buffer with ``tone_ready`` low. A beat taken while the
       head stalls sets ``skid_valid`` at the edge where the entry loads in
       both versions, because ``skid_valid`` is 0 in that cycle. While it
       is 1 the entry holds, and while it is 0 the entry is not read.
     - none
     - none needed
     - bench runs ``workload``, ``backpressure`` (report back-pressure on
       and off), ``descending``, ``occasions``, ``config``, ``extreme``,
       ``startup``, ``core_reset``, ``cfg_reset``, ``both_resets``
     - passes

Release 1.2 gating review
-------------------------

The load-enable gating of release 1.2 (design plan, Load-enable gating) was
reviewed before its RTL was written, by a reviewer who had no part in it and
read only the requirements, the plan and the interface document. The cases
were worked cycle by cycle through the plan. Six faults came out of it, and
the plan's rules were changed for each before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 25 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - G1
     - The gatherer's group with the enable "a beat held, taken or in the
       pipeline". Built from registers, the enable is low in the cycle in
       which the first beat after an idle gap is taken, so the beat
       register keeps its old value and the beat is lost; symbol 0 then
       holds 95 beats and the next burst repeats an entry, which sets
       ``FORMAT_ERROR``. Built with ``tone_valid`` from the port, the
       enable path has 2.5 to 3.2 ns left after the port's 2.9 ns input
       delay, the latch's setup and the gate's lead, and repair does not
       work on it.
     - high
     - The registers that take an input port (beat register, skid entry)
       stay on the free clock, and the gatherer's enable is "a beat held
       in the head register or in stage 1 or 2", from free-clock valid
       bits.
     - bench runs with gaps of 1 to 200 cycles before some beats
       (``startup``, ``core_reset``, ``cfg_reset``, ``both_resets``) on the
       1.2 RTL; no run spaces every beat by idle cycles
     - passes (bench, 16 of 16 on ``a75c362``'s RTL)
   * - G2
     - The register map with the enable "a register write, a request
       taken". The access passes two register stages before it is decoded,
       and in the cycle after a request is taken neither term is high, so
       stage 2 keeps the previous access. A second write (``FREQ_INIT``
       after ``THRESHOLD``) writes ``THRESHOLD`` again and acknowledges, and
       a read returns the previous read's value.
     - high
     - The enable is "a request taken or a request in either access
       stage", the stages' request bits stay on the free clock, and each
       register keeps its own load condition inside the gated clock.
     - bench runs ``registers``, ``cfg_reset``, ``core_reset``,
       ``both_resets`` on the 1.2 RTL
     - passes (bench, 16 of 16 on ``a75c362``'s RTL)
   * - G3
     - SRAM clock below a gate. The SRAM tap walk climbs the tree above the
       SRAM's nearest input register and does not stop at a gate, and with
       the pads below a gate a net there can fall in the 0.70 to 0.85 ns
       window. If the correlation port's registers were gated, the cycle
       after a lone grant would pass no edge to the macro and the read
       would never happen.
     - high
     - The registers that drive SRAM pins stay on the free clock, and the
       SRAM taps are taken only from nets above every gate, as the tree
       stage's tap walk already did (it restarts above a gate it meets).
     - the clock tree stage's SRAM tap report; bench ``workload`` on the
       routed netlist (sign-off)
     - passes (sign-off's gate simulation of flow run 042's routed
       netlist, 24 of 24)
   * - G4
     - New enables are new paths into gate latches, which lose the latch
       setup and the gate's lead (0.8 to 1.5 ns against a D pin) and which
       repair does not mend. The write decode, the worst path of flow runs
       024 to 027 into D pins, would miss by about 0.5 to 1.3 ns as an
       enable.
     - medium
     - Enables come from registers or a few gates behind them, the decode
       stays in each register's own load condition, and every enable must
       show 0.7 ns of setup slack at placement.
     - the placement and tree stages' enable slack; sign-off timing
     - passes: every enable +3.9 ns or more at placement (flow run 041),
       sign-off slack met in both modes at every corner (flow run 042)
   * - G5
     - Counters and pulses in a gated group. If the register behind
       ``rep_done`` were gated with the framing, it would stay high after
       the last history write until the next beat, and repetition r would
       start a second update and give 192 report beats.
     - medium
     - Valid bits, request bits, state machines, counters, single-cycle
       pulses and every register that must return to an idle value outside
       its group's enable stay on the free clock.
     - every bench run with an update; ``occasions``
     - passes (bench, 16 of 16 on ``a75c362``'s RTL)
   * - G6
     - The plan had no power, size or enable figures for release 1.2.
     - low
     - The plan's Power section gives the breakdown of release 1.1 and,
       after the flow run, of release 1.2; the size table gives the gates
       and enables.
     - the design plan's Power section (flow run 038) and size table, the
       records of runs 042 and 045
     - passes (flow run 045: 49.37 mW on the workload, 17.35 mW at idle,
       61,388 logic cells; flow run 042: 49.36 mW, 17.36 mW)

Cases that passed as planned: the snapshot, hop generator, lane word buffer,
transform words and state write-back each load on their own registered
condition, so an update that starts while they are gated loads them at the
same edge as before. ``CELL_ID`` reaches the hop generator at an occasion
start, which is a term of its enable. A core reset clears gated registers
through their asynchronous reset whatever the gate holds, every enable comes
from a register that the reset clears, so no gate passes an edge in the
first cycle after it, and data registers without reset are read only under
a valid bit that the reset clears. The register port's toggles and
synchronizers stay on the free clock, so a register write is seen while
every unit is gated. Under report back-pressure the ring's and the output
register's enables come from ``rp_valid``, ``rp_ready`` and the count, and
``report_ready`` stays in the output register's own load condition. In shift
mode ``scan_en`` opens every gate, and on the change to functional mode the
latch takes its enable in the low phase before the first functional edge
with no short pulse. The pads below a gate add hold margin at its latch, and
group means stay balanced within 0.05 ns, so paths between gated and free
registers see the same skew as before.

Mammoth-NPRACH design plan
==========================

Mammoth-NPRACH is the NPRACH preamble detector of an NB-IoT base-station
baseband. It takes the 48 NPRACH subcarrier bins of every symbol from two
antennas, keeps five repetitions of symbol-group sums for each hopping set,
replays every candidate's history through a phase generator that follows the
candidate's tracked frequency and drift, and reports for each of the 48
candidates a metric, a time of arrival, a frequency and a drift once per
repetition. The block is hardened flat on IHP SG13G2 with a 140 MHz core clock
and six SRAM macros, and two instances sit in the baseband ASIC, one per track
sector.

This document is the specification. Port and register behaviour is in
the interface document (Mammoth-NPRACH interface). The Python model in ``model/`` implements exactly what
is written here, and the RTL is bit-exact against it.

Signal processing
-----------------

NPRACH background
~~~~~~~~~~~~~~~~~

An NPRACH preamble repetition is four symbol groups. Each group is a cyclic
prefix and five identical symbols on one 3.75 kHz subcarrier. The subcarrier
hops from group to group inside a set of 12 subcarriers, following
3GPP TS 36.211, section 10.1.6.1:

* within the group pairs 0-1 and 2-3 the tone moves by +1 if it is even and by
  -1 if it is odd;
* between groups 1 and 2 it moves by +6 if it is below 6 and by -6 otherwise;
* group 0 of repetition t >= 1 sits at ``(n_init + f(t)) mod 12``, where
  ``n_init`` is the tone of group 0 of repetition 0 and ``f(t)`` is the
  pseudo-random hop of the standard.

We number the 48 bins of a symbol 0 to 47. Set ``s`` (0 to 3) holds bins
``12s`` to ``12s+11``. Candidate ``c`` (0 to 47) belongs to set ``s = c / 12``
and starts on tone ``n_init = c mod 12`` of that set, so a candidate's tone in
every group is a local tone ``k`` (0 to 11) of its set, and its bin is
``12s + k``.

Pseudo-random hop
~~~~~~~~~~~~~~~~~

``f(t) = (f(t-1) + (sum of c(n) * 2^(n - 10t - 1) for n = 10t+1 .. 10t+9) mod 11 + 1) mod 12``
with ``f(-1) = 0``. ``c(n)`` is the length-31 Gold sequence of
3GPP TS 36.211, section 7.2, with ``c_init`` equal to the cell identity
register (``CELL_ID``, 0 to 503, and values 504 to 511 are used as
``c_init`` as they stand): ``x1(0) = 1``, ``x1(1..30) = 0``,
``x2(i)`` = bit i of ``c_init``, ``x1(n+31) = x1(n+3) xor x1(n)``,
``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)`` and
``c(n) = x1(n+1600) xor x2(n+1600)``.

We call ``o(t)`` the offset added to ``n_init`` in group 0 of repetition t:
``o(0) = 0`` and ``o(t) = f(t)`` for t >= 1. The repetition index t counts
from 0 at the start of each occasion, and ``CELL_ID`` is taken at the start of
the occasion.

Tones of a candidate in repetition t::

    k0 = (n_init + o(t)) mod 12
    k1 = k0 + 1 if k0 is even, else k0 - 1          hop h01 = k1 - k0 (+1 or -1)
    k2 = k1 + 6 if k1 < 6, else k1 - 6               hop h12 = k2 - k1 (+6 or -6)
    k3 = k2 + 1 if k2 is even, else k2 - 1          hop h23 = k3 - k2 (+1 or -1)

Gathering
~~~~~~~~~

The tone stream carries one beat per antenna and bin. For each of the 96
(antenna, bin) entries the gatherer adds the five symbols of a group in a
19-bit signed accumulator for I and one for Q (five 16-bit values fit in 19
bits). With the fifth symbol's beat it forms the group sum
``g = (acc + x + 4) >> 3`` for I and Q separately (arithmetic shift, so the sum
is scaled by 1/8 and rounded half up; the result always fits 16 bits) and
writes it into the history memory of the beat's set.

History word (64 bits) and address::

    [15:0]  antenna 0 I      [31:16] antenna 0 Q
    [47:32] antenna 1 I      [63:48] antenna 1 Q
    address = slot * 48 + group * 12 + k,   slot = t mod 5

Each antenna's half is written with the bit mask on the beat that completes
it, so the two halves of a word are written in two different cycles. Words 240
to 255 are never written or read.

Update
~~~~~~

The last history write of repetition r starts the update of repetition r. Its
window is repetitions ``t0 = max(0, r-4)`` to ``r``, ``W = r - t0 + 1`` of
them (1 to 5). For each candidate the lane replays the ``4W`` history words of
its tones, oldest repetition first and groups 0 to 3 in order, one word per
cycle.

Phase generator
~~~~~~~~~~~~~~~

Phase ``p`` is a 24-bit unsigned fraction of a turn. Frequency ``F`` and drift
``D`` are 24-bit two's complement numbers in units of 2^-24 turn per group
period and per group period squared. All phase-generator arithmetic wraps
modulo 2^24.

The gap register ``GAP_SHIFT`` (``gs``, 0 to 3) sets the start-to-start spacing
``N = 2^gs`` group periods from group 3 of one repetition to group 0 of the
next (1 means no transmission gap, 2, 4 and 8 are the gaps). Inside a
repetition groups are one period apart.

For replayed sample j (j = 0 to 4W-1) the generator holds ``freq_j`` and
``phase_j``::

    freq_0  = F,  phase_0 = 0
    freq_j  = freq_(j-1) + step_j
    phase_j = phase_(j-1) + freq_j            if sample j is in the same repetition
    phase_j = phase_(j-1) + (freq_j << gs)    if sample j is group 0 of a later repetition

    step_j = Dg = (D * (N + 1)) >>> 1   for sample j that is group 0 of a later
                                         repetition, and for the sample after it
    step_j = D                           otherwise

With ``N = 1``, ``Dg = D``. Splitting the gap's drift over two steps makes both
the phase across the gap (``N*F + D*N*(N+1)/2``) and the frequency after it
exact, so the generator follows a constant drift across gaps. The frequency
and phase registers form a single-cycle loop that is neither interleaved nor
retimed. ``Dg`` is computed before the candidate's replay starts, so the loop
only selects between two registered steps.

``F`` and ``D`` are the candidate's track state and refer to the first
replayed group (group 0 of repetition t0).

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

The table is addressed by the phase rounded to 10 bits,
``a = ((p + 2^13) >> 14) mod 1024``, and returns 12-bit two's complement
values ``C[a] = round(2047 * cos(2*pi*a/1024))`` and
``S[a] = round(2047 * sin(2*pi*a/1024))``, rounding half away from zero. The
hardware holds one quadrant (257 entries of ``round(2047 * sin)``), and
``tools/gen_tables.py`` writes both the RTL table and the model's copy.

Derotation
~~~~~~~~~~

For each antenna the history sample ``y = yi + j*yq`` (16-bit) is multiplied
by ``exp(-j*2*pi*p)``::

    zi = sat12((yi*C + yq*S + 2^15) >> 16)
    zq = sat12((yq*C - yi*S + 2^15) >> 16)

``sat12`` saturates to -2048 .. 2047. The shift keeps 12 bits of a sample at
the full 16-bit scale.

Conjugate products and sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within each repetition the lane forms, for each antenna, the product of a
group with the conjugate of the group before it, for the pairs (0,1), (1,2)
and (2,3)::

    q = z_g * conj(z_(g-1))
    qi = sat19((zi_g*zi_(g-1) + zq_g*zq_(g-1) + 16) >> 5)
    qq = sat19((zq_g*zi_(g-1) - zi_g*zq_(g-1) + 16) >> 5)

``sat19`` saturates to -2^18 .. 2^18-1. Each product goes to the sum of its
hop (``h01``, ``h12`` or ``h23``): ``S+1``, ``S-1``, ``S+6`` or ``S-6``. The sums
are 24-bit I and Q and start at zero for each candidate. The pair from group 3
to the next group 0 is not used. A full window adds at most 30 products of at
most 2^18 to one sum, so the sums cannot overflow.

Each hop sum has the phase ``e - h*theta`` (in turns), where ``e`` is the
residual frequency per group period after derotation and ``theta`` is the
time of arrival times the subcarrier spacing.

Timing transform
~~~~~~~~~~~~~~~~

The transform is a 64-point inverse DFT of a vector ``x`` that holds the hop
sums at ``x[1] = S+1``, ``x[63] = S-1``, ``x[6] = S+6``, ``x[58] = S-6`` and zero
elsewhere, so that ``X[m]`` peaks at ``m = 64*theta mod 64``. It is computed as
six radix-2 decimation-in-frequency stages with natural-order input. Stage
``s`` (0 to 5) pairs ``x[b+i]`` and ``x[b+i+h]`` with ``h = 32 >> s``, ``b`` a
multiple of ``2h`` and ``i = 0 .. h-1``::

    u = x[b+i],  v = x[b+i+h],  d = u - v
    x[b+i]   = sat24((u + v + 1) >> 1)
    w        = Wc + j*Ws,  Wc = C[16 * (i << s) mod 1024],  Ws = S[16 * (i << s) mod 1024]
    x[b+i+h] = sat24((di*Wc - dq*Ws + 2^11) >> 12) + j*sat24((di*Ws + dq*Wc + 2^11) >> 12)

``sat24`` saturates to 24-bit two's complement. Each stage scales by one half
with the same rounding as the products, and the twiddles are the 12-bit
sine/cosine table read at multiples of 16. After stage 5, element ``x[n]``
holds ``X[bitrev6(n)]``.

The transform memory is a 64x64 single-port SRAM, one complex value a word
(I in [23:0], Q in [55:32], zero elsewhere). To stay within 400 cycles a
candidate it fuses stages in pairs: the first pass computes stages 0 and 1
from the four non-zero inputs and writes 64 words, the second pass reads,
computes stages 2 and 3 and writes back 64 words in place, and the third pass
reads the 64 words, computes stages 4 and 5 and streams the outputs to the
peak detector without writing. That is 256 memory accesses. Any order of
computation is allowed as long as each stage's values are exactly those above.

Peak detector
~~~~~~~~~~~~~

For every output ``X[m]`` the detector forms ``power = Xi^2 + Xq^2`` (48-bit
unsigned). The peak is the largest power, and among equal powers the smallest
``m``. The outputs are the peak bin ``m`` (the time-of-arrival bin, in
units of 1/64 of a symbol, about 4.17 us), the metric
``min(power >> 8, 2^32 - 1)`` and the detection flag ``metric >= THRESHOLD``.
The peak's complex value goes to the drift estimator.

Drift estimator
~~~~~~~~~~~~~~~

The angle of the peak output is the common phase of all four hop sums with
the timing removed, which is the residual frequency ``e``. It is measured by a
12-iteration vectoring CORDIC on 26-bit signed ``x`` and ``y`` and a 24-bit
angle ``z``::

    if Xi < 0:  x = -Xi, y = -Xq, z = 2^23      else:  x = Xi, y = Xq, z = 0
    for i in 0 .. 11:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    e = z as 24-bit two's complement (mod 2^24)

with ``A[i] = round(2^24 * atan(2^-i) / (2*pi))``. The second-order loop
filter then updates the track state, with gains that are shifts from
``FREQ_SHIFT`` (``kf``) and ``DRIFT_SHIFT`` (``kd``)::

    D_upd  = D + (e >>> kd)                  mod 2^24
    F_upd  = F + (e >>> kf)                  mod 2^24
    F_next = F_upd + M * D_upd               mod 2^24,  M = 3 + N if r >= 4, else 0
    D_next = D_upd

The report carries ``F_upd`` and ``D_upd``, which refer to the first group of
this update's window. The state written back refers to the first group of the
next update's window: while the window grows (r < 4) it starts at repetition
0 and does not move, and once it slides it moves by one repetition, which is
``3 + N`` group periods.

Frequency is a fraction of a turn per group period, so it is only defined
modulo one turn per group period: an offset of 0.66 turn and one of -0.34 turn
are the same frequency word. For format 0 (group period 1.4 ms) one turn per
group period is 714 Hz.

Track state
~~~~~~~~~~~

The sequencer keeps a valid bit for each candidate. A core reset and the start
of an occasion clear all 48. A candidate that is not valid is replayed from
``FREQ_INIT`` and ``DRIFT_INIT``, and the estimator's write-back sets its valid
bit.

Report
~~~~~~

Each candidate gives two 64-bit beats, candidates in order 0 to 47.

.. list-table:: Report beats
   :header-rows: 1

   * - beat
     - fields, from bit 63 down
   * - 0
     - ``1'b0``, candidate c [5:0], r mod 256 [7:0], detection flag,
       time-of-arrival bin m [5:0], ``7'b0``, window size W [2:0], metric [31:0]
   * - 1
     - ``1'b1``, candidate c [5:0], r mod 256 [7:0], ``1'b0``,
       ``F_upd`` [23:0], ``D_upd`` [23:0]

Occasions and framing
~~~~~~~~~~~~~~~~~~~~~

Bit 39 of a beat is the occasion-start tag. It is set on all 96 beats of the
first symbol of an occasion. A tagged beat whose previous accepted beat was
untagged starts an occasion, whatever else is wrong. After a core reset the
gatherer treats the previous beat as tagged, so it waits for an untagged beat
followed by a tagged one. At an occasion start the gatherer restarts the
symbol, group and repetition counts and the history window, the sequencer
restarts the hop sequence with the current ``CELL_ID`` and clears the track
valid bits.

Within an occasion the gatherer counts symbols 0 to 4 of a group and groups 0
to 3 of a repetition, and repetitions from 0. A symbol is malformed if a beat
repeats an (antenna, bin) entry of the symbol, has a bin above 47, or has the
wrong tag without starting an occasion. Every beat of an occasion's first
symbol must be tagged and every beat of a later symbol untagged, so an
untagged beat inside the first symbol and a second tagged symbol right after
the first are both errors. An occasion start that
arrives while a symbol or repetition is incomplete is also an error, but the
new occasion starts. On an error the sticky ``FORMAT_ERROR`` bit is set and the
gatherer drops beats until the next occasion start. Outside an occasion
(before the first start, or after an error) beats are dropped without an
error, and a start there is an error only if its own bin is above 47. A
repetition that was not completed never starts an update.

Update schedule
---------------

With one lane, the update takes two phases.

.. list-table:: Update schedule (one lane)
   :header-rows: 1

   * - step
     - cycles
   * - last history write to the first replay read
     - under 20
   * - replay: 48 candidates of 4W + 18 cycles each (full window), a lane
       taking its next candidate once the previous one's five words are
       written
     - 1,831
   * - transform, peak and estimator, 292 cycles a candidate in sequence,
       the estimator (16 to 47 cycles) hidden under the next transform
     - about 14,000
   * - last report beats with ``report_ready`` high
     - under 20
   * - total, against 25,000 (bench run ``workload``)
     - 15,914

With more lanes the replay phase is set by the busiest lane: 48, 24, 24 or
12 candidates for one to four lanes, at about 4W + 18 cycles each.

In the replay phase the lanes replay every candidate and write its five
correlation words (track state used and the four hop sums). The transform
phase then takes the candidates in order. It starts only when the replay
phase has ended, so the lanes and the transform never compete for the
correlation memory.

At most one update is in flight. The gatherer checks each beat at the head
of a two-entry input buffer and holds it there in three cases, each only
while an update is in flight:

#. a beat that would write the history memory of a set whose candidates are
   not all replayed yet in this update;
#. a beat of the fifth symbol of group 3 (the one that would complete the
   next repetition), until the update has sent its last report beat;
#. a beat that starts an occasion, until the update has sent its last
   report beat.

``tone_ready`` is low while both entries are full, so the held beat and the
beat behind it have been taken. They wait unchanged, and a held beat acts
only when it leaves the head (a held occasion start copies ``CELL_ID``,
changes ``STATUS`` and sets any ``FORMAT_ERROR`` after the update).

The first case protects the window whatever the bin order; the second and
third keep updates from overlapping and keep an occasion from clearing state
that an update still uses. At the standard's symbol rate none of them
happens, because a symbol lasts 266.7 us, about 37,000 cycles.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

The sequencer copies ``THRESHOLD``, ``FREQ_SHIFT``, ``DRIFT_SHIFT``,
``GAP_SHIFT``, ``FREQ_INIT`` and ``DRIFT_INIT`` for each update and uses only
the copy. It takes the snapshot 7 ``clk`` cycles after the beat that
completes the repetition is accepted, so a write acknowledged before that
beat is in it. A later write takes effect from the next update. ``CELL_ID`` is
copied at each occasion start.

Hardware structure
------------------

Units
~~~~~

.. list-table:: Units
   :header-rows: 1

   * - module
     - function
     - storage
   * - ``nprach_cfg_port``
     - register-port request/acknowledge crossing from ``cfg_clk``
     - flops
   * - ``nprach_regs``
     - register map in the core domain
     - flops
   * - ``nprach_gather``
     - framing, 96 accumulators, history writes, the three stalls
     - flops
   * - ``nprach_hist_mem`` x4
     - tone history of one set
     - RM_IHPSG13_1P_256x64_c2_bm_bist
   * - ``nprach_seq``
     - update control, hop sequence, track valid bits, snapshot, correlation
       memory port
     - flops
   * - ``nprach_corr_mem``
     - track state and hop sums
     - RM_IHPSG13_1P_256x48_c2_bm_bist
   * - ``nprach_lane`` x ``LANES``
     - replay address, phase generator, table, derotation, products, sums
     - flops
   * - ``nprach_xform`` with ``nprach_xform_mem``
     - timing transform
     - RM_IHPSG13_1P_64x64_c2_bm_bist
   * - ``nprach_peak``
     - peak search, metric, detection
     - flops
   * - ``nprach_drift_est``
     - CORDIC, loop filter, state write-back, report beats
     - flops
   * - ``nprach_report``
     - output FIFO of four beats
     - flops

Lane ``l`` serves the sets ``s`` with ``floor(s * LANES / 4) = l`` and replays
their candidates in increasing order.

Correlation memory
~~~~~~~~~~~~~~~~~~

The correlation memory holds five 48-bit words per candidate at address
``k * 48 + c``: ``k = 0`` the track state (F in [23:0], D in [47:24]), ``k = 1``
to 4 the sums ``S+1``, ``S-1``, ``S+6``, ``S-6`` (I in [23:0], Q in [47:24]).
The sequencer owns the port. In the replay phase it reads a candidate's state
before handing the candidate to a lane (a not-valid candidate gets the initial
registers instead) and writes the five words that the lane returns, the state
word holding the F and D that were used. In the transform phase it reads the
five words of each candidate for the transform and takes the estimator's
state write-backs, which go first.

SRAM wrappers
~~~~~~~~~~~~~

Each wrapper holds its macro and a capture register on ``A_DOUT``. The
requester drives the address, enables, data and mask from its own registers.
Read data is valid two cycles after the address is at the pins. ``A_DLY`` is
tied to 1 and the BIST inputs are tied inactive.

Unit interfaces
~~~~~~~~~~~~~~~

Every signal below is in the ``clk`` domain and every path between units
starts and ends at a register. Handshakes are valid/ready: a transfer happens
in a cycle where both are high, and data is stable while valid is high and
ready is low.

Gatherer (``nprach_gather``):

* in: ``tone_valid``, ``tone_data[39:0]``; out: ``tone_ready`` (from a flop);
* in: ``set_busy[3:0]`` (set s still has candidates to replay in the update in
  flight), ``update_busy`` (an update is in flight, from its start to its last
  report beat);
* out: history write ``hist_we[3:0]`` (one-hot or zero), ``hist_addr[7:0]``,
  ``hist_wdata[63:0]``, ``hist_wmask[63:0]``, all from flops;
* out: ``occasion_start`` (pulse, with ``CELL_ID`` to be sampled then),
  ``rep_done`` (pulse, one cycle after the last history write of a repetition
  left the gatherer), ``rep_index[7:0]`` (r mod 256), ``rep_full`` (r >= 4),
  ``rep_slot[2:0]`` (r mod 5), ``format_error`` (pulse), ``in_occasion``.

Sequencer (``nprach_seq``) to each lane:

* ``lane_start`` (pulse), ``lane_cand[5:0]``, ``lane_freq[23:0]``,
  ``lane_drift[23:0]``, window ``win_count[2:0]`` (W), ``win_first_slot[2:0]``
  (t0 mod 5), ``win_offset[19:0]`` (``o(t) mod 12`` for the five slots, 4 bits
  each, indexed by slot), ``gap_shift[1:0]``;
* from the lane: ``lane_idle``, ``lane_done`` (pulse) with
  ``lane_sums[191:0]`` (``S+1``, ``S-1``, ``S+6``, ``S-6`` from bit 0 up, each
  Q:I, 48 bits), valid in the cycle of ``lane_done`` only.

Lane to its history memories: ``rd_en``, ``rd_set[1:0]``, ``rd_addr[7:0]``
from flops; the read data of that set comes back ``HIST_LATENCY`` cycles later
(a top-level parameter that counts the wrapper's two cycles and the transport
stages, 2 + 2 = 4 as planned).

Sequencer to transform: ``xf_valid``/``xf_ready`` with ``xf_cand[5:0]``,
``xf_sums[191:0]``, ``xf_freq[23:0]``, ``xf_drift[23:0]``. The transform
passes candidate, frequency and drift on to the peak detector.

Transform to peak: ``pk_in_valid`` with ``pk_in_bin[5:0]`` (natural index m),
``pk_in_i[23:0]``, ``pk_in_q[23:0]``, ``pk_in_last``, plus candidate, frequency
and drift held for the whole stream; the transform starts its third pass only
when the peak detector is idle (``pk_idle``).

Peak to estimator: ``pe_valid``/``pe_ready`` with candidate, bin, metric,
detection flag, peak I and Q, frequency and drift.

Estimator to sequencer: ``st_valid``/``st_ready`` with ``st_cand[5:0]``,
``st_freq[23:0]``, ``st_drift[23:0]``. Estimator to report FIFO:
``rp_valid``/``rp_ready``, ``rp_data[63:0]``.

Report FIFO to sequencer: ``beat_sent`` (pulse on each accepted output beat).
The update ends with the 96th beat sent.

Snapshot fields travel from the sequencer to the units as static signals that
only change at an update start.

Size and lane count
-------------------

The lane count is set from the first full synthesis at one and two lanes, as
the one that comes nearest the planned 32,000 logic cells (cells without
buffers, inverters and ties). The counts below come from Yosys with
``read_slang``, mapped to the slow Liberty with ``abc -D 7140``, before scan
replacement. One lane is nearest, so ``LANES`` is 1 and the floorplan is drawn
for one lane.

.. list-table:: Logic cells by unit
   :header-rows: 1

   * - unit
     - one lane
     - two lanes
   * - lanes, with their table and clock gate
     - 21,214
     - 42,298
   * - ``nprach_xform`` with its twiddle table and memory wrapper
     - 9,878
     - 9,849
   * - ``nprach_gather`` with 96 clock gates
     - 8,653
     - 8,691
   * - ``nprach_peak``
     - 4,237
     - 4,237
   * - ``nprach_seq``
     - 2,835
     - 3,969
   * - ``nprach_drift_est``
     - 2,610
     - 2,610
   * - memory wrappers and transport stages
     - 1,346
     - 1,416
   * - ``nprach_report``
     - 871
     - 872
   * - ``nprach_regs`` and ``nprach_cfg_port``
     - 929
     - 929
   * - top-level logic and reset synchronizers
     - 118
     - 183
   * - total, flattened synthesis
     - 51,632
     - 74,312

The design is therefore about 1.6 times the planned 32,000 cells even at one
lane. A lane alone is about 21,000 cells against the 11,000 of the first
estimate, because its 16 multipliers dominate. The limits give ``cells`` as
the planned 32,000, and sign-off holds the synthesized netlist to 1.5 times
that, 48,000 logic cells (buffers and ties aside). The design misses it at
one lane: sign-off's ``size`` counts 61,388 logic cells in the synthesized
netlist of the current RTL (``a75c362``, flow runs 042 and 045), and two
lanes, as planned, would add about 21,000 more. The miss stands in
``signoff/pending``. The design holds about 9,700 flops at one lane, of
which 3,648 are the gatherer's accumulators.

The outline follows from the measured area. The floorplan script summed the
standard-cell area after scan replacement (1,117,391 um2 with Booth
multipliers, RTL of ``b9c40cd``) and the macros (494,061 um2), and divided by
0.53. The result is frozen with the RTL (see RTL freeze below):

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 3528.00
     - 880.74
     - 3,107,251 (``die_area_um2``)
   * - core
     - 3512.64
     - 865.62
     - 3,040,611

The north row holds H0, H1 and XF (2,353 um of macros), the south row H2, H3
and CORR (2,165 um), each with 40 um halos and 100 um channels, which leaves
the east end of the die for the gatherer, the peak detector, the report FIFO
and the pin openings. With Booth multipliers, sign-off's ``size`` check
counted 64,353 logic cells in the synthesized netlist of the frozen RTL,
buffers and ties aside (flow runs 018 to 023). About 1,465 of them drove
nothing. The prefix adders mark every level's nets
``(* keep *)`` so that ABC keeps their structure, and the keep also held the
last level's propagate terms, the carries below each rounding point and 26
partial-product flops whose bits never carry. Synthesis now drops the keep
once ABC has mapped the netlist and removes whatever has no load
(``flow/synth_clean.tcl``), and the check counts 62,888 logic cells (flow run
024).

The fixes after the freeze (see RTL freeze below) added cells for timing
alone. Each figure below is the count of the synthesized netlist of
``6f748c4`` less that of the same netlist with the one change taken out,
except the lane's adders, which were measured on the RTL before the other
changes:

.. list-table:: Logic cells added for timing after the freeze
   :header-rows: 1

   * - function
     - cells
   * - four copies of the gatherer's entry select (288 more select flops,
       their enables and the read split in four)
     - 1,275
   * - the register file's second access stage (50 flops and their enables)
     - 105
   * - the update counter's prefix adder
     - 138
   * - the prefix adder module, with the lane's delta and one adder each for
       I and Q in the hop sums
     - 99
   * - total, sign-off's count (flow run 035)
     - 63,966 (62,506 in flow run 028)

Synthesis maps the changes together differently from each alone, so the
rows add to more than the difference of 1,460 cells. Release 1.0 counted
63,966.

Release 1.1 takes cells out. Each figure below is the count of the
synthesized netlist of release 1.0's RTL with that one change put in, less
release 1.0's count:

.. list-table:: Logic cells of the release 1.1 changes
   :header-rows: 1

   * - function
     - cells
   * - the gatherer's group sums started at the rounding constant (no
       rounding adder), the done index on ``rep_advance`` and the skid entry
       loaded while empty (``8ad0896``)
     - -345
   * - the lane table's ROM read registered inside the table, in place of
       the last address stage (``ea8424b``, with the ROM still a function)
     - -136
   * - total, sign-off's count (flow runs 036 and 038; the flow changes of
       run 038 add buffers only, which the count leaves aside)
     - 63,575 (63,966 in flow run 035)

Release 1.2's gates take cells out as well, because a register whose
gate's enable is its exact load condition needs no hold multiplexer. Each
figure below is sign-off's count of the synthesized netlist of release
1.1's RTL with that group of changes put in, less release 1.1's count:

.. list-table:: Logic cells of the release 1.2 gating
   :header-rows: 1

   * - function
     - gates
     - cells
   * - sequencer, register map and report FIFO: 20 gates (each a
       ``sg13g2_slgcp_1`` with its enable logic) over 1,281 registers, with
       about 1,700 hold multiplexers gone
     - 20
     - -2,127
   * - gatherer pipeline, peak detector, SRAM read captures and return
       stages: 10 gates over 1,676 registers, the return stages' read valid
       stages and their reset stages
     - 10
     - -292
   * - both, sign-off's count of the merged RTL (``a75c362``; flow runs
       042 and 045, whose later flow changes add no logic cell)
     - 30
     - 61,388 (63,575 in release 1.1)

The gates, their enables and the new valid stages are within these
figures, which do not add up to the merged count because synthesis maps
the changes together differently. The netlist holds 10,206
registers (10,201 in release 1.1) and 129 clock gates (99).

Unreachable limits
~~~~~~~~~~~~~~~~~~

Some saturations of the formats can never act, and the hardware leaves them
out where that is exact. With the table's amplitude of 2047 and 16-bit
samples a derotated value stays within about 1,448, so ``sat12`` and
``sat19`` never act. In the transform, stage 0 always has one zero input per
pair and halves the magnitude, and no later stage grows it, so ``sat24``
never acts and the RTL has none. A transform output stays below 2^19.5, so the
power stays below about 2^39 and the metric never saturates, and a
``THRESHOLD`` above about 2^31 never detects.

Power
-----

Release 1.1 was measured with ``make power-breakdown`` on the final layout
of flow run 038 at the typical corner, before any change of release 1.2.
The method, the stimuli and their checks are in the document Mammoth-NPRACH
power. The workload is the testbench's ``workload`` run (192,621 cycles,
12 updates). Idle is 4,000 cycles with both resets released, the registers
configured as the workload configures them, no tone beat and no update.
Each line below is internal plus switching power, and the clock network's
lines hold its buffers, pads, dummy loads and gates, with the switching
power that clock nets spend on register and SRAM clock pins on lines of
their own.

.. list-table:: Power of release 1.1 by part, flow run 038, typical corner (mW)
   :header-rows: 1

   * - line
     - part
     - workload
     - idle
   * - P1
     - clock trunk, with seven repair buffers in pad chains
     - 0.651
     - 0.651
   * - P2
     - region taps and their trees (5 taps)
     - 17.522
     - 17.522
   * - P3
     - the gatherer's gate tap tree
     - 0.911
     - 0.911
   * - P4
     - clock gates (99)
     - 0.215
     - 0.210
   * - P5
     - trees under the gates (transform, lane, estimator, entries)
     - 4.371
     - 0.000
   * - P6
     - balancing pads (217 ``buf_16``, 138 of them ahead of gates)
     - 5.198
     - 5.198
   * - P7
     - dummy loads of the tree builder (961)
     - 2.885
     - 2.362
   * - P8
     - SRAM clock buffers and the ``cfg_clk`` tree
     - 0.310
     - 0.310
   * - P9
     - clock nets on register and SRAM clock pins
     - 3.310
     - 2.616
   * -
     - clock network (P1 to P9)
     - 35.372
     - 29.779
   * - P10
     - registers on the free clock, internal
     - 22.212
     - 24.630
   * - P11
     - registers under a gate, internal
     - 8.615
     - 0.000
   * - P12
     - register outputs, data logic and hold cells
     - 7.380
     - 0.004
   * - P13
     - SRAMs
     - 3.421
     - 0.000
   * - P14
     - leakage
     - 0.023
     - 0.022
   * -
     - total
     - 77.022
     - 54.434

Sign-off's own figure for the workload is 76.18 mW with 34.80 mW in the
clock network. The difference of about 1% is the extraction, since sign-off
extracts on its own, and the internal power, which carries the activity,
agrees to the microwatt. At idle the free registers of P10 are the
sequencer (6.17 mW), the gatherer outside its entries (5.32 mW), the peak
detector (3.59 mW), the history wrappers (4 x 0.66 mW), the register map
(1.67 mW), the report FIFO (1.61 mW), the transform outside its gate
(0.95 mW), the register port (0.74 mW) and the correlation and return
stages (1.37 mW). Most of these registers load a few times per candidate or
per update, yet their clock pins take a full clock every cycle, and so do
the leaf buffers of P2 above them.

.. list-table:: Registers (P10 and P11) and data logic (P12) by unit, flow run 038 (mW)
   :header-rows: 1

   * - unit
     - registers, workload
     - registers, idle
     - data logic, workload
   * - ``nprach_xform``
     - 7.562
     - 0.951
     - 4.346
   * - ``nprach_gather``
     - 6.195
     - 5.321
     - 0.570
   * - ``nprach_seq``
     - 5.154
     - 6.168
     - 0.032
   * - ``nprach_peak``
     - 3.338
     - 3.591
     - 0.065
   * - history wrappers (4)
     - 2.291
     - 2.658
     - 0.037
   * - ``nprach_regs``
     - 1.659
     - 1.669
     - 0.000
   * - ``nprach_report``
     - 1.445
     - 1.608
     - 0.004
   * - lane
     - 1.134
     - 0.436
     - 1.349
   * - correlation memory and return stages
     - 1.091
     - 1.365
     - 0.049
   * - ``nprach_cfg_port``, ``nprach_drift_est``, reset stages
     - 0.958
     - 0.863
     - 0.072

The data logic line also holds 0.053 mW of port buffers, and the register
outputs' switching (0.786 mW on the workload) and the hold cells
(0.017 mW) make up the rest of P12.

In the field a repetition of 20 symbols lasts 5.333 ms and brings 1,920
beats and one update. The field's average is idle power plus the energy of
one repetition's gathering and update spread over those 5.333 ms:

``P_field = P_idle + (1,920 x E_beat + E_update) / 5.333 ms``

A beat costs 0.169 nJ above idle, from two runs of the same symbol group at
the field's rate and at half of it, and an update 2.262 uJ above idle and
its beats, from the workload. That gives 54.434 + 0.061 + 0.424 =
54.919 mW, so in the field release 1.1 burns almost exactly its idle power.

.. list-table:: Release 1.2's changes and the lines they answer
   :header-rows: 1

   * - change
     - line
   * - load-enable gating, 30 gates over 2,957 registers (Load-enable
       gating, below)
     - P10, and the leaf buffers of P2 that serve those registers
   * - a gate's balancing pads behind it, in ``buf_8`` (Clock tree, below)
     - P6, the 138 pads ahead of gates
   * - no dummy loads in the tree
     - P7
   * - the entry gates on a gate tap of their own
     - P6, since sharing the region's tap took 559 pads (flow run 041)

Clocks, resets and test
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 7.14 ns
     - everything but the port side of the register port
   * - ``cfg_clk``
     - 20 ns, asynchronous to ``clk``
     - the port side of the register port
   * - both, in shift mode
     - 40 ns
     - the scan chains

Clock gates are instances of ``nprach_clock_gate`` (``sg13g2_slgcp_1`` with
``scan_en`` on its test enable): one for each gatherer accumulator entry, one
for each lane, one for the transform, one for the estimator, and one for each
register group of release 1.2's load-enable gating (below).

Load-enable gating
~~~~~~~~~~~~~~~~~~

In release 1.1 about 3,700 registers ran on the free clock, and on the
workload each cost about 5 uW in its own clock pin and about 2 uW more in the
leaf buffers above it, although most of them load a few times per candidate
or per update (Power, above). Release 1.2 therefore puts every large register
group that loads under one condition behind a gate of its own:

* A group of at least 16 registers that loads only under a condition gets a
  gate whose enable is that condition, or a wider one. Its registers then
  load on every edge of the gated clock, and the function is unchanged,
  because an edge reaches them only when they would have loaded anyway.
* A wider enable is used where the exact condition arrives late in the
  cycle. The gate's latch must see its enable about 0.5 ns before the free
  clock rises at the gate, which is itself 0.3 to 1 ns ahead of its
  registers, so an enable comes from a register or a few gates behind one
  (``report_ready`` never reaches a gate). The registers keep their own load
  condition inside the gated clock where the enable is wider.
* Data registers that load every cycle but are read only while a valid bit
  beside them is set (transport stages, the peak detector's datapath) load
  only while a valid bit is in flight. Their value between two valid beats
  changes from a copy of stale input to the last valid value, and nothing
  reads it.
* Valid bits, request bits, state machines, counters, single-cycle pulses
  (``rep_done``, ``occasion_start``, ``format_error``) and every register
  that must return to an idle value in a cycle outside its group's enable
  stay on the free clock. Registers with an asynchronous reset keep it, so a
  reset acts whether the gate is open or not.
* The registers that take an input port (the tone beat register and its
  skid entry) stay on the free clock. Their load condition contains the
  port's valid, which arrives 2.9 ns into the cycle and must not reach a
  gate.
* The registers that drive SRAM pins (the correlation port's address and
  data, the gatherer's history write registers) stay on the free clock, and
  the SRAM clock taps are taken only from nets above every gate. A macro
  clocked below a gate would miss an isolated access, the cycle after its
  inputs were loaded.
* Every new enable is launched by a register beside its gate or a few gates
  behind one, and must show 0.7 ns of setup slack at placement, because
  routing has cost the gatherer's long paths up to 0.68 ns against the
  estimate (flow run 038) and timing repair does not work on a gate's
  enable.
* In shift mode ``scan_en`` opens every gate through its test enable, so
  each chain shifts as before. On the change from shift to functional mode
  the latch takes its enable again in the low phase of the first functional
  cycle.

.. list-table:: Gates of release 1.2 (flops from the synthesized netlist)
   :header-rows: 1

   * - unit
     - gates
     - registers
     - flops
     - enable
   * - ``nprach_seq``
     - ``u_gold_gate``
     - ``gold_x1``, ``gold_x2``
     - 62
     - reset, an occasion start, or the hop generator not waiting
   * - ``nprach_seq``
     - ``u_hop_gate``
     - ``hop_weight``, ``hop_sum``, ``hop_prev``, ``offset_ring``
     - 32
     - reset, an occasion start, ``hop_begin``, or a hop step
   * - ``nprach_seq``
     - ``u_snapshot_gate``
     - configuration snapshot and ``win_offset``
     - 112
     - ``update_begin``
   * - ``nprach_seq``
     - ``u_wb_gate``
     - ``wb_cand``, ``wb_state``
     - 54
     - a state word taken from the estimator
   * - ``nprach_seq``
     - ``gen_xf_word[k].u_gate``, five
     - one 48-bit transform word each
     - 240
     - word k returning for the transform
   * - ``nprach_seq``, each lane
     - ``u_sums_gate``, ``u_start_gate``, ``u_next_gate``
     - lane word buffer, the candidate's start values, the next
       candidate's values
     - 294
     - ``lane_done``, ``start``, a state word returned or fetched
   * - ``nprach_regs``
     - ``u_incoming_gate``, ``u_access_gate``, ``u_config_gate``,
       ``u_read_gate``
     - the two access stages, configuration, read data
     - 231
     - a request taken, a request in stage 1, a write (or reset), a
       request in stage 2 (or reset)
   * - ``nprach_report``
     - ``gen_slot[k].u_gate``, three, and ``u_output_gate``
     - one ring slot each, ``report_data``
     - 256
     - a beat pushed into slot k, a beat waiting
   * - ``nprach_gather``
     - ``u_pipe_gate``
     - stage 1 to 3 data (entry selects, operands, addresses, sums) and
       ``seen``
     - 677
     - a beat in the head register or in stage 1 or 2
   * - ``nprach_peak``
     - ``u_stage_gate``, ``u_result_gate``
     - datapath stages and the candidate's values, peak entry and metric
     - 583
     - the transform's output valid or a valid bit in stage 1 or 2, a
       valid power or a candidate found
   * - ``nprach_hist_mem`` x4, ``nprach_corr_mem``
     - ``u_capture_gate``
     - read capture ``rdata``
     - 304
     - ``read_issued``
   * - return stages
     - ``gen_return[l]`` and correlation return ``u_stage_gate``
     - read data on its way back
     - 112
     - the read's enable delayed to the data's stage

The gates over registers with an asynchronous reset also open while the
unit's reset is asserted. In silicon the reset acts without a clock, but a
simulation that starts with the reset already low sees no falling edge, and
the registers would take their reset values only at a clock edge. In all,
30 gates take 2,957 registers off the free clock. Left free are the
registers that take the tone bus (head and skid entry), those that drive
SRAM pins (the history write stages, 4 x 136 flops, and the correlation
port), the transform memory's capture inside the transform's own gate, and
every valid bit, counter, state machine and pulse.

The new gates hang on a gate tap of their region, so that the trunk gains
one attachment per region and not one per gate (Clock tree, below). A
gate's balancing pads go between the gate and its root buffer, where they
toggle only while the gate is open, and not ahead of its clock pin. The
gate-enable paths of release 1.1 had 2.3 to 3.9 ns of slack at the slow
corner (flow run 038), enough for the up to 1 ns that this takes from them,
and every enable of the gated RTL met by 3.9 ns or more at placement (flow
run 041).

Each domain releases its own reset through ``nprach_reset_sync`` (asserted
asynchronously, released after two edges, bypassed when ``scan_mode`` is 1).
In the core domain every unit then has a one-flop stage of its own behind the
synchronizer, placed with the unit, so that no reset net spans the die. All
stages release in the same cycle, so the units leave reset together.
The other domain's reset reaches the register-port handshake only through
``nprach_sync`` stages, asserted and released synchronously, as described in
the interface document (Resets).

Scan has eight chains: seven in the ``clk`` domain, balanced and stitched by
placement, and one in the ``cfg_clk`` domain. No chain crosses a domain or ends
on a synchronizer's first stage.

Timing structure
~~~~~~~~~~~~~~~~

* Every SRAM read goes straight into a capture register at the macro. The
  register and the mux of its read enable are placed facing their pin, just
  outside the halo, before the rest of the design is placed.
* Every SRAM clock is built about 0.75 ns (slow corner) ahead of the registers
  that drive its inputs, to meet the SRAM input hold of 0.85 to 1.05 ns.
* The phase generator is two 24-bit additions and a 2:1 select in one cycle,
  with parallel-prefix adders and its registers placed together.
* Paths between floorplan regions start and end at registers, and get one
  more register stage over about 1.2 mm. Both lanes (when there are two) reach
  the shared units through the same number of stages.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the west edge and runs east along the
corridor's centre line on a trunk of ``sg13g2_buf_16`` stages 450 um apart,
which costs about 0.42 ns/mm at the slow corner. Each region has a tap at
the centroid of its units' clock pins, and every register that no clock gate
serves hangs on the nearest tap. A gate that clocks a whole unit comes
straight off the trunk. Such a gate is its unit's only gate and serves over
150 registers, as the lane's, estimator's and transform's do (224 to 1,113
registers). The gatherer's 96 entry gates share a gate tap of their own.
Every other gate hangs on a gate tap of its region, which takes the
region's gates whatever their number, so the trunk gains one attachment a
region and no trunk net drives more than six loads. A gate belongs to the
region whose unit names it matches, or else to the nearest tap. The entry
gates are kept apart because a gate tap's shared pads are set for its
latest gate: on the gather region's tap, with the pipeline and register
map gates about 0.6 ns later, the entries took 559 pads behind them in the
gatherer's crowded rows (flow run 041). Below the taps and gates the tree
builder clusters the registers by eight at most, which is the Liberty
fanout limit, with ``sg13g2_buf_8`` for its tree and sink buffers. Left to
itself it took ``buf_16`` throughout: each of the gatherer's 96 entry
clocks got 13 of them for its 38 registers, about 45,000 um2 in the
gatherer, which left no room there for later repair (flow run 019 measures
the effect). ``cfg_clk`` gets its own small tree at the west
edge. Its held request registers load only the port's pins and the untimed
crossing to ``clk``, so global placement may pull some of them toward the
port's core half in the middle of the die. In flow run 024 six of them went
up to 1.8 mm east, the tree spread over the die and the port registers'
clocks by 0.68 ns, over the 0.6 ns that sign-off allows. Any ``cfg_clk``
register more than 200 um from the west edge is therefore moved back beside
the others after global placement, and the floorplan check fails on one
that is not.

Each group of registers behind a tap or a gate is then brought to within
0.05 ns of the latest group's mean arrival at the slow corner by a chain of
pads. A tap takes its pads ahead of it, as ``buf_16``, because SRAM clocks
hang on those nets with long wires (below). A gate takes its pads between
its output and its root buffer, so that they toggle only while the gate is
open. A gate tap first takes pads ahead of it for its latest gate, since
those serve all of its gates, and each gate then gets the rest behind it.
Pads behind a gate never carry an SRAM clock, so they are ``buf_8``, with
half the area and power of a ``buf_16`` for the same step. In a chain of
equal pads at the slow corner a ``buf_8`` takes 0.104 ns and a ``buf_16``
0.108 ns. A ``buf_4`` takes 0.130 ns, too coarse a step for the 0.05 ns
tolerance. The pads behind a gate stand in a line with the gate and its
root.

In flow run 038 every gate had its pads ahead of it. The 126 pads in front
of the gatherer's entry gates toggled every cycle, though each gate is open
about 0.1% of the time on the testbench's workload. With the pads behind
the gates, a tree trial on that run's placement placed 222 pads, 141 of
them behind gates, and the clock network took 3.2 mW less at the typical
corner (table below).

Each round of pads reads the group's own mean arrival. Flow run 038 read
the arrival at the pin ahead of the pads instead, and its history tap
ended 0.13 ns earlier than the latest group. In the trials it ends
0.04 ns earlier, so paths from the history region into the lane lose that
margin. The worst of them, from the return stage into the lane's
derotation (``rot_partial[84]``), read -0.155 ns after repair at global
route, where the worst path of run 038 read -0.026 ns.

The tree builder can add dummy loads to even out the loads of its leaf
buffers. It added 961 in flow run 038. In a tree trial without them no
group's arrival spread grew by more than 0.022 ns at either corner, the
tree stage added 12 fewer hold cells, and the clock network took a further
4.3 mW less, so the tree is built without them.

.. list-table:: Clock network on run 038's placement, tree stage, typical corner
   :header-rows: 1

   * - tree
     - pads
     - dummy loads
     - pad power
     - dummy load power
     - clock network
   * - flow run 038
     - 217 ahead of taps and gates
     - 961
     - 5.14 mW
     - 2.94 mW
     - 35.69 mW
   * - pads behind the gates
     - 81 ahead, 141 behind, 6 at an SRAM
     - 961
     - 2.24 mW
     - 2.94 mW
     - 32.51 mW
   * - and no dummy loads
     - 81 ahead, 140 behind, 5 at an SRAM
     - none
     - 2.23 mW
     - none
     - 28.20 mW

These figures set each gate's enable at its duty on the testbench's workload
(lane 0.083, estimator 0.075, transform 0.874, each gatherer entry 0.001),
with the placement's wire estimate and no other activity, so they compare
trees and do not replace sign-off's figure.

Each SRAM clock is then hung on the tree net that leads the mean arrival at
the SRAM's input registers by 0.70 to 0.85 ns at the slow corner. The tap
moves one net at a time along the chain above the register nearest the
SRAM's clock pin. Where the window falls between two neighbouring nets, it
stays on the one nearer 0.775 ns. The transform SRAM's input registers
are gated, and with their gate's pads behind it even the latest net above
them led by 1.29 ns. Where that happens, the SRAM clock gets ``buf_8`` pads
of its own ahead of its buffer, set at the tap net's driver, enough to bring
the lead near 0.775 ns. Legalization then moves the SRAM buffers
by enough to shift a lead by up to 0.2 ns, so the taps are set once more
after it. In flow run 035 the six leads were 0.714 to 0.917 ns, with 13
hold cells at the SRAM pin rows (0.714 to 0.781 ns and 9 cells in run 028, 0.736 to 0.843 ns and 11 cells in runs 025
and 027, 0.725 to 0.863 ns and 12 cells in run 021, 54 cells in run 020 with leads of 0.567 to 0.757 ns). The tree stage also gives every gate enable that comes from over 100 um away a
``buf_8`` at its driver, because timing repair does not work on the path into
a gate's enable.

Both modes' constraints limit the transition at every clock-path pin (tree
buffers, clock gates, SRAM clock pins and register clock pins) to 0.3 ns,
and the tree is built to meet it at the slow corner. The library alone
allows 2.5 ns at any pin, and sign-off's own rule of 150 ps at the typical
corner covers only register clock pins, so the constraint bounds the rest
of the tree. The figure comes from two things:

* The cells. At the slow corner a flop's launch delay grows by about
  0.035 ns for each 0.1 ns of clock transition in this range
  (``sg13g2_sdfrbpq_1`` clock to Q into a small load: 0.32 ns at 0.10 ns of
  transition, 0.35 ns at 0.17 ns, 0.40 ns at 0.33 ns). With every pin
  between 0.02 and 0.3 ns, transition alone adds at most about 0.1 ns of
  skew between two registers, which the tree's balancing and the hold
  repair can carry. The slow corner's transitions are about 1.5 times the
  typical corner's for the same load, so 0.3 ns there is about 0.2 ns at the
  typical corner.
* The tree's design. Under the taps the tree uses ``buf_4`` to ``buf_16``
  with at most eight loads. At the slow corner a ``buf_8`` reaches 0.3 ns
  only at about 0.36 pF, several times what a cluster of eight with its
  wire presents, so a pin over the limit points to a long wire that the
  tree was not meant to have, such as a gate standing 190 um from its root
  buffer (flow run 019, 0.37 ns).

The ECO stage checks sign-off's 150 ps for register clock pins at the slow
corner. Three steps keep the tree inside these limits:

* The gatherer's entry gates are set on a grid of 14 by 7 sites, 50 by
  40 um apart, around the spot where the tree builder puts them. Other
  gates stay where the tree builder puts them, at their registers. Every
  entry gate's registers span all of the gatherer's bit slices, so the tree
  builder stacked all 96 gates, their roots and 75 balancing pads on one
  spot over the lane's conjugate product rows, which went from 0.66 to
  0.93 density at the tree stage (flow run 035). On the grid the conjugate rows meet by
  0.882 ns routed before the ECO stage (flow run 036; 0.860 ns in flow run
  038), but some gates stand farther from their registers, and in flow
  run 036 three inputs of their first tree buffers reached 0.311 to
  0.326 ns at the slow corner once routed, over the limit, where the tree
  stage's estimate read under 0.2 ns. The ECO stage's patch rounds
  therefore take every clock-path pin over 0.27 ns at the slow corner and
  size its driver up, with a ``buf_8`` of its own between a gate and its
  resized root (ECO stage, below).
* The gatherer's gate tap tree is built after the gates are placed, with
  each group buffer at the centroid of its eight gates.
* Each gate's root buffer is a ``buf_8``. The gate, the pads behind it and
  the root are set in a line on the gate's row and locked while
  legalization makes room. Left to legalization, the gatherer's gates and
  roots ended up 120 to 190 um apart, and a gate drove that wire with
  0.37 ns of slew (flow run 019).
* Every clock wire is cut at 500 um, once more after the SRAM clocks have
  joined the tree, and the SRAM taps are then set again.

In flow run 038 the worst clock-path pin read 0.238 ns at the slow corner,
at the input of a gatherer gate's tree buffer (0.326 ns and three pins over
the limit in run 036, 0.225 ns in run 035, 0.213 ns in run 028, 0.238 ns in
runs 025 and 027, 0.226 ns in runs 022 to 024, 0.208 ns in run 020).

Floorplan
---------

The outline is a 4:1 rectangle, long edge east-west, with the core area equal
to the standard-cell area after scan replacement plus the six macros' area,
divided by 0.53. The macros sit in rows along the north and south edges with
their pins facing the corridor between the rows.

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist (x4)
     - 784.48 x 118.78
     - 93,181
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 70,850
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 50,489

The six macros take 493,063 um2.

Placement is timing- and routability-driven and puts the units by their
connections, with no region of their own. So far the gatherer's registers
land in the middle of the corridor (x = 1,000 to 2,000 um) and not at the
east end, and its 96-entry accumulator read becomes the densest wiring on
the die. The misses of flow runs 015 to 018 all came from there: the ECO
stage (below) closed the hold, slew and capacitance misses, and the
lighter clock tree and the ECO stage's patch rounds closed setup and the
clock-pin slew on that read and on the gatherer's entry clock leaves in
flow run 019. The gatherer's rows are still 89 to 98% full after the
clock tree.

Data transition limit
---------------------

The gatherer's read is an AND-OR tree of ``nand4``, ``nand3``, ``a221oi``,
``a22oi`` and ``o21ai`` cells, which the kit has in one drive only, so
sizing cannot make them stronger, and the route stage's sizing adds no
buffer. The Liberty allows a transition of 2.5 ns. In flow run 036 a
``nand4_1`` on the read drove 0.109 pF with a 2.0 ns transition at global
route and 0.123 pF with 2.2 ns once extracted, repair stopped at +0.009 ns
on the estimate, and the routed read missed by 0.653 ns. The global route
stage and the ECO stage's full round therefore hold every data pin to
1.2 ns before ``repair_design``, in their own sessions; the constraints
keep the Liberty's limit. On run 036's tree database this took the read
from -0.250 to +0.021 ns at global route for 153 buffers; 1.0 ns gave
+0.037 ns for 436 buffers and detoured a clock in the full gatherer rows.
A second repair after the global reroute, with a third full global route,
read -0.436 ns, since each full route sends other nets round the crowded
tiles, so there is none.

ECO stage
---------

Detailed routing sends some of the gatherer's nets round crowded parts of
the corridor, and the global routes that every earlier estimate rests on do
not show it. In flow run 015 a read-select net estimated at 0.10 pF came
out at 0.52 pF, and its path lost about 3 ns between the route stage's
entry check and sign-off. The ECO stage (``flow/eco.tcl``) therefore
repairs the routed design on extracted parasitics:

1. The routed database is extracted in a session of its own, because the
   extractor rewrites the wires it reads and the router then stops on them
   (DRT-1010).
2. The capacitance is scaled by 1.12 for the slow corner and by 0.88 for the
   fast one, as sign-off does. On the final database of run 015 this gives
   exactly sign-off's figures (setup -2.458 ns, hold -0.242 ns fast and
   -0.134 ns slow, 101 slew violations).

   The constraints are read only now. They refer the port delays to the
   register nearest the mean clock arrival, chosen as they are read, and
   without wire parasitics that choice fell on a register 0.15 ns earlier
   than sign-off's (flow run 021).
3. Slew and capacitance are repaired. Data pins are held to a transition
   of 1.2 ns here, as at global route (see Data transition limit below).
   Only new and resized cells move.
4. The changed nets get new global routes, every signal wire is taken up,
   and the design is routed in detail again on its global routes, with fill
   in place. The routed design is then extracted again.
5. Setup, then hold (with the margin of 0.05 ns of the earlier stages) are
   repaired on that extraction, with the delay cells kept for hold, and
   only the nets that they changed are routed again.

Up to run 038 setup was repaired straight after step 3. The resizer then
timed every net that the slew repair had changed on wire-load models
(OpenROAD's EST-0027 warning). Repeated on run 038's routed database, it
read +0.155 ns there and found nothing to mend, so the round's result
(+0.266 ns in run 038) rested on the extraction after it. Tried on the same database (flow run 039) with the extraction in
between, the setup repair read +0.196 ns on extracted parasitics and again
had nothing to mend, and the hold repair found 88 endpoints at up to
-0.075 ns. Its 87 delay cells changed 174 nets, which the router cleared in
five passes, and the round read +0.198 ns and +0.048 ns of hold, since
every other net kept the routes that the repairs had seen. The stage ended
at +0.199 ns, against +0.230 ns in run 038. The difference comes from the
whole detailed route, which met the read by 0.196 ns here and by 0.266 ns
in run 038 with the hold cells in place. The split costs one extraction and
one routing of the changed nets (about 14 minutes on four threads).

The global-route stage's estimate carries the same capacitance scale, and
takes its layer values from a fit to run 035's extraction
(``flow/estimate_rc.tcl``, made with ``scripts/estimate_fit.py``). The
kit's own values read Metal2 and Metal3 up to six times too resistive and
Metal5 at half its capacitance, and its vias at 2 ohm where the technology
LEF gives 20. On run 035's routed netlist the stock estimate read +0.039 ns
against -0.616 ns extracted, and the fitted one -0.566 ns
(``scripts/estimate_compare.tcl``). The fit is an average over the die.
Where global routing is 90% full or more, the extraction reads 10 to 25%
more capacitance per micron than the fit, mostly coupling, so paths there
still come out worse than estimated (flow run 036: the gatherer's read,
+0.003 ns estimated against -0.653 ns extracted; flow run 038: +0.154 ns
against -0.529 ns on the same netlist, with up to 40% more capacitance on
the read's Metal4 and Metal5 nets).

For release 1.2 the global-route stage's repairs, and the route stage's
sizing, ask two groups for more slack than the rest
(``flow/closure_margin.tcl``): 1.20 ns more on the gatherer's read and
0.45 ns more on the register decode, as a setup uncertainty on their
capture registers' clock pins that is set for the repairs alone and taken
off before any figure is reported. Sign-off and the hand-off constraints
never see it. The sizes come from flow run 042, where the read met by
0.724 ns after the global-route repair and missed by 0.126 ns routed
(0.85 ns optimistic: on the routed database's own guides the estimate
still read +0.406 ns, from 20 to 45% more capacitance on the read's
Metal4 and Metal5 nets, and the antenna repair rerouted them after the
repair), and the decode fell from +0.256 to +0.114 ns. Flow run 044 tried
two sizes on run 042's clock tree database. With 0.90 and 0.30 ns the
global route after the repair put the read back to +0.289 ns, and the
routed design met by +0.124 ns; with 1.20 and 0.45 ns (12 resized cells,
2 buffers and 8 pin swaps more than run 042) it met by +0.246 ns before
the ECO stage, the read by 0.544 ns and the decode by 0.685 ns, and the
ECO stage ended at +0.144 ns with no clock buffer for useful skew. The larger
sizes stand, since the read's global routes move by half a nanosecond from
one global route to the next. A guard stops the stage unless each margin
moves its group's worst slack by exactly its size, and ``make
closure-margin-bad`` shows it stopping on margins put on the registers'
outputs.

Run 045, the release run with those two margins, made the gatherer's
select stage the worst path (the head beat's tag through the stalls to
the load enable of the 384 select registers, +0.128 ns at sign-off), and
with the kit's cell Liberty 0.1.4 it missed by 0.008 ns. It read +0.426 ns
at global route, so the repair left it alone. A third margin of 0.75 ns on
the select registers makes the repair buffer that enable (flow run 046: 66
endpoints, 22 buffers); the routed design then meets by 0.267 ns before
the ECO stage, the stage ends at +0.236 ns, and the kit's Liberty meets
setup by 0.117 ns.

Routing only the changed nets and keeping the rest converged too slowly
with 813 changed nets (about 2,400 violations after seven passes), so the
slew repair's changes are routed with the whole design again, which takes
about as long as the route stage.

That routing moves the detours again: in run 018 the first round repaired
setup to -0.046 ns before routing and read -0.796 ns after it. Its sized
cells found no room in the gatherer's full rows, and legalization moved 444
cells by 55 um on average, so their nets were longer than the repair had
seen. Patch rounds (``flow/eco_patch.tcl``) therefore follow while a
register clock pin is over the slew limit, a clock-path pin is near the
constraints' limit, setup is under the target of +0.1 ns, or hold is
missed, up to
``ECO_ROUNDS`` rounds in all (four by default). A patch round sizes
nothing:

6. Every register that a failing setup path ends on, and whose outputs have
   the margin and 0.5 ns to spare, gets a chain of ``buf_4`` ahead of its
   clock pin, one for each 0.15 ns it misses the margin of 0.1 ns by (six
   at most). The gatherer's accumulator registers have 2.8 ns or more of
   slack on their outputs. The later clock takes the same time from the
   hold slack of the register's inputs, which the same round's hold repair
   restores on the short paths' own branches. A chain kept to the input
   hold slack less 0.05 ns was tried on run 036's routed database: after
   the full round it allowed ``acc_q_2[17]`` (-0.459 ns) two of the four
   stages that it needed, and setup stayed at -0.204 ns through four
   rounds, so the chain is not bounded by hold.
7. Every register clock pin over 150 ps at the slow corner (the
   specification's limit is 150 ps at the typical corner; the slow corner
   reads 1.17 to 1.23 times as much there) goes, with its neighbours within
   50 um, onto a ``buf_4`` of its own.
8. Every other clock-path pin over 0.27 ns at the slow corner (the
   constraints limit clock paths to 0.3 ns) gets its driver one size up,
   ``buf_4`` to ``buf_8`` to ``buf_16``. In flow run 036 three inputs of
   gatherer tree buffers read 0.311 to 0.326 ns once routed, where the
   tree stage's estimate read under 0.2 ns.
9. Hold is repaired with a margin of 0.02 ns, in the functional mode, where
   the resizer sees the setup slack of each path that a delay cell would
   lengthen, and only the changed nets are routed again, the rest staying
   as extracted.

Tried on run 018's first-round database (run 019), two patch rounds took
setup from -0.796 ns to +0.114 ns and every register clock pin under 115 ps
at the typical corner, and left hold at -0.003 ns on one endpoint for a
third. Buffering the weak drivers on failing paths and sizing in a patch
round made setup worse there (-1.573 and -1.613 ns), because legalization
put the new and larger cells up to 200 um from where the repair had placed
them.

With the ``buf_8`` clock tree (flow run 019) the routed design read
-1.066 ns; the full round left -0.217 ns on three accumulator registers,
one patch round with nine skew buffers and one register moved off a tree
net reached +0.057 ns with hold at +0.045 ns, and the third round found
nothing to mend.

The rounds above time the functional mode alone, and the tree stage repairs
shift mode on placement estimates only. On run 025's routed database
sign-off read +0.009 ns of removal from ``rst_n`` to the core reset
synchronizer and +0.018 ns of hold from ``scan_in[1]`` at the fast corner
in shift. The ECO stage therefore ends with a shift step
(``flow/eco_shift.tcl``), which reads the shift constraints on the extracted
database and, where hold or removal is under 0.05 ns, adds delay cells and
routes only the changed nets, as a patch round does. Tried on run 025's ECO
database (run 026), it added 12 cells and changed 24 nets, which took the
``rst_n`` removal from +0.011 to +0.250 ns and the worst shift hold to
+0.050 ns, both at the fast corner.

The shift step repairs only what shift mode adds: the chain links
(``SCD``), the scan ports and the resets. A register's ``D`` pin has the
same clocks in both modes, and the functional rounds repair its hold with
the functional setup slack in view. In shift the setup check runs against
the 40 ns shift period, so every delay cell looks free: in flow run 036
the step put a 1.06 ns delay cell on the gatherer's read into
``acc_q_2[8]``, whose hold useful skew had squeezed to +0.033 ns, and its
functional setup went from +0.058 to -0.063 ns
(``scripts/shift_hold_trace.tcl``).

The final stage times the routed design on the same extraction. Extracted
in its own session without the cut resistances and the capacitance scale,
it read +0.460 ns of setup on run 025 where sign-off read +0.090 ns. With
them it read +0.090 ns on the shift-repaired database of run 026.

Run 027 rebuilt the design from an empty folder with both changes. Its
databases up to detailed routing equal run 025's, and sign-off reads
+0.090 ns of setup, +0.050 ns of hold at the fast corner in both modes and
+0.066 ns of removal in shift. Run 028, with the register file's access
stage, routed the gatherer's read at -0.782 ns; the full round took it to
-0.336 ns and one patch round's useful skew on two registers to +0.026 ns,
and sign-off reads +0.054 ns of setup, +0.052 ns of hold and +0.060 ns of
removal in shift.

RTL freeze
----------

The RTL is frozen at ``83f9270``, and so is the outline (see Frozen outline
above, held in ``flow/settings.tcl``). The last changes before the freeze
each came from a report, and so did every change after it:

.. list-table:: RTL changes before and after the freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``b9c40cd``
     - adders kept as parallel-prefix carries and product rows in carry-save
       form in the lane, transform, gatherer, estimator and peak detector
     - placed setup of -0.299 ns in flow run 005, from ripple chains that
       synthesis made of the adders
   * - ``83f9270``
     - the update counter's carries from a prefix AND
     - setup of -0.225 ns after the clock tree in flow run 009, from a chain
       of about 20 gates
   * - ``e619b56``, after the freeze
     - the register file registers each access (request, direction, address
       and write data) before it decodes it, so ``cfg_ack`` comes one
       ``clk`` cycle later
     - the worst setup path of flow run 027 (+0.090 ns, also the worst in
       runs 024 and 025): the write decode from the register port's core side
       at the west edge to the configuration registers placed with the
       gatherer, about 2.2 mm in one cycle, where the rule above gives a path
       over about 1.2 mm one more register stage. In flow run 028 the
       decode is no longer among the worst paths (+0.195 ns from an access
       register), but the placer put the access registers at the west edge
       beside the port's core side, so the decode still spans about 2 mm in
       its cycle and the new stage has 3.97 ns to spare, an open point
   * - ``9d084e7``, after the freeze
     - the gatherer's one-hot entry select is held in four copies, one for
       each group of bit slices (I and Q, low and high bits), kept apart in
       synthesis, with no change of cycle
     - the worst setup path of flow run 028 (-0.782 ns on the routed design
       before the ECO stage, met only by useful skew): one select register
       reached its entry's 38 bit slices, spread over about 1.1 mm, through
       a buffer tree that took 1.8 ns of the cycle
   * - ``49fbce9``, after the freeze, with the placement rule of ``2844108``
       and ``127cbe9``
     - a second access stage in the register file, so ``cfg_ack`` comes two
       ``clk`` cycles later than before ``e619b56``; global placement holds
       the second stage, the read data and the acknowledge register midway
       between the west core edge and the correlation memory
     - run 028's open point above. Left free, both stages and the decode
       stayed at the west edge (flow run 032)
   * - ``3a74e2c``, after the freeze
     - one parallel-prefix adder module, ``nprach_prefix_add``, takes the
       place of the five inline copies of ``b9c40cd``, and the lane's delta
       (20 bits) and hop sums (24 bits) become prefix adders too
     - the lane's delta and sum adders, mapped as carry chains of about 27
       and 28 gates, were the lane's worst paths (+0.898 and +0.827 ns at
       run 028's placement, -0.318 ns before repair at flow run 031's global
       route, and -0.129 ns on run 028 under the kit's Liberty 0.1.4)
   * - ``fa57788``, after the freeze
     - the update counter's increment is the prefix adder module
     - synthesis folded the prefix AND of ``83f9270`` into a ripple chain of
       28 gates, the worst placed path of flow run 033 (+0.050 ns)

   * - ``8ad0896``, after the freeze
     - each gatherer group sum starts at the rounding constant 4, so the
       history write takes bits 18:3 of the sum; the repetition's done index
       is taken on ``rep_advance``; the skid entry follows the tone bus
       whenever it is empty
     - run 035's routed design before the ECO stage: the group rounding
       ``(sum + 4) >> 3``, a 19-bit carry chain after the sum register, at
       -0.599 ns, and the done index (-0.100 ns) and skid entry (+0.032 ns)
       whose enables came through the stall logic, all met only with useful
       skew
   * - ``ea8424b`` and the shared ROM of the following commit, after the freeze
     - the lane's cos/sin table registers its ROM read inside the table in
       place of the last address stage, so the value arrives on the same
       cycle as before (``nprach_sincos_staged``)
     - the worst path at sign-off in run 035 (+0.107 ns,
       ``angle_pipe`` to ``cos_antenna1``), -0.066 ns at its global route,
       and -0.097 ns under the kit's Liberty 0.1.4: the ROM, the quadrant
       fold and the negation in one cycle
   * - ``1af5bf6``, after the freeze
     - load-enable gating of the sequencer (12 gates), the register map (4)
       and the report FIFO (4), over 1,281 registers, each gate's enable
       the group's load condition (Load-enable gating)
     - the power of release 1.1 (flow run 038, Power): free registers
       (line P10) of the sequencer 6.17 mW, the register map 1.67 mW and the
       report FIFO 1.61 mW at idle, and the leaf buffers above them (P2)
   * - ``8f695ec``, after the freeze
     - load-enable gating of the gatherer's pipeline (1 gate), the peak
       detector (2), the history and correlation read captures (5) and the
       two return stages (2), over 1,676 registers; transport stages with
       a valid-driven gate, and a read valid stage with its own reset stage
       beside each return stage
     - the same table: free registers (P10) of the gatherer outside its
       entries 5.32 mW, the peak detector 3.59 mW, the history wrappers
       2.66 mW and the correlation and return stages 1.37 mW at idle

From here on the RTL changes only for a finding of a report, a review or a
failing test, and each such change is added to this table. The changes of
``8ad0896`` and ``ea8424b`` were worked through case by case against the RTL
of release 1.0 (review rows T1 to T11 in the design review).

One change was tried after the freeze and not taken. Run 015's setup misses
all end on the gatherer's single-cycle accumulator read, so the read was
split in two cycles: groups of eight entries reduced and registered, then
the twelve group results combined, with one more forwarding path for the
write that lands between the two. The testbench passed, and it failed with
either new forwarding path cut. At placement the read had 2.46 ns of slack,
but the 520 added registers took the starting utilization to 54.23%, outside
the frozen outline's 53% within one point, so the change waits until the
outline may move (flow run 016).

On the frozen RTL the testbench reached 99.7% of the lines (1,589 of 1,593)
and 99.0% of the branches (816 of 824) in sign-off's ``coverage`` check, and
on the RTL of ``e619b56`` 99.75% (1,599 of 1,603) and 99.03% (820 of 828),
flow run 028. CI runs that check from the freeze on. The lines not reached are the
saturation of the lane's ``sat12`` and ``sat19``, which never act (see
Unreachable limits), and the default branch of the transform's state machine.

Verification
------------

The model in ``model/`` is the reference: ``model/nprach_model.py`` takes a
tone stream with register writes and returns the report beats.
``model/gen_cases.py`` writes the test cases into ``tests/cases/``, and the
model's own tests check reported frequency and time of arrival against the
true values of the generated signal, not only against the model.

Case files
~~~~~~~~~~

A case is a pair of text files. The first line of each is a comment that
names its generator, and every other line holds one 16-digit hexadecimal
word. ``NAME.in`` is the stimulus, with an operation code in bits [63:60]:

.. list-table:: Stimulus words
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - a tone beat, ``tone_data`` in [39:0]
   * - 1
     - ``tone_valid`` low for the number of cycles in [31:0] before the next beat
   * - 2
     - a register write, address in [47:32] and data in [31:0]; the stream
       waits until it is acknowledged
   * - 3
     - wait until every report beat expected so far has been received and
       ``STATUS.BUSY`` is 0

A register write takes effect from the first update whose repetition ends
after the write in the stream, and ``CELL_ID`` from the first occasion start
after it. Cases place writes at least 100 beats after the last beat of a
repetition, so that it is clear which update first uses them.

``NAME.out`` lists the expected report beats in order. The testbench drives
``report_ready`` as its run chooses, so the beats and their order do not
depend on timing. A case file never holds a reset, because the reports around
a reset depend on the cycle in which it comes; the testbench's reset runs
compare the reports after a reset with a case started from a clean reset.

Rounding boundaries
~~~~~~~~~~~~~~~~~~~

Signals from the generator seldom put an unrounded value exactly on a
rounding boundary, so the cases above cannot tell a rounding bias from one a
unit away. A bias one unit low rounds the exact half down, and one unit high
rounds the value just below the half up. Two cases are built to land on both,
and the testbench's ``rounding`` run plays them one after the other, each
from a reset:

* ``rounding`` sets ``FREQ_INIT`` to 100 table addresses a group, so that
  groups 1 to 3 derotate with both table values off the axes. There the I or
  Q part of every unrounded derotation ends in 0x8000 or 0x7FFF below the
  shift by 16, and both parts of every unrounded conjugate product end in 16
  or 15 below the shift by 5.
* ``halving`` runs at zero frequency and drift, where every phase is 0 and a
  derotated group is its group sum times 2047/65536. Candidate ``c`` puts one
  butterfly of transform stage ``c / 8`` on one of eight boundaries: the I
  or Q sum odd, which a halving bias of 0 rounds down, or even, which a bias
  of 2 rounds up, or the I or Q rotation at 2048 modulo 4096, which a bias
  of 2^11 - 1 rounds down, or at 2047, which 2^11 + 1 rounds up. Its
  preamble peaks behind that butterfly, so the changed rounding reaches its
  own report.

Stages 4 and 5 rotate by 0 or a quarter turn, so their exact half needs a
difference of 2048, which takes hop sums of about 16,400 in stage 4 and
21,800 in stage 5. Before ``halving``, only ``config`` showed the rotation's
I bias one unit low, and no case its Q bias. The model tests count every
rounding point's hits on both sides of the half in the two cases, and check
that each candidate's change alters its report.

``make bench-rounding-bad`` patches each one-unit change into a copy of the
RTL (``tests/cases/rounding_bad/``): the derotation and product biases one
unit low and high, and the transform's sum and rotation biases for I and Q.
The RTL holds the rotation's 2^11 in one constant with the corrections of
its inverted sign rows (2 for I, 8192 for Q), so those constants move by one.
The bench must fail every copy on a report beat of the ``rounding`` run, and
it does: the derotation, product and sum changes in the ``rounding`` case,
the rotation changes in the ``halving`` case.

The saturation limits of ``sat12`` and ``sat19`` cannot be put on a boundary
(see Unreachable limits). A group sum stays within 20,480 in magnitude, a
derotated value within 905 and a product within 51,189, so a change of
either limit is not visible at the ports.

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's mutant check caught 26 of 30 mutants and 19 of 20 in control
logic before the timing changes of the lane, transform, gatherer, estimator
and peak detector, and 25 of 30 after them, because the draw moved, as on
the RTL of ``e619b56`` (flow run 028) and of ``6f748c4``, with the same
survivors. On release 1.2's gated RTL the draw moved again, and the check
still catches 25 of 30 and 19 of 20 in control logic. Three survivors are
those of release 1.1 (``hop_raw``, ``pk_in_cand``, the transform memory's
``read_issued``) and so is the control survivor. ``xf_more`` and the
history transport enable were not drawn, and two new survivors came in,
both beside a new gate (the last two below). Every survivor changes
nothing at the ports under any legal stimulus, which directed runs with
report stalls of every length from 1 to 48 cycles and core resets at many
points of an update confirmed for those of release 1.1:

* ``hop_raw[1]`` stuck at 1 in ``hop_raw >= 12`` (sequencer): for every
  5-bit value, setting bit 1 never moves it across 12, because 12 is 01100.
* bit 5 of ``pk_in_cand`` inverted in its hold path (transform): the register
  then toggles every cycle, but the transform leaves idle and starts its third
  pass only on cycles of one parity, so the peak detector always takes the
  original value.
* ``read_issued`` stuck at 1 (transform memory wrapper): the capture register
  also loads between reads, and the transform never uses those values.
* ``xf_more`` never reset (sequencer, release 1.1's draw): it is read only
  in the transform phase, and the only way into that phase sets it.
* the enable of history memory 1's transport stage stuck at 1 (release
  1.1's draw): the memory then reads every cycle it does not write, and the
  wrapper's capture register loads those reads, but the lane only uses the
  word that arrives exactly ``HIST_LATENCY`` cycles after its own read.
  Sign-off sets this kind aside as an unused read when its analysis
  finishes, which it did in one draw and not in the next.
* the reset stage of the history return path stuck at 1 (``gen_return[0]``,
  release 1.2): the read-valid stages that open the return stage's gate are
  then not cleared by a core reset, so up to three cycles after a reset the
  gate can open and the return stage load the memory's output. The lane
  takes a returned word only with the valid tag of its own read, which the
  reset clears, so the stale word is never used.
* ``gold_x1`` never reset (sequencer, release 1.2): the Gold register then
  keeps running through a core reset. The hop generator leaves its wait
  state only at an occasion start, which loads ``gold_x1``, or on a
  repetition's credit, and the gatherer gives no repetition before an
  occasion start. A miter of the two sequencers with every input free in
  every cycle (``scripts/mutant_equiv.sh``) finds them different after
  about 25 s, with ``rep_done`` before any occasion start, which the
  gatherer cannot produce, so ``make mutant-proofs`` cannot stand in for
  this one.

The control survivor re-samples ``rep_full`` at every cycle of an update.
``rep_full`` only changes with ``rep_done``, which stall 2 keeps out of an
update, so the snapshot never changes.

Sign-off gives each of its equivalence proofs a fixed 20 s of processor
time, at the project's patience of 4 and in a trial at 16 alike, although its
help puts the limit at about a minute and says that patience multiplies every
tool's time-out. All five ended undecided. Run by hand with a limit of 40
minutes on the proof files of flow run 023, the same proof command finds the
``hop_raw`` survivor equivalent after 80 s of processor time and ``xf_more``
after 482 s. It leaves ``read_issued`` and the control survivor undecided
after 12 and 6 minutes, reaches the 40-minute limit on ``pk_in_cand``, and
finds the transport stage not equivalent, because the memory's pins are among
what it compares. We have no test that can catch any of the five, and the
check stays open at 25 of 30 in the pending list as a fault of the command.
The same holds for the five survivors of release 1.2's draw.

``make mutant-proofs`` stands in for the two proofs that the command cuts
short. It applies each mutant to a copy of the sequencer as a patch
(``tests/cases/mutants/``), builds a miter of the two sequencers that starts
from all zeros with every input free in every cycle, the reset included, and
proves with ABC's ``dprove`` that no output ever differs. Each proof takes
about a second. Its spoiled input is a patch that keeps ``update_busy`` low
when a repetition is queued, which it reports as not equivalent.

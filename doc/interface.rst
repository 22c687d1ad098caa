Mammoth-NPRACH interface
========================

The block has two clocks, a tone input stream from the receive FFT, a report
output stream to the uplink MAC, a register port on its own clock, and scan.
This document gives what is seen at each port and register, and the outcome
wherever two requests meet on one address or resource. Number formats and the
signal processing are in the design plan.

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 140 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - west
     - register-port clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - west
     - register-port reset, active low
   * - ``tone_valid``
     - in
     - 1
     - ``clk``
     - south
     - tone beat valid
   * - ``tone_ready``
     - out
     - 1
     - ``clk``
     - south
     - tone beat accepted when both are high
   * - ``tone_data``
     - in
     - 40
     - ``clk``
     - south
     - tone beat
   * - ``report_valid``
     - out
     - 1
     - ``clk``
     - north
     - report beat valid
   * - ``report_ready``
     - in
     - 1
     - ``clk``
     - north
     - report beat taken when both are high
   * - ``report_data``
     - out
     - 64
     - ``clk``
     - north
     - report beat
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - west
     - register request, held until ``cfg_ack``
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - west
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - west
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - west
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - west
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - west
     - read data, valid with ``cfg_ack``
   * - ``scan_en``
     - in
     - 1
     - test
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - test
     - west
     - 1 in test: resets come straight from the reset ports
   * - ``scan_in``
     - in
     - 8
     - test
     - west
     - chain inputs (7 on ``clk``, bit 7 on ``cfg_clk``)
   * - ``scan_out``
     - out
     - 8
     - test
     - west
     - chain outputs

Every output comes straight from a flop. In functional mode ``scan_en`` and
``scan_mode`` are 0.

Tone input
----------

``tone_data`` holds I in [15:0], Q in [31:16] (two's complement), the bin
(0 to 47) in [37:32], the antenna in [38] and the occasion-start tag in [39].
A symbol is 96 beats, one for each antenna and bin, in any order. There may be
any number of idle cycles between beats. The framing, the error rules and the
occasion start are in the design plan (Occasions and framing).

``tone_ready`` is low during a core reset and otherwise only while the
gatherer's two-entry input buffer is full, which happens only in the three
stall cases of the update schedule. It never depends combinationally on
``tone_valid``. ``tone_ready`` rises at the fourth ``clk`` edge after
``rst_n`` rises (at the first with ``scan_mode`` at 1).

Report output
-------------

Each update sends 96 beats, two for each candidate in order 0 to 47, in the
format of the design plan (Report). ``report_valid`` stays high until the beat
is taken. While ``report_valid`` is low, ``report_data`` holds the last beat
that was taken, so the bus only toggles when a new beat is presented; after a
core reset it is undefined until the first beat. Holding ``report_ready`` low stalls the update for as long as it is
held (the transform and estimator wait for room in the four-beat FIFO), and
loses nothing. A core reset discards the beats still in the FIFO.

The update time is counted from the accepted last beat of a repetition to the
accepted last report beat of its update. With ``report_ready`` held high it is
at most 25,000 cycles.

Register port
-------------

The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
and holds all four until it sees ``cfg_ack`` high at a ``cfg_clk`` edge.
``cfg_ack`` is high for exactly one cycle per request and carries
``cfg_rdata`` for a read (``cfg_rdata`` is 0 after a write). The master may
raise the next request in the cycle after ``cfg_ack``, with no idle cycle, and
that request starts a new transfer. At the rated clocks a transfer takes 7
or 8 ``cfg_clk`` cycles, from the first edge that samples ``cfg_req`` high
to the edge that samples ``cfg_ack`` high, and up to 10 for a request raised
within three cycles after a reset ends. A request held through a reset is
acknowledged 10 to 12 cycles after the reset ends. ``cfg_clk`` may stop
between or within transfers outside a reset, and a transfer in flight ends
when it runs again.

The registers live in the core domain, so a transfer crosses to ``clk`` and
back. The port side loads address, direction and data into held registers
that have no reset and change only when a request is taken, so a reset never
changes what the core writes.

Registers
~~~~~~~~~

Addresses are word addresses. Addresses not listed read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x0000
     - ``ID``
     - RO
     - 31:0
     - 0x4E50_5241
     - block identity
   * - 0x0001
     - ``CELL_ID``
     - RW
     - 8:0
     - 0
     - cell identity for the hop sequence, taken at each occasion start
   * - 0x0002
     - ``THRESHOLD``
     - RW
     - 31:0
     - 0x0000_1000
     - detection threshold on the metric
   * - 0x0003
     - ``LOOP``
     - RW
     - 4:0 ``FREQ_SHIFT``, 12:8 ``DRIFT_SHIFT``, 17:16 ``GAP_SHIFT``
     - 0x0000_0602
     - loop-filter gains as right shifts, and the transmission gap
       (spacing 2^GAP_SHIFT group periods)
   * - 0x0004
     - ``FREQ_INIT``
     - RW
     - 23:0
     - 0
     - initial frequency of a candidate that is not tracked
   * - 0x0005
     - ``DRIFT_INIT``
     - RW
     - 23:0
     - 0
     - initial drift of a candidate that is not tracked
   * - 0x0006
     - ``STATUS``
     - RO, bit 0 W1C
     - 0 ``FORMAT_ERROR``, 1 ``BUSY``, 2 ``IN_OCCASION``, 15:8 ``REP_COUNT``
     - 0
     - sticky framing error (write 1 to clear), update in flight, occasion
       open (cleared by a framing error), repetitions completed in this
       occasion (mod 256). ``REP_COUNT`` counts a repetition once its last
       beat is taken, before its update. It is cleared at an occasion start
       and kept after a framing error.
   * - 0x0007
     - ``UPDATE_COUNT``
     - RO
     - 31:0
     - 0
     - updates completed since the core reset (wraps)

Unused bits of a register read 0 and ignore writes.

Where requests meet
-------------------

.. list-table:: Outcomes
   :header-rows: 1

   * - requests
     - outcome
   * - configuration write during an update
     - the update in flight keeps its snapshot; the write takes effect from
       the next update (``CELL_ID`` from the next occasion); a read returns the
       written value at once
   * - ``FORMAT_ERROR`` set by the gatherer in the cycle of a write-1-to-clear
     - the bit stays set
   * - gatherer write against lane read on one history memory
     - cannot happen: the gatherer holds a write to a set until every
       candidate of that set is replayed (stall 1 of the update schedule)
   * - lanes and the transform on the correlation memory
     - cannot meet: the transform phase starts after the replay phase;
       within a phase the sequencer serves requests in a fixed order
       (estimator write-back before transform reads, lane 0 before lane 1)
       and the results do not depend on it
   * - report back-pressure
     - the update stalls; nothing is lost; a beat of stall case 2 or 3 is
       held at the head of the gatherer's input buffer, and ``tone_ready``
       falls once the beat behind it has been taken
   * - tone stream held by ``tone_ready``
     - the beats in the input buffer wait unchanged and act when they leave
       its head; a stream that waits is never dropped
   * - occasion start during an update
     - held at the head of the input buffer (stall 3) until the update's last
       report beat is sent; only then does it copy ``CELL_ID``, change
       ``STATUS`` and set any ``FORMAT_ERROR``

Resets
------

Both resets are active low and asserted asynchronously, and each must stay low
for at least 100 ns (five ``cfg_clk`` periods and fourteen ``clk`` periods).
That lets the other domain see it through its synchronizer and clear its half
of the register-port handshake before either side restarts. Both clocks must
run during a reset.

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - clears the detector, the registers, the track valid bits, the report
       FIFO and any update in flight; the gatherer waits for the next occasion
       start; ``tone_ready`` and ``report_valid`` are low during it; the port
       side of the register port returns to idle without ``cfg_ack``
   * - ``cfg_rst_n`` alone
     - returns the port side to idle with ``cfg_ack`` low; the core finishes or
       drops the access in flight as a whole (a write cut this way either takes
       effect or not, and never partly); the registers and the detector run on
       unchanged
   * - both
     - as ``rst_n``

``cfg_ack`` is low at every ``cfg_clk`` edge while ``cfg_rst_n`` is low.
After ``rst_n`` falls, ``cfg_ack`` can still be set by one of the first three
``cfg_clk`` edges, and then only for an access that the core had finished
before the reset, with that access's correct read data. From the fourth edge
until the reset ends ``cfg_ack`` is low. A transfer that a reset cuts gets no
``cfg_ack``, and if the master still holds ``cfg_req`` when the resets end the
request is taken then. A register access in the first cycle after the resets
end works normally.

Register-port crossing
~~~~~~~~~~~~~~~~~~~~~~

The port side takes a request when it is idle, ``cfg_ack`` is low and neither
reset is seen, loads the held registers and flips its request toggle. The
core side passes the toggle through three ``nprach_sync`` stages, performs the
access when the toggle differs from its acknowledge toggle, captures the read
data into a held register without reset, and flips its acknowledge toggle. The
port side passes that toggle through three stages, registers ``cfg_rdata``
from the held register, pulses ``cfg_ack`` and returns to idle.

Each side clears its half asynchronously on its own reset, and synchronously
while it sees the other domain's reset through two ``nprach_sync`` stages.
Because the reset is seen through two stages and the toggles through three,
a side always sees the other side's reset no later than the toggle change
that the reset causes, so a reset never looks like a request or an
acknowledge.

Scan
----

With ``scan_mode`` = 1 the resets come straight from ``rst_n`` and
``cfg_rst_n``, and ``scan_en`` = 1 shifts the eight chains from ``scan_in`` to
``scan_out`` on their own clocks (bit 7 is the ``cfg_clk`` chain). Shift runs
at 25 MHz on both clocks.

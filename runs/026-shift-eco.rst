Run 026: shift-mode repair in the ECO stage (trial)
===================================================

Run 025 signed off every timing check, but with thin margins in scan shift
mode at the fast corner: +0.009 ns of removal from ``rst_n`` to the core
reset synchronizer and +0.018 ns of hold from ``scan_in[1]`` into the
gatherer's first chain flop. The tree stage repairs shift mode on
placement estimates to 0.05 ns, and nothing after it times shift mode, so
what routing took away stayed lost.

Its final stage also printed timing that was not sign-off's: +0.460 ns of
setup where sign-off read +0.090 ns. The final stage extracted in its own
session without the cut resistances and the capacitance scale that the ECO
stage uses.

Two changes followed in ``074dc05``. The ECO stage ends with
``flow/eco_shift.tcl``, which reads the shift constraints on the extracted
database and, where hold or removal is under 0.05 ns, adds delay cells and
routes the changed nets, in the way a patch round does. The final stage
extracts as the ECO stage does and reads the constraints afterwards.

This trial ran both scripts, at four threads, on run 025's ECO database in a
folder of its own::

  eco shift routed: hold 0.011 ns on 0 endpoints, setup 17.910 ns
  [INFO RSZ-0046] Found 13 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 12 hold buffers.
  eco shift: 24 nets changed
  [INFO DRT-0199]   Number of violations = 0.
  eco shift repaired: hold 0.050 ns on 0 endpoints, setup 17.296 ns
  final: slow setup worst slack 0.090 ns
  final: slow hold worst slack 0.136 ns
  final: fast setup worst slack 2.110 ns
  final: fast hold worst slack 0.050 ns

.. list-table:: Before and after, shift mode at the fast corner
   :header-rows: 1

   * - figure
     - run 025 (ECO stage's extraction)
     - run 026
   * - removal, ``rst_n`` to ``u_core_reset.u_sync.stage[1]``
     - +0.011 ns
     - +0.250 ns
   * - worst hold or removal
     - +0.011 ns
     - +0.050 ns
   * - final stage's functional setup, slow corner
     - +0.460 ns (sign-off +0.090 ns)
     - +0.090 ns
   * - design area without fill
     - 1,868,188 um2
     - 1,868,389 um2

The router left no violation after the shift step. Sign-off, the own
checks and the decks did not run on this trial: ``make signoff`` in run 027
rebuilds the design from an empty folder with both changes and judges it.

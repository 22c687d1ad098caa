Run 033: register access stage held at the midpoint (trial, to placement)
=========================================================================

Run 032's second access stage stayed at the west edge. This trial
(``2844108``, ``make place NUM_CORES=6`` in a clean clone) holds the access
registers, before global placement and until it ends, at the midpoint
between the west core edge and the correlation memory's centre, (1,091,
440) um, and the floorplan check holds them within 300 um of that point.

::

  global_place: 50 access registers held at 1091.36 um
  loc: u_regs.incoming_*   x  117 ..  442 um, median  155
  loc: u_regs.access_*     x 1090 .. 1260 um, median 1168
  loc: u_regs.cfg_*        x 1032 .. 2374 um, median 2287
  loc: u_regs.reg_rdata*   x  439 ..  915 um, median  473
  pass  50 register access registers lie within 300 um of (1091, 440) um (0 off)

The decode went with the access registers, so the write now spans about
1.1 mm from the access stage to the configuration registers. The read data
registers, left free, went west to x = 473 um, so the read from the
configuration registers spanned 1.8 mm in one cycle (+0.879 ns with ideal
clocks, placement estimate). They and the acknowledge register are now held
with the access stage (``127cbe9``).

The worst placed path was again the update counter (+0.050 ns,
``u_seq.update_done`` to ``u_regs.update_count[29]``, 28 cells, 1,248 um):
a chain of NAND and NOR gates from the enable through all 30 lower bits.
The counter's increment is now the kept prefix adder (``fa57788``). Placed
utilization 60.65%.

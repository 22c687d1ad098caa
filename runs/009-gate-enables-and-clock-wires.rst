Run 009: clock gate enables, long clock wires and the update counter
=====================================================================

This run repeats run 008 on the same RTL with three changes. The tree stage
gives every clock gate enable that is driven from over 100 um away a
``buf_8`` beside its driver (98 of the 99 gates), because the tree builder
moves each gate to its registers. It cuts clock wires at 500 um with
``repair_clock_nets``, which inserted 61 buffers on 48 nets. And the
global placer was barred from ``buf_1`` and ``buf_2``, since it had strung
five ``buf_1`` on the lane's start signal.

Results
-------

The lane's gate enable went from -0.457 ns to +3.4 ns, and no register clock
pin was estimated above 150 ps of slew at the slow corner. But placement
came out at +0.050 ns before repair against +0.662 ns in run 008, and the
worst path after the tree was new::

  -0.225 u_regs.update_count[0]$_DFFE_PN0P_ -> u_regs.update_count[30]$_DFFE_PN0P_

The 32-bit update counter of the register block was mapped to a chain of
about 20 gates (``and4``, then alternating ``nand`` and ``nor``), 5.5 ns of
logic. It had swung between 0.0 and +0.3 ns in earlier placements. The RTL
now takes its carries from a five-level prefix AND (``83f9270``).

Global routing before repair read -0.586 ns. After repair the second global
route stopped with two edges of overflow on Metal5 (capacity 20, usage 21)
below the north SRAM row, where the gatherer's entry clock nets cross::

  Metal5          690242        218167           31.61%             1 /  0 /  2
  [ERROR GRT-0116] Global routing finished with congestion.

.. list-table:: Run 009 against run 008, slow corner
   :header-rows: 1

   * - stage
     - run 008
     - run 009
   * - placement before repair (ns)
     - +0.662
     - -0.179
   * - placement after repair (ns)
     - +0.649
     - +0.050
   * - tree, after repair (ns)
     - -0.066
     - -0.225
   * - global route, before repair (ns)
     - -0.505
     - -0.586
   * - overflow after repair
     - 0
     - 2

The placer's ban on the small buffers gave nothing measurable and was taken
out again in run 011.

The picture (``009-clock-tree.png``) is the database after the tree stage.

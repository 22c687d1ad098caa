Run 041: gated RTL to global route
==================================

The RTL of release 1.2's load-enable gating (design plan, Load-enable
gating), from synthesis to global route with the tree stage of run 040, in
a clean clone of ``4a62559`` and then of ``c8a1d01``, 8 threads. The new
gates take 2,957 registers off the free clock: the free taps now serve
1,089 registers (report 313, lane 247, history 232, gather 201, ports 96)
where release 1.1's served about 4,300.

First pass: entry gates on the gather region's gate tap
-------------------------------------------------------

With ``4a62559`` the gatherer's 96 entry gates shared the gather region's
gate tap with the gatherer's pipeline gate and the register map's four
gates. The tap's pads were set for its latest gate, about 0.6 ns later than
the entries, so every entry gate took some six pads behind it: 636 pads in
all, 559 of them behind gates, most in the gatherer's rows, and 1,061 hold
cells at the tree stage. Global route used 35.27% of the routing resources
(run 038: 33.16%) over a larger crowded patch in the middle of the
corridor. Setup read -2.462 ns before repair and -1.353 ns after it, where
``bin_1[4]`` of the gatherer drove 0.350 pF with a 2.2 ns transition once
the full route after repair had sent its net round the crowded tiles. Hold
read -0.405 ns. The layout picture of this pass was not kept.

Second pass: the entry gates' own gate tap
------------------------------------------

``c8a1d01`` gives the entry gates a gate tap of their own, as in release
1.1, so their shared pads stand ahead of that tap and each gate takes at
most one or two behind it.

.. list-table:: Global route against run 038 (slow corner)
   :header-rows: 1

   * - figure
     - run 038
     - first pass
     - second pass
   * - pads ahead of taps / behind gates
     - 217 / 0
     - 77 / 559
     - 89 / 228
   * - hold cells at the tree stage
     - 796
     - 1,061
     - 886
   * - routing resources used
     - 33.16%
     - 35.27%
     - 32.32%
   * - setup before repair
     - -1.502 ns
     - -2.462 ns
     - -1.154 ns
   * - setup after repair
     - -0.026 ns
     - -1.353 ns
     - +0.011 ns
   * - hold after repair
     - -0.081 ns
     - -0.405 ns
     - -0.044 ns
   * - gatherer read after repair
     - +0.021 ns
     - -1.353 ns
     - +0.724 ns
   * - register decode after repair
     - not read
     - +0.087 ns
     - +0.256 ns
   * - design area
     - 1,968,606 um2 (65%)
     - not read
     - 1,939,458 um2 (64%)

In the second pass the worst paths after repair are the transform's
``done[8]`` into its twiddle table's register (+0.011 ns) and the lane's
``cos_antenna1`` into ``rot_partial`` (+0.012 ns), and the gatherer's read
meets by 0.724 ns. Every gate's enable met by 3.9 ns or more at placement,
against the plan's floor of 0.7 ns. The release run of ``a75c362``
(run 042) starts from the second pass's flow.

.. image:: 041-gated.png
   :width: 100%

.. image:: 041-congestion.png
   :width: 100%

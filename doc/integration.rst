.. ============================================================================
.. integration.rst
.. Notes for integrating the sampler into the SoC
.. ============================================================================

==================================
Sampler Integration Notes
==================================

1 Instances and placement
=========================

The SoC carries four samplers, one for each 90-degree sector of the
sweep. Each is one hard block ``fps_top`` whose outline is a 4:1 strip. The
voxelizer's stream enters on the north long edge and the samples leave on
the south long edge toward the feature engine. The block takes only the
bumps over its own outline, so the power grid of the SoC above M9 must
leave those bumps to it (*Sampler Power Grid*).

The block's views are built by the repository's Makefile under
``build/``. At this stage of the design they are written from placed
databases and serve floorplanning only. They are not signed off.

2 Clocks and resets
===================

``clk`` must come from a clock of 943 ps or slower, and ``fab_clk`` from
the voxelizer's 1,250 ps clock. The two clocks have no phase relation and
no timing path is expected between them outside the block. The block
takes its latency from its own tree, and the port budgets below count from
the mean clock arrival at its port registers.

``rst_n`` and ``fab_rst_n`` may be driven by any asynchronous source. Each
must stay low for at least 20 ns (specification, section 5.2), and both
clocks must run while a reset is low, because the block closes its ports
and resets its logic on clock edges. A reset of either port resets the
whole block and discards the cloud in progress.

3 Port budgets
==============

The external share of each stream's cycle is given below. The input
stream's budget is against ``fab_clk`` and the rest against ``clk``.

.. table:: External port budgets

   ==================  =============  ============================================
   Ports               Budget         Notes
   ==================  =============  ============================================
   ``in_*``            560 ps         Driver no stronger than ``BUFx2``, 10 fF load
   ``out_*``           470 ps         As above
   ``mbist_*``         470 ps         As above
   Scan ports          2,000 ps       In shift mode, both clocks at 10 ns
   ==================  =============  ============================================

4 Test
======

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Chains 0 to 18 shift on ``clk`` and chain 19 on ``fab_clk``. ``test_mode``
must be held high during shift and capture so that the clock gates are
open, and low in functional operation. The memory BIST is started by a
rising ``mbist_start`` with no traffic on the streams, and reports on
``mbist_done`` and ``mbist_fail`` after 2,567 cycles of ``clk``.

.. ============================================================================
.. rebuild_t8.rst
.. Record: lane L9 rebuilt, lane clock trials L11 to L13, top T8 and its IR
.. ============================================================================

=================================================
Lane Rebuild, Clock Trials and Top T8
=================================================

1 Lane L9 rebuilt (L9r)
=======================

The build folder of runs L9 and T7b was lost with its machine, and
``make views`` rebuilt both levels from the committed files with seven
threads (``NUM_CORES=7``), from synthesis, at commit ``f777a16`` for the
lane's layout. The lane did not come out as L9 did. Its sign-off run S6
(``signoff/fps_lane.toml``, full, without ``--record``) read:

.. code-block:: text

   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row fps_lane:electrical:slew/*: remove the row
   FAIL  slack        fail hold/func/TT: -0.011988 ns (at least 0), u_reduce.candidate_distance[9]$_DFF_P_/QN
                           to u_reduce.accumulator_distance[9]$_DFFE_PP_/D; 1 of 8186 endpoints miss
                      fail hold/func/FF: -0.04512 ns (at least 0), same path; 27 of 8186 endpoints miss
   OPEN  clocks       fail slew/func/TT: 103.03 ps (at most 60), u_reduce.candidate_bucket_a[5]$_DFF_P_/CLK;
                           26 of 3663 pins over
   FAIL  record       fail hold_slack_ns: -0.04512, recorded as -0.008844 (within 0.0189)
   figures: cell_area_um2=4514.4 wire_length_um=2.233e+05 power_mw=61.809 setup_slack_ns=0.001459
   SIGNOFF FAIL fps_lane (not signed off): 24 passed; failed: slack, electrical, record; open: clocks

Twenty-four checks passed, among them ``ir``, ``gatesim``, ``drc`` and
``lvs``; the signal slew of run S5 no longer fails. The hold path's
capture register is on ``clkbuf_leaf_0_clk_regs``, whose input arrived
136 ps after its parent's output at FF: the parent
``clkbuf_3_0__f_clk_regs`` stood at (92.4, 56.7) um and drove 16 tree
buffers, most of them between x = 49 and 66 um, the farthest 43 um away.
The tree builder placed that parent; the leaf split had added six of its
loads.

2 Lane clock trials
===================

Three trials were built from L9r's placement, each in a work tree of its
own, to GDS and views, and run through the full sign-off (runs S7 to S9).

.. table:: Lane clock trials

   =====  ======================================  ==========  ==========  ============  ===========  ==========
   Run    Change on L9r                           Hold (FF)   Clock slew  IR (VSS)      Port skew    Setup
                                                              (TT)                      (FF)
   =====  ======================================  ==========  ==========  ============  ===========  ==========
   L9r    none (run S6)                           -45.1 ps,   103.0 ps,   pass          pass         +1.5 ps
                                                  27 eps      26 pins
   L11    tree nets with more than 8 buffer       -2.5 ps,    104.6 ps,   1.06% fail    pass         +4.3 ps
          loads split (run S7)                    3 eps       18 pins
   L12    L11, and the buffer that keeps the      -18.6 ps,   142.9 ps,   0.68% fail    49.1 ps      +1.1 ps
          first part of a split moved to that     63 eps      13 pins                   fail
          part's centre (run S8)
   L13    L11, and every leaf buffer, then every  see below
          tree buffer, moved to the centre of
          its loads when more than 5 um away
          (run S9)
   =====  ======================================  ==========  ==========  ============  ===========  ==========

The worst clock pin of L11, ``u_reduce.candidate_bucket_a[5]``, is on a
leaf of 13 registers between x = 97 and 101 um whose buffer the tree
builder had placed at (68.0, 51.7) um, 33 um away: that leaf was narrow
enough not to be split, so L12 did not move it. L13 moves every leaf
buffer and then every buffer that feeds only other tree buffers.

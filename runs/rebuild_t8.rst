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
   L13    L11, and every leaf buffer, then every  pass        pass        0.97% fail    pass         +0.3 ps
          tree buffer, moved to the centre of
          its loads when more than 5 um away
          (run S9)
   =====  ======================================  ==========  ==========  ============  ===========  ==========

The worst clock pin of L11, ``u_reduce.candidate_bucket_a[5]``, is on a
leaf of 13 registers between x = 97 and 101 um whose buffer the tree
builder had placed at (68.0, 51.7) um, 33 um away: that leaf was narrow
enough not to be split, so L12 did not move it. L13 moves every leaf
buffer and then every buffer that feeds only other tree buffers.

Run S9 on L13 read, besides the passes:

.. code-block:: text

   OPEN  electrical   fail slew/func/FF: 4 pins over; worst clkbuf_2_1_0_gen_stage[3].u_gate.gated_clk_part2/A
                           0.3498 ns (at most 0.32); 3 pins at TT (0.336 ns) and at SS (0.3306 ns)
   FAIL  slack        fail pending/hold/*/FF: nothing fails under the pending row fps_lane:slack:hold/*/FF
   FAIL  ir           fail drop/VSS: 0.97443 % (at most 0.6), 6.82 mV at
                           clkbuf_1_0__f_gen_stage[2].u_gate.gated_clk_part2 (82.404, 23.76)
   FAIL  clocks       fail pending/slew/*/TT: nothing fails under the pending row fps_lane:clocks:slew/*/TT

Run S10 repeated S9 on the same layout with ``--record`` and the pending
rows of L13, and read ``SIGNOFF OPEN fps_lane (not signed off): 24
passed; open: ir, electrical``, with setup at +0.3 ps, hold at +0.9 ps,
61.78 mW, 4,547 um2 of cells and 221,570 um of wire.

Hold, the clock-pin slew and the port skew pass on L13, and the two
failures under pending rows were those rows, now removed. The slew is at
the inputs of the copies that the parent split hangs on the root net of
one clock gate's tree (``clknet_0_gen_stage[3]``): that net had 4 loads
before its children were split and 14 after, over about 70 by 120 um,
and the split makes a single pass, so the root net itself was not split.
The drop is at a cluster of about 20 hold buffers and three BUFx24 tree
buffers within 8 by 3 um; trial L11 read 1.06% at the same buffer. Both
stand in ``signoff/pending``. The lane flow takes L13's steps
(doc/clock_tree.rst, section 2.4).

Trial L14 repeated the parent split until no tree net had more than 8
buffer loads (22 nets in two passes, 35 buffers), on L13's flow otherwise.
Its sign-off run S11 passed hold and the signal slew, but the port-register
skew failed (57.9 ps at SS on 61 of 314 registers, limit 47.15 ps), and
the drop rose to 1.10% on VSS at the same buffer as L13 and 0.61% on VDD.
It was not taken on.

3 Top T8
========

Run T8 built the top from synthesis on L9r's views, with the lane's
supply pins in pieces (doc/power_grid.rst, section 3.1) and the flow of
run T7 otherwise. The grid stage found an M5 to M6 array of its own in
each of the 4,080 pin pieces. Global route placed 2,259 hold buffers with
setup at +2.0 ps; the ECO swapped 18 cells (its own session then read
+9.4 ps and -3.4 ps). The flow took 82 minutes on seven threads, from
synthesis to GDS.

.. table:: Sign-off runs of T8

   =====  ===========================================  ==========================================================
   Run    Command                                      Result
   =====  ===========================================  ==========================================================
   T8I    ``--only power,ir``, bump phase of           292 mW with each lane at the 61.81 mW of run S6; VDD
          ``signoff/fps_top.bumps.toml``               1.69% at table memory 0, VSS 1.42% at table memory 1:
                                                       pass against 1.8%
   T8S    ``signoff/fps_top.toml``, full run           28 checks pass, drc (22 min), lvs, ir, electrical,
                                                       clocks and gatesim among them; setup +9.4 ps, hold
                                                       +4.6 ps; slack failed only on the stale pending hold
                                                       row, and levels is open (the lane's run S6 is FAIL)
   W1     ``scripts/ir_sweep.py --fewest-bumps``,      40 phases, 4 at a time, 35 min: worst top drop VDD
          ``--parallel 4 -j 8``                        1.720% (phase 40 um, 40 um, VSS first), VSS 1.562%; lane
                                                       copies at most 0.99% (VDD) and 0.69% (VSS) at their pins
   =====  ===========================================  ==========================================================

Run T8S's tool lines for what did not pass:

.. code-block:: text

   FAIL  slack        fail pending/hold/*/FF: nothing fails under the pending row fps_top:slack:hold/*/FF: remove the row
   OPEN  levels       fail fps_lane: build/signoff/fps_lane/report.json says FAIL
   figures: synth_cells=37632 cell_area_um2=6681.8 wire_length_um=3.4331e+05 power_mw=291.99
            setup_slack_ns=0.009436 hold_slack_ns=0.004629
   SIGNOFF FAIL fps_top (not signed off): 28 passed; failed: slack; open: levels

3.1 Bump-phase sweep
--------------------

The sweep ran the sign-off ``power`` and ``ir`` checks on T8 for the 40
phases that give some lane copy or the center its fewest bumps of a net
(``--fewest-bumps``): every x phase from 0 to 45 um with the y phase at
40 or 45 um, where only two bump rows fall on the die, and both nets
first. The other 160 phases of the 200 were counted by the script but not
analyzed. Every phase's report failed on the pending row of the top's IR
drop, which no longer failed and was removed after the sweep; the drops
themselves were all within 1.8%, and the script's verdict, ``sweep
failed: 0 of 40 phases within the limit``, stands for that row. From its
``summary.txt``:

.. code-block:: text

   worst drop over 40 phases, % of the supply, limit 1.8 %
     fps_top VDD    1.720  phase_x40_y40_vss
     u_lane0 VDD    0.987  phase_x45_y45_vdd
     u_lane1 VDD    0.992  phase_x45_y45_vdd
     u_lane2 VDD    0.979  phase_x10_y40_vss
     u_lane3 VDD    0.919  phase_x10_y40_vss
     fps_top VSS    1.562  phase_x25_y40_vdd
     u_lane0 VSS    0.582  phase_x35_y40_vdd
     u_lane1 VSS    0.561  phase_x40_y40_vss
     u_lane2 VSS    0.616  phase_x15_y40_vss
     u_lane3 VSS    0.690  phase_x10_y40_vss
   worst phase: phase_x40_y40_vss, 1.720 %

A lane copy's figure is the top grid's drop at its pins. With the lane's
own worst drop added (run S6 on L9r: 0.39% on VDD, 0.55% on VSS; run S9 on
L13: 0.60% and 0.97%), the worst lane cell stays under the 2.4% of the two
levels together (doc/power_grid.rst, section 7): at most 1.59% on VDD and
1.66% on VSS with L13's figures.

4 Top T9 on lane L13
====================

Run T9 built the top from synthesis on L13's views at commit ``821c2bc``,
in 102 minutes on seven threads while other runs shared the machine. The
grid stage found an array of its own in each of the 4,080 lane pin
pieces. The clock tree split 64 leaves with 98 buffers and 3 tree nets.
Global route placed 1,296 hold buffers and read -63.8 ps of setup
(-1,642 ps of TNS); the routed database's ECO swapped 47 cells, and the
finish stage read +4.9 ps.

Sign-off run T9S (``signoff/fps_top.toml``, full, 12 jobs) read:

.. code-block:: text

   FAIL  slack        fail hold/func/FF: -0.004149 ns (at least 0), u_lane0/rt_data[4] to
                           u_join.return_data[4]$_DFF_P_/D; 4 of 18490 endpoints miss, by 0.005682 ns in all
   OPEN  levels       fail fps_lane: build/signoff/fps_lane/report.json says OPEN
   PASS  ir           drop/VDD 1.6857 % (at most 1.8) at u_table.gen_memory[0].u_memory.u_macro;
                      drop/VSS 1.6013 % (at most 1.8) at delaybuf_5_clk (265.626, 36.99)
   PASS  drc          3 of 3 items passed, 706 s
   figures: cell_area_um2=6747.7 wire_length_um=3.4416e+05 power_mw=292.07 setup_slack_ns=0.004937
            hold_slack_ns=-0.004149
   SIGNOFF FAIL fps_top (not signed off): 26 passed; failed: slack; open: levels

The hold miss, on four lane-to-top paths at FF, went into
``signoff/pending``, and run T9S2 repeated the run with ``--record``. It
read ``SIGNOFF OPEN fps_top (not signed off): 26 passed; open: slack,
levels``, with the same figures.

4.1 The project's own checks on T9 and L13
------------------------------------------

.. table:: Own checks on T9 and L13

   ===============================================  ====================================================  ========
   Check                                            Result                                                Time
   ===============================================  ====================================================  ========
   Scan flush, lane (``scan_flush.py``)             4 chains, all pass                                    51 s
   Scan flush, top with lane                        20 chains, 23,265 flip-flops, all pass                115 s
   Four-state reset, gate level                     400 cycles, 0 unknown values: pass                    25 s
   Port clock skew, lane                            311 data-port registers, worst offset +45.8 ps at SS  22 s
                                                    (limit 47.15): pass
   Physical checks                                  SLVT lane 10.4% by count, 9.5% by area; top 10.5%     --
                                                    and 7.2%; lane 43.9% over the core less macros,
                                                    59.1% with them; channels 10.0 um: pass
   Flat timing (``flat_timing.sh``), 3 modes,       setup +0.3 ps at SS; hold -2.2 ps at SS (3            184 s
   SS and FF                                        endpoints) and -13.7 ps at FF (36), worst
                                                    u_lane0 rt_data[4] to u_join.return_data[4]: fail
   ===============================================  ====================================================  ========

The flat hold misses are on the same lane-to-top paths as the top's own
miss, about 10 ps worse than the top reads them through the lane's
Liberty view, as on T7 (runs/signoff_l9_t7.rst).

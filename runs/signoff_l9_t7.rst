.. ============================================================================
.. signoff_l9_t7.rst
.. Record: sign-off runs of lane L9 and top T7, and the project's own checks
.. ============================================================================

=====================================
Sign-off of Lane L9 and Top T7
=====================================

1 Runs
======

The runs below are full runs of the sign-off command in all three modes
(``func``, ``shift``, ``mbist``) at the slow, typical and fast corners,
each with ``--record``, so that their figures are in
``runs/signoff.csv``.

.. table:: Sign-off runs

   ====  =========================  ======  ====================================================
   Run   Layout                     Time    Verdict
   ====  =========================  ======  ====================================================
   S4    Lane L10 (trial)           15 min  FAIL: 23 pass; electrical, clocks, ir fail; slack
                                            open
   S5    Lane L9                    14 min  OPEN: 24 pass; slack, clocks, electrical open
   T7S   Top T7 on L9's views       29 min  FAIL: 25 pass; gatesim, rtl, slack, levels fail
   T7bS  Top T7b (T7 after a new    26 min  FAIL: 25 pass; rtl (stale pending rows only), ir
         ECO)                               fail; slack, levels open
   ====  =========================  ======  ====================================================

Run S4's only ``ir`` failure was the pending row of run S2, which no longer
failed; the row was removed before S5.

2 Lane, run S5
==============

The tool's lines for the checks that did not pass:

.. code-block:: text

   OPEN  slack        hold/func/FF: -0.008844 ns (at least 0), sm_point_q[46]$_DFF_P_/QN to
                      gen_stage[1].control[35]$_DFF_P_/SI; 6 of 8186 endpoints miss
   OPEN  clocks       slew/func/TT: 95.096 ps (at most 60), capture_point[136]$_DFF_P_/CLK;
                      22 of 3663 pins over
   OPEN  electrical   slew/func/FF: 31 pins over; worst clkbuf_leaf_19_gen_stage[1].u_gate.gated_clk/A
                      0.3423 ns (at most 0.32)

Against run S2 (lane L8), the clock-pin slew fell from 41 pins at 108 ps
to 22 at 95 ps, and IR drop now passes: 0.45% on ``VDD`` and 0.59% on
``VSS`` against 0.6%, with the tree buffers centred on the M5 straps. The
split leaves load their parent nets: the buffers' inputs on one clock
gate's tree net reach 0.342 ns at FF, and one repair buffer's net of 109
loads reaches the same. Hold misses by 8.8 ps on 6 endpoints, all scan
shift paths. The gate-level bench passed 24 of 24 after the assertion
enable of the top's RTL was fixed (spec, section 10). Figures: 4,528 um2
of cells, 227,180 um of wire, 61.7 mW, setup +1.6 ps.

3 Top, run T7S
==============

The tool's lines for the checks that did not pass:

.. code-block:: text

   FAIL  gatesim      synth/test=workload: fails from seed1, seed2, seed3, ones:
                      fps_lane_walker.sv:181: Assertion failed in fps_tb.dut.u_u_lane1.u_walker
   FAIL  rtl          registers: 2404 of 8443 registers' next states differ from the RTL
                      macros: 540 of 1412 macro inputs differ from the RTL
   FAIL  slack        hold/func/FF: -0.002736 ns (at least 0), u_lane3/rt_data[0] to
                      u_join.return_data[312]$_DFF_P_/D; 2 of 18490 endpoints miss
   FAIL  levels       fps_lane: no run of its own has judged this GDS

Twenty-five checks passed, among them ``drc`` (29 minutes, 157 of 784
windows), ``lvs``, ``routing``, ``equiv``, ``electrical`` (19 of 19, where
T4S failed slew and port buffers), ``clocks`` (24 of 24), ``crossings``,
``structure``, ``bench``, ``coverage`` and ``mutants``. IR drop passed at
the bump phase of ``signoff/fps_top.bumps.toml``: 1.56% on ``VDD`` at
table memory 0 and 1.32% on ``VSS`` at table memory 1, against 1.8%, on
the grid with M5 and M7 at 2.7 um and the table memories' own M5 straps
(*Power Grid History*, section 1). Figures: 37,632 synthesized cells,
6,752 um2 of top cells, 343,690 um of wire, 44.9 mW for the top's own
cells and memories, setup +3.9 ps.

``gatesim`` ran the top's netlists with the lanes as RTL. The lanes'
assertions are enabled by their reset input alone, and the top netlist's
reset registers start from any value, so every start stopped at a lane
assertion before the first reset. The bench now turns immediate
assertions off until its first reset release; with that bench, the same
T7 netlists were run again with ``--only gatesim`` (section 5).

``rtl`` compares the RTL with the final netlist. ``equiv`` between the
synthesized and the final netlist passed, so the gap lies between the RTL
and the synthesized top, where 637 RTL registers and 421 netlist
registers have no partner. It has not been analysed.

``levels`` needs the lane's own run on the same GDS to pass; S5 is open.

4 The project's own checks
==========================

The checks below ran on the final netlists and parasitics of T7 and L9.

.. table:: Own checks on T7 and L9

   ==============================================  =================================================  ======
   Check                                           Result                                             Time
   ==============================================  =================================================  ======
   Scan flush, lane (``scan_flush.py``)            4 chains, 3,663 flip-flops, all pass               37 s
   Scan flush, top with lane                       20 chains, 23,265 flip-flops, all pass             170 s
   Scan flush, top with chain 0's gate enable      chain 0 reaches no scan input, 915 flip-flops      199 s
   broken (``break_chain.py``, gate enable)        on no chain: fail, as it should
   Four-state reset, gate level, top and lane      400 cycles, 0 unknown values: pass                 37 s
   Port clock skew, lane                           311 data-port registers, spread 74.7 ps at SS,     22 s
   (``port_clock_skew.tcl``)
                                                   worst offset -44.0 ps at FF (limit 47.15): pass
   Flat timing (``flat_timing.sh``), 3 modes,      setup +2.1 ps at SS; hold -13.4 ps at SS (7        540 s
   SS and FF                                       endpoints) and -14.8 ps at FF (127): fail
   ==============================================  =================================================  ======

The physical checks (``physical_checks.tcl``) passed in 2 minutes: SLVT
share 10.6% by count and 9.7% by area in the lane and 10.5% and 7.2% in
the top, against 32%; the lane's cells, taps and macros fill 59.0% of its
core (43.7% of the core outside the macros); the four copies stand with
10.0 um channels, the east pair mirrored.

The flat hold misses are the lane-to-top paths from ``u_reduce.rt_data``
of lane 3 into ``u_join.return_data``, worse by about 12 ps than the top's
own run reads through the lane's Liberty view (-2.7 ps). The IR phase
sweep (``scripts/ir_sweep.py``) was not run on T7.

5 Gate-level bench with assertions off until reset
==================================================

With the bench change of section 3, ``signoff run signoff/fps_top.toml
--only gatesim`` on the T7 netlists passed 24 of 24 (334 s), where T7S
had failed 24 of 24. The same change in a trial copy made as an RTL change
instead (the lanes' assertions behind the top's assertion enable) also
passed 24 of 24, but changed the lane's synthesized netlist: a synthesis
of the old RTL reproduced L9's netlist byte for byte, and one of the
changed RTL did not (27,569 cells against 27,590, another flavor mix). The
bench change leaves the RTL and both layouts as they are.

6 Top, run T7bS
===============

Run T7b repeated T7's ECO with hold paths taken up to 5 ps of slack. It
swapped 48 cells (the session's own timing after the register swaps read
a setup slack of -1,110.7 ps; the finish stage read +3.9 ps of setup and
+3.9 ps of hold). A trial without register swaps (T7c) made one swap and
left hold at -3.0 ps: the ECO keeps a cell whose pins have less than 40 ps
of setup slack, which is the case on the lane-to-top paths. T7c was
stopped and its option withdrawn.

The tool's lines for the checks that did not pass:

.. code-block:: text

   OPEN  slack        hold/func/FF: -0.000231 ns (at least 0), u_lane3/rt_data[1] to
                      u_join.return_data[313]$_DFF_P_/D; 1 of 18490 endpoints miss
   FAIL  ir           drop/VDD: 3.2717 % (at most 1.8), 22.9 mV at u_lane0 (52.872, 68.868)
                      drop/VSS: 5.823 % (at most 1.8), 40.8 mV at u_lane3 (505.302, 68.868)
   FAIL  rtl          pending/registers: nothing fails under the pending row fps_top:rtl:registers
                      pending/macros: nothing fails under the pending row fps_top:rtl:macros
   OPEN  levels

``gatesim`` passed 24 of 24 with the bench of section 3, and ``rtl``
passed on every item: the netlist differs from T7's by 48 flavor swaps
only, so T7S's ``rtl`` failure is not explained by the layout, and its
cause is not known. Its pending rows were removed after this run.

``ir`` now counted each lane copy at the 61.72 mW of its own run S5,
which had not finished when T7S reached its ``ir`` check; T7S counted the
lanes at nothing. With the lanes, the top drops 3.27% on ``VDD`` and 5.82%
on ``VSS``, at the lanes' centre lines, against 1.8%. The lanes draw four
times the top's own 44.9 mW through their M5 pins, which the top feeds
only from its M6 straps of 0.288 um at 5.4 um. The grid over the lanes has
to be made denser or wider before the top can pass; the drop inside the
lane (0.59%, run S5) comes on top.

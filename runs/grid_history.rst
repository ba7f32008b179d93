.. ============================================================================
.. grid_history.rst
.. Record: how the power grid and its figures were reached
.. ============================================================================

=====================
Power Grid History
=====================

1 Top grid trials, T4 to T7
===========================

The top was first analyzed on the routed database of run T4, on the
earlier outline (lane 108.486 x 137.16 um, die 557.982 x 137.97 um), in
the sign-off ``ir`` check at the bump phase of that time. The lanes drew
only what their Liberty views stated, which is nothing, so the figures
cover the top's own cells and the table memories (estimates):

.. table:: Top drop on its first routed database (run T4)

   ==============================================  ===============================
   Figure                                          Value
   ==============================================  ===============================
   Top power in the window                         44.2 mW
   ``VDD`` drop                                    2.70% (18.9 mV) at table
                                                   memory 0
   ``VSS`` drop                                    3.25% (22.7 mV) at table
                                                   memory 3
   Worst standard cell, ``VDD`` and ``VSS``        1.81% and 2.04%, clock buffers
   ==============================================  ===============================

Both rails failed the top's share of 1.8%. The four table memories were
the four worst points of each rail. Each memory's current entered through
the few M5 straps that crossed its M4 supply bars, and the center drew
about 3.1 W/mm2. The first grid had M5 at 5.4 um, M7 at 10.8 um and no
straps of the table's own.

Trial grids were put on a copy of the T4 database with ``pdngen`` (signal
wires kept, so only the drop means anything) and analyzed by the same
check at the same power:

.. table:: Trial grids on the T4 database (estimates)

   ==========================================================  ========  ========
   Grid                                                        ``VDD``   ``VSS``
   ==========================================================  ========  ========
   As built                                                    2.70%     3.25%
   M7 at 5.4 um                                                2.54%     3.01%
   M5 at 1.35 um over the table memories, joined to M6         2.24%     1.98%
   Both of the above                                           1.81%     1.83%
   Both, and M5 at 2.7 um over the center                      1.80%     1.52%
   Table M5 as above, M7 at 2.7 um                             1.56%     1.68%
   Table M5 as above, M7 at 2.7 um, M5 at 2.7 um               1.55%     1.35%
   ==========================================================  ========  ========

Two further trials with M7 straps 1 um wide read 1.55% to 1.70%, but the
kit's M7 width table ends at 0.544 um, so those grids cannot be built.
The last row became the grid of run T7 and has been kept since. Its
sign-off run T7S read 1.56% on ``VDD`` and 1.32% on ``VSS``, within 0.03
points of the trial, with the lanes still counted at nothing.

2 Lanes counted, and the lane pins in pieces (T7bS to T8I)
==========================================================

Run T7bS counted each lane copy at the 61.72 mW of run S5 and read 3.27%
on ``VDD`` at ``u_lane0`` and 5.82% on ``VSS`` at ``u_lane3``. Trial grids on
copies of the T7b database, analyzed with the lanes counted, gave:

.. table:: Trial grids on the T7b database, lanes counted (estimates)

   ====================================================  ========  ========
   Grid                                                  ``VDD``   ``VSS``
   ====================================================  ========  ========
   As built (M6 0.288 um at 5.4 um)                      3.27%     5.82%
   M6 0.288 um at 2.7 um                                 3.70%     3.29%
   M6 0.576 um at 2.7 um                                 3.54%     2.72%
   ====================================================  ========  ========

Denser M6 helped ``VSS`` but not ``VDD``, whose worst point moved between
the lane copies. The cause was how the analysis draws a hardened block's
current, at the centre of each pin shape of its abstract. Each copy's
current entered at the middle of its 20 whole straps a net and reached
them along 0.12 um of M5 from the nearest V5 arrays, so the figures
depended on where the nearest M6 strap crossed that line. The abstract
now cuts each strap into pieces, one for each M6 crossing of its net
(*Sampler Power Grid*, section 3.1).

The top T8, built with the pins in pieces and T7's grid, was read with
the lanes counted at the 61.81 mW of run S6 (``--only power,ir``, run
T8I): 292 mW in the window, 1.69% on ``VDD`` and 1.42% on ``VSS``, both
at table memories. The grid stage of T8 found an array in each of the
4,080 pin pieces of the four copies. The M6 pitch of 5.4 um stayed.

3 Lane drop on its first routed database
========================================

The lane was first analyzed on its first routed database of the earlier
outline, fed over its own M5 pins, with the power window and macro power
of *Sampler Power Grid*, sections 7.1 and 7.2, in one run of
``scripts/ir_sweep.py`` on the lane's configuration. It read 60.45 mW in
the window, 0.80% on ``VDD`` at ``clkbuf_leaf_6_clk_regs`` and 0.90% on
``VSS`` at ``clkbuf_2_0_0_clk_regs``, against 0.6%, with the worst points
at clock buffers. On the current outline the lane met its share on both
rails from lane L19 on, once the tree step placed the tree buffers on
strap pairs (*Lane and Top at the 54% Outline*, section 8). The same run with the lane fed at one point of each
net in its lower left corner (``tests/cases/power/fps_lane_one_corner.toml``)
read 816% and 784%, and the script failed it.

4 Bump-phase sweeps
===================

The sweeps and the sign-off phase that each left are given below. The
lane pins are the top's drop at the copies' pin nodes.

.. table:: Bump-phase sweeps (estimates)

   ====  =====  ======================  ================  ==============  ==============================
   Run   Top    Phases                  Top worst,        Lane pins,      Sign-off phase after it
                                        VDD and VSS       VDD and VSS
   ====  =====  ======================  ================  ==============  ==============================
   W1    T8     40 (fewest bumps)       1.720%, 1.562%    0.99%, 0.69%    40 um, 40 um, ``VSS`` first
   W2    T12    200                     1.525%, 1.590%    0.973%, 0.543%  10 um, 45 um, ``VSS`` first
   W3    T18    20 (fewest bumps, and   1.675%, 1.589%    0.992%, 0.544%  40 um, 45 um, ``VDD`` first
                W2's two worst)
   W4    T18    200                     1.675%, 1.589%    0.992%, 0.544%  unchanged
   W5    T19    200                     1.675%, 1.589%    0.992%, 0.544%  unchanged
   ====  =====  ======================  ================  ==============  ==============================

W1 ran on the earlier outline, where two bump rows fell on the die at y
phases of 40 and 45 um. Its script verdict failed every phase on a
pending row of the top's drop that no longer failed and was removed
afterwards. From W2 on, every analyzed phase passed. W5 is the closing
run's sweep, and its worst figures equal W4's phase for phase.

5 Drop per lane copy before the release
=======================================

``scripts/ir_copies.py`` ran on each top run with the lane run that it
counted. The worst copy of each is given below.

.. table:: Worst lane copy of earlier runs (estimates)

   ============  ===========================  ===========================  ============  ==============
   Runs          Phase                        Worst copy                   Sum           Sum at 1.25
                                                                                         times
   ============  ===========================  ===========================  ============  ==============
   T12S, S14     40 um, 40 um, ``VSS`` first  ``u_lane3`` ``VDD``          1.056%        1.320%
   T12R, S14     10 um, 45 um, ``VSS`` first  ``u_lane3`` ``VDD``          1.349%        1.686%
   T18S, S18     10 um, 45 um, ``VSS`` first  ``u_lane3`` ``VDD``          1.133%        1.416%
   T18R, S18     40 um, 45 um, ``VDD`` first  ``u_lane3`` ``VSS``          0.901%        1.126%
   ============  ===========================  ===========================  ============  ==============

S14's own ``VDD`` drop (0.602%) missed the lane's share by 0.002 points
and was open under a pending row until lane L19.

6 Earlier outline
=================

Up to run T9 the lane was 108.486 x 137.16 um, with a center of 104 um
and a die of 557.982 x 137.97 um. The lane had 20 strap pairs, M6 had
2,143 tracks over a near lane (51 straps, 17% of the tracks, 32% with the
buses), and each copy was fed at about 500 arrays a net (500 on ``VDD``
and 572 on ``VSS`` in the first layout). Over the sweep the center held
2 to 5 bumps of each net and one map 158 to 247 feed points.

The first global route of the top, on the views of the placed lane and
without timing repair, passed the grid checks and gave:

.. table:: First global route on the earlier outline (estimates)

   ================================================  ==========================
   Figure                                            Value
   ================================================  ==========================
   Overflow, M2 to M7                                0
   Nets across the middle of ``u_lane1`` on M6       318 of 1,776 free tracks
   Nets across the middle of ``u_lane2`` on M6       318 of 1,776 free tracks
   Mean M6 usage of the gcells over a near lane      88.9%
   Mean M6 usage of the gcells over a far lane       74.1%
   Gcells over 100% on M6 or M7                      0
   ================================================  ==========================

The gcell usage counts the tracks that the straps and the router's 25%
derating take, which is most of the far-lane figure.

.. ============================================================================
.. top_t25.rst
.. Top T25: lane clock trim after the threshold swaps
.. ============================================================================

===================================================
Top T25: Lane Clock Trim after the Threshold Swaps
===================================================

Run T25 is top T24 (runs/top_t24.rst) with one stage added after the
threshold swaps, which slows the clock branch of a lane whose return
paths miss hold. It changes no wire and no placement, so T25 shares T24's
synthesis, placement, clock tree and routing, and only the swap stage,
the finish and the views ran again. Section 1 gives the cause, section 2
the stage, section 3 the build and section 4 the checks.

1 Cause
=======

T24 missed hold by 5.0 ps at FF in sign-off on four paths from
``u_lane0``'s return bus into ``u_join.record_key``. Flat timing of T24
gave the same paths, the worst as follows (FF, functional mode, derated
arrivals).

.. table:: Worst hold path of T24 at FF

   ==========================================  ==========
   Point                                       Arrival
   ==========================================  ==========
   ``u_lane0/clk``, through ``clkfeed_west``   220.2 ps
   ``u_lane0/u_reduce.rt_data[89]`` launch     386.0 ps
   Lane output buffer ``output303``            443.0 ps
   Top buffer ``place4647`` (BUFx3, RVT)       476.5 ps
   Capture clock, ``u_join.record_key[85]``    468.4 ps
   Slack after 8 ps uncertainty and 5.3 ps     -5.1 ps
   hold time
   ==========================================  ==========

The launch and capture clocks part at the clock port, so the 0.95 and
1.05 derates act on about 450 ps on each side and no common path is
credited back. The capture register sits on a leaf that arrives about
16 ps after the top registers' mean. The path's top side is one
``BUFx3_ASAP7_75t_R``, already the slowest flavor, so the flow's
threshold swaps (``flow/common/eco_vt.tcl``) had nothing to slow. At SS
the same lane sat 13.9 ps ahead of the top registers' mean, inside the
clock tree's bounds, so there was room to move it later.

A hold-buffer stage on the routed top was tried on T24 and stopped
(runs/top_t24.rst, section 4).

2 Lane clock trim
=================

``flow/fps_top/lane_clock_trim.tcl`` runs after the threshold swaps. It
swaps ``BUFx24`` cells on a lane's clock branch to the next slower flavor,
one at a time, while the lane's return paths hold by less than 10 ps in
sign-off's functional mode file (*Sampler Clock Trees*, section 4.1). Every
flavor of the cell has the same layout, so no wire changes. Before the
stage was written, a flat what-if session on T24 (OpenSTA, one corner
loaded, ``replace_cell``) gave these moves of ``u_lane0``'s return hold.

.. table:: Return hold of u_lane0 in flat timing of T24, by swap to RVT

   ========================================  ==========  ==========
   Swaps (cumulative)                        FF          SS
   ========================================  ==========  ==========
   None                                      -5.1 ps     -4.8 ps
   ``clkfeed_u_lane0``                       -2.7 ps     +2.8 ps
   and ``clkfeed_west``                      +4.4 ps     +17.1 ps
   ========================================  ==========  ==========

A swap moves the lane two to three times as far at SS as at FF, and the
alignment check allows ``u_lane0`` 21.9 ps of movement at SS. The stage
therefore picks the swap that gains most at FF per picosecond at SS:
``clkfeed_west`` alone (7.0 ps at FF, 15.6 ps at SS), which also moves
``u_lane1``. After it, every further swap on ``u_lane0``'s branch would
put the lane past 7 ps after the mean and was refused.

.. code-block:: text

   u_lane0 clkfeed_west: FF pin +7.0 ps, return hold +13.1 ps, SS +15.6 ps
   u_lane0: clkfeed_west to BUFx24_ASAP7_75t_R
   u_lane0 clkfeed_u_lane0: FF pin +2.7 ps, return hold +2.8 ps, SS +7.7 ps, refused: u_lane0 at +9.4 ps
   [WARNING FLW-1910] u_lane0: no swap within bounds, return hold 8.8 ps.
   u_lane3: clkdelay_u_lane3_0 to BUFx24_ASAP7_75t_R

The first version of the stage read the return hold with both corners
loaded and one ``read_spef`` without ``-corner``. It read ``u_lane0``'s
worst return hold before the trim as -4.3 ps, sign-off's SS figure, where
sign-off, through the same lane views, reads -5.0 ps at FF with one
corner loaded. A session of the finished T25 gave the cause: with both
corners loaded and one ``read_spef``, the worst path reads +8.8 ps at FF;
with one ``read_spef -corner`` for each corner it reads +2.1 ps, as
sign-off does and as a session with the fast corner alone does. The fast
corner's clock and cell delays come out smaller without its own
annotation (capture clock at the register 455.3 ps against 468.4 ps).
The stage now reads the SPEF once for each corner. Run again on T24's
swapped database, it read -5.0 ps before the trim and +2.1 ps after,
made the same two swaps and wrote a database byte-identical to T25's.
It still ranks the swaps by the fast corner's early arrival at the lane
pin, since the worst of both corners can come from either.

The first tries of the stage read the database
with the flow's SDC still loaded under the mode file, and took the
lane's clock pin as one of its inputs; both were mended before the run.
The session's own SS offsets read about 7 ps below the alignment check's,
so the stage starts from the check's offsets and adds the moves that it
measures; the check after the stage agreed with the stage's forecast to
0.3 ps.

3 Build
=======

``make top-views NUM_CORES=14`` at commit 503f275 ran the swap stage, the
trim, the finish and the views on T24's routed database, in a build
folder holding T24's stages. The trim took about 3 minutes, the stages
after routing 11 minutes in all.

4 Checks
========

T25S is ``signoff run signoff/fps_top.toml --record`` on T25. The own
checks of ``scripts/signoff_all.sh`` that read the top ran as separate
steps on the same databases. The lane's sign-off is S24 on L28, which
did not change.

.. table:: Checks on T25

   ====================  ==============================  ==================================================
   Step                  Run                             Result
   ====================  ==============================  ==================================================
   Top sign-off          T25S on T25, ``--record``       ``SIGNOFF PASS fps_top: 29 passed``, level check on
                                                         S24 included; setup +18.6 ps, hold +2.1 ps at FF
                                                         and +9.9 ps at SS; 321.24 mW; IR 1.524% (``VDD``)
                                                         and 1.615% (``VSS``); port skew 25.2 ps (clk)
   Drop per lane copy    T25S and S24                    pass: worst 1.228% at 1.25 times (``u_lane1``,
                                                         ``VSS``)
   Flat timing           T25 with four L28 copies        pass: setup +18.6 ps at SS; hold +2.0 ps at FF and
                                                         +9.4 ps at SS in every mode
   Lane clock alignment  T25                             pass: +1.4, -1.8, -4.5 and -3.6 ps from the mean
                                                         at SS (``u_lane0`` to ``u_lane3``)
   Physical              L28 and T25                     pass: SLVT 10.6% and 11.2% by count
   Scan flush            top with the lanes              pass: 20 of 20 chains
   Four-state reset      final netlists                  pass
   View against flat     SS and FF, both directions      pass within the stated corrections
   IR sweep              W10, 200 phases on T25          pass: 200 of 200 phases, worst 1.615% on ``VSS`` at
                                                         the sign-off phase, 1.581% on ``VDD``; lane copies at
                                                         most 1.335% at 1.25 times with the worst pins
   ====================  ==============================  ==================================================

The worst hold in flat timing is now 2.0 ps at FF, on
``u_lane0/u_reduce.rt_data[89]`` into ``u_join.record_key[85]`` and, inside
``u_lane3``, on a distance register into its distance memory, which the
trim does not touch.

Sign-off reads the same worst path as flat timing, with 0.1 ps between
them:

.. code-block:: text

   slack hold/func/FF 0.002062 ns (at least 0), u_lane0/rt_data[89] to u_join.record_key[85]$_DFF_P_/D
   slack hold/func/SS 0.009882 ns (at least 0), u_lane0/rt_data[89] to u_join.record_key[85]$_DFF_P_/D
   SIGNOFF PASS fps_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: T24 and T25 compared

   =====================================  ==========  ==========
   Figure                                 T24         T25
   =====================================  ==========  ==========
   Sign-off hold at FF                    -5.0 ps     +2.1 ps
   Sign-off hold at SS                    -4.3 ps     +9.9 ps
   Sign-off setup at SS                   +18.6 ps    +18.6 ps
   ``u_lane0`` from the mean at SS        -13.9 ps    +1.4 ps
   ``u_lane1`` from the mean at SS        -17.1 ps    -1.8 ps
   ``u_lane3`` from the mean at SS        -10.7 ps    -3.6 ps
   Power, busiest window                  321.25 mW   321.24 mW
   =====================================  ==========  ==========

5 Open
======

- ECO 1 on T25 (E7) was not finished. ``make eco1`` ran from T25's
  final database beside the checks of section 4. Its detailed route
  stopped with ``DRT-1231`` in the third iteration of each of three tries
  at three different pins, and the fourth try was stopped (*ECO 1: Stop
  Distance (Release 1.4)*, section 5.9). There is no ECO sign-off run and
  no ECO own check on T25.

- The hold margin at FF is 2.1 ps. Every further swap on ``u_lane0``'s
  branch would have put the lane past the alignment bound, so more margin
  needs a change before routing, such as the capture registers of the
  lanes' return buses on an earlier leaf.
- ``flow/common/eco_vt.tcl``, the threshold swaps of both levels, loads
  both corners and reads the SPEF once without ``-corner``, so its hold
  figures at FF are optimistic (section 2). Reading the SPEF for each
  corner there changes an input of the lane's build and of the top's, and
  was not done.
- ``lane_clock_trim.tcl`` computes the top registers' mean with its own
  arrival rule, which repeats the loop of ``mean_register_latency`` in
  ``lane_clock.tcl``; sharing it would change an input of the clock tree
  stage and rebuild the top from there.

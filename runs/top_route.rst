.. ============================================================================
.. top_route.rst
.. Record: top level on the routed lane's views
.. ============================================================================

============================
Top Level on Routed Lanes
============================

Run T3 built the top from synthesis on the views of the routed lane of run
L7, written one corner a session from the view SDC. It was the first top
run with its own scan chains: 8,613 flops were swapped for scan flops, the
22 synchronizer flops were kept off, and chains 16 to 18 (2,728 or 2,729
flops on ``clk``) and 19 (427 flops on ``fab_clk``) were stitched after
global placement, each end gated with ``scan_en``. After detailed placement
the worst setup slack was +16.2 ps at SS with ideal clocks, and WNS 0.

The tree builder balanced the top's registers against the longest path of
the lanes' trees (402 ps in the slow view). That left the top's core
registers at a mean of 750 ps and the lanes' clock pins at 300 to 340 ps,
so the lanes' port registers (301 ps behind the pin) ran about 130 ps
ahead of the top. Global route then found 8,293 hold misses, the worst
-155 ps on the return records. The tree hook now delays each lane's clock
pin with a chain of ``BUFx2`` cells until its port registers meet the mean
of the top's core registers. Eight or nine buffers a lane brought the pins
to 453 to 461 ps, and the worst hold miss at global route fell to
-112.7 ps.

Still 7,960 endpoints missed hold, and the repair worked through them as
scan inputs of the top's own chains, whose neighbours sit on different
leaves of a 750 ps tree. Repair stalled at -79 ps after 6,000 passes, so
this pass repairs setup only at global route, and hold is left to a chain
order that follows the clock leaves. Which share of the misses lay on
functional inputs was not counted.

.. table:: Top after each stage of run T3, at SS

   ================================  ===========  ==============================
   Stage                             Setup WNS    Note
   ================================  ===========  ==============================
   Detailed placement, ideal clocks  0 ps         worst slack +16.2 ps
   Clock tree, lanes aligned         -74.8 ps     placement parasitics
   Global route, before repair       -93.3 ps     104 endpoints
   Global route, after repair        +4.3 ps      setup only
   ================================  ===========  ==============================

The global route had no overflow. Over each near lane 322 nets ran on M6,
18.1% of its 1,776 free tracks, and M7 carried 0.1% of its capacity.

Detailed routing of T3 was started on seven threads. When this record was
written, 45 minutes later, it was in its second pass with 7,127 markers at
60% of it, and it ended with the session. The top has no GDS from this
run.


Run T4: lanes off the tree
==========================

Run T4 started from the placed database of T3, on the same lane views
(L7). Its clock tree hook took the lanes' clock pins off the clock net
before the tree and fed them afterwards from a branch of their own
(*Sampler Clock Trees*, section 4). It also put the chains in order of
clock leaf, split six clock leaves wider than 30 um, and repaired hold
as well as setup at global route.

The shared delay chain brought the top's registers to a mean of 619 ps,
against 750 ps on T3. This first version of the alignment read the lane
pins before legalizing. Legalizing then moved the far lanes' delay cells
along the channels, and a fresh session read the four lane pins at 367,
322, 320 and 384 ps. The far lanes' port registers therefore stood 50 to
65 ps after the registers' mean. The rounds on legal placement that
replaced it kept every lane within 10 ps of the mean on the later runs.

Global route found 1,571 hold misses, against 7,960 on T3, and repair met
them all with 2,025 hold buffers in 525 s. The stock route that follows
ended with setup at +15.5 ps and hold at -8.4 ps on 8 endpoints, with no
overflow. Detailed routing took 58.5 minutes on seven threads (21 GB),
and ended with no violation. The first GDS merge stopped because the
flow was not given the lane's layout; the final stage now passes it.

A sign-off run on T4 (``--only`` without ``drc``, the function checks
and ``gatesim``, against copies of the L7 views) passed 14 checks. It
failed these:

- ``structure`` and ``crossings``: the top's configuration listed no clock
  domain crossing and no unused packet bit. Both pass with the entries
  now in ``signoff/fps_top.toml``.
- ``electrical``: 12 pins over the slew limit at SS and 37 at FF, the
  worst at 402 ps on a scan output of a far lane. L7's scan outputs had
  no buffer. There was also no buffer at five of the top's scan ports.
- ``slack``: hold -4.7 ps at FF on 9 endpoints, into the table memories'
  write data.
- ``ir``: 2.70% and 3.25% against 1.8% (*Power Grid History*, section
  1).
- ``levels``: no lane run had judged the copied L7 layout.

Setup passed with +10.7 ps, and ``clocks`` passed in every mode.

Run T5 was synthesized on the views of L8 and placed, and its clock tree
aligned the lanes within 5.4 ps of the registers' mean. It was stopped in
detailed routing for the fixes above. Run T6 restarts from its placement.

Run T6
======

Run T6 restarted from the placement of T5 (lane views of L8), with the
top's scan ports buffered after the tree, a slew repair margin of 35% and
clock leaves split at 20 um. The alignment rounds left the lanes' port
registers between -9.2 and +6.0 ps of the registers' mean. Global route
had no overflow and placed 2,630 hold buffers; it ended with setup at
-3.1 ps on one endpoint and hold at -8.8 ps on 21. Detailed routing took
71 minutes on six threads. The routed database read +13.3 ps of setup and
-12.2 ps of hold in the ECO stage. The ECO's hold swaps, which since this
run may slow the launching register of a path, brought hold to -3.1 ps
but setup to -735.1 ps. That result went on to the final stage, the GDS
and the views. T6 has not been through sign-off.

The setup loss is not in the database. The ECO swapped 37 cells, 36 of
them scan registers from the L to the R flavor and one buffer, and no
clock buffer (a comparison of the masters in ``5_3_fillcell.odb`` and
``5_5_eco.odb``). OpenSTA in a new session on ``5_5_eco.odb``, with the
stage's own SDC and SPEF at the slow corner, read a worst setup slack of
+13.3 ps, as before the swaps, and a total negative slack of 0. The
-735.1 ps was the ECO session's incremental timing after the register
swaps. The script now labels that figure as the session's own.

Run T7
======

Run T7 was synthesized on the views of lane L9 and built from the
floorplan with the grid of doc/power_grid.rst, section 4 (M5 and M7 at
2.7 um, the table memories' own M5 straps at 1.35 um), on seven threads.
The clock tree split 64 wide leaves with 102 buffers and 3 crowded tree
nets with 3 more. Three alignment rounds (9 root buffers, then 1, then
none) left the lanes' port registers between -9.6 and +5.7 ps of the top
registers' mean of 590.5 ps. Global routing repaired slew and placed
1,422 hold buffers (41,620 cells), and its final route cleared its
overflow in the extra iterations. Detailed routing took 69 minutes and
ended with no violation. The routed database read +3.9 ps of setup and
-3.0 ps of hold; the ECO swapped 11 cells, and the finish stage read
+3.9 ps and +0.1 ps. The GDS merges the lane's layout. Its sign-off run
T7S is recorded in runs/signoff_l9_t7.rst.

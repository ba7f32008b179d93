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


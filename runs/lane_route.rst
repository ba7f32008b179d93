.. ============================================================================
.. lane_route.rst
.. Record: lane clock tree, routing and last repairs
.. ============================================================================

============================
Lane Clock Tree and Routing
============================

Run L6 was the lane's first pass through the clock tree, routing and
finish, on the placed lane of L4. The tree hook took the six memories'
clock pins off the clock net before the tree and hung each on the nearest
leaf net of the register tree afterwards. The constraints were read again
after the tree, so the port budgets counted from the built tree, and hold
was repaired at both corners with a 10 ps margin.

The routed lane missed setup by 121 ps. The memories' clock pins (25 fF
each, two on a register file) had loaded their leaf buffers so heavily
that the memories were clocked 400 to 537 ps after the source, against
249 ps at the registers. Hold repair had then lengthened every path into
a memory, and the read addresses missed setup. Of the hold buffers, 1,305
drove a scan input, 410 a data input and 389 a memory pin.

Run L7 started again from synthesis with two changes. Each memory now gets
a clock buffer of its own, fed from the net one level above the nearest
register leaf. The signed-off ``func`` mode holds ``scan_en`` and
``test_mode`` at 0, and a flow SDC leaves them free for hold repair but
untimed for setup (the false path has its reason in the file). Hold repair
at global route took 45 minutes for 2,143 endpoints. The first sign-off of
L7 gave -32.6 ps setup and -16.2 ps hold. The memory clock buffer
(``BUFx4``) took 147 ps to drive its 50 fF at SS, so the memories were
still 110 to 170 ps late.

The last repairs are a scripted stage on the routed database (``make
lane-eco``). The first step widens the memory clock buffers to ``BUFx12``,
puts a buffer at each scan output (sign-off's port-buffer rule), repairs
on extracted parasitics and routes the block again. An incremental route
from a fresh session took guides for every net and ran to 630,000 markers
in its first pass, so the step removes every signal wire and routes anew,
which moved the clock wires too. The second step swaps thresholds between
flavors that share one layout, so no wire moves.

.. table:: Lane after each stage, at SS for setup and FF for hold

   ========  =============================  ==========  ==========  ============
   Run       Stage                          Setup WNS   Hold WNS    Utilization
   ========  =============================  ==========  ==========  ============
   L6        finish                         -121 ps     --          59%
   L7        finish                         -32.6 ps    -16.2 ps    59%
   L7        repair and new route           -43.0 ps    -21.0 ps    --
   L7        threshold swaps (final)        +0.8 ps     -21.0 ps    60%
   ========  =============================  ==========  ==========  ============

The remaining hold misses are scan and data inputs fed straight from a
neighbour's output across a clock skew of about 43 ps, which the new route
of the clock wires widened. Hold buffers need a routed ECO that keeps the
untouched wires, which the flow does not have yet. Stitching the chains by
clock gate as well as by location would remove most scan-input repairs at
the source. The memory clock hook writes ``BUFx12`` directly for later
builds, so the first step of the repair finds nothing to widen there.

The databases of L7 were built with an earlier naming of the memory clock
buffers, which carried the escaped instance path and broke the SPEF
writer. ``scripts/eco/rename_memory_clocks.tcl`` renamed them in place
before the finish, and the hook now gives the same names itself.

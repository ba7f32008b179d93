.. ============================================================================
.. lane_views.rst
.. Lane timing views against flat timing
.. ============================================================================

=====================================
Lane Timing Views against Flat Timing
=====================================

1 Runs V0 to V3
===============

Runs V0 and V1 compare the top's timing through the lane views with flat
timing of the same databases, lane L23 and top T19, over the worst 20
paths of each check in each direction, at SS and FF
(``scripts/view_vs_flat.sh`` with ``VIEW_FLAT_DIRECTION`` out and in).
V0 read the views of release 1.2, written by ``write_timing_model``
alone. V1 read the views written at commit 68d3d95 from the same lane
database. T19 itself was placed and routed on the V0 views. V2 is the
same comparison in the first closing run of release 1.3
(``make signoff`` at commit 68d3d95), on lane L24, whose database equals
L23's, and top T20, placed and routed on the new views. V3 repeats it in the
second closing run (commit 8f23008), from which release 1.3 is made, on
lane L25, whose final database and views equal L24's, and top T21
(*Closing Runs and Release 1.3*, sections 1 and 3).

2 Causes
========

The V0 views left out three things that flat timing counts. The setup and
hold values had no derate, because ``write_timing_model`` sets the
derates aside and the top does not derate a check arc. Every value was
taken at an ideal slew, at the data pins and at ``clk``, while the top
brought up to 519 ps of data slew (``u_lane0/ld_data[0]``, SS) and 61 to
153 ps of clock slew. The one clock-to-output arc came from the latest
path, which the top also times hold with, and the lane's clock straps
leave up to 23 ps between the latest and the earliest path at one slew.

The V0 figures in the SS setup path into ``u_lane0/mbist_start`` show the
first two causes. Flat timing read 265 ps from the lane pin to the
register's D pin, including 80 ps in the lane's first buffer at a 297 ps
ramp, against a check value of -77.3 ps that counted 23 ps for the same
buffer.

3 Fix
=====

``flow/common/view_checks.tcl`` times the routed lane again under
``constraints/fps_lane.view_checks.sdc``, with the port delays at 0 at the
ideal edge and no uncertainty, so that each port's slack gives the value
directly after one update. The views take a derated setup and hold table
over nine data slews and nine clock slews, a late and an early
clock-to-output table over nine clock slews and the view's seven loads,
and ``max_transition`` on every input pin. Each of the 816 check values
that ``write_timing_model`` wrote agreed with the one timed again without
derates within 0.05 ps at every corner.

A first version wrote the early arc as a second unconditioned timing
group. OpenSTA kept one of the two, and V1's predecessor read FF hold out
of the lanes 12.7 ps better than flat. Each group now has a condition
that holds in every mode.

4 Results
=========

The figures are view slack less flat slack, positive where the view is
optimistic.

.. table:: Views against flat timing, V0 to V3

   ======  ===========  =====  ==============  =============  =============  =============
   Corner  Direction    Check  V0, ps          V1, ps         V2, ps         V3, ps
   ======  ===========  =====  ==============  =============  =============  =============
   SS      Lane to top  Setup  +9.4 to +30.2   -10.5 to +4.5  -10.8 to +5.2  -10.5 to +5.7
   SS      Lane to top  Hold   -1.7 to +1.0    -0.7 to +0.9   -0.1 to +0.8   +0.2 to +0.8
   SS      Top to lane  Setup  +31.7 to +86.5  +1.8 to +12.9  +1.7 to +2.0   +1.6 to +2.0
   SS      Top to lane  Hold   +25.4 to +30.8  -9.3 to -9.1   -9.2 to -9.0   -9.4 to -9.1
   FF      Lane to top  Setup  +12.1 to +18.2  +0.4 to +6.5   +1.3 to +7.8   +0.9 to +9.0
   FF      Lane to top  Hold   +0.4 to +1.9    -0.8 to +6.7   -1.2 to +7.4   -2.0 to +0.5
   FF      Top to lane  Setup  +20.7 to +51.4  +1.5 to +9.8   +1.4 to +9.7   -3.8 to +10.0
   FF      Top to lane  Hold   +7.1 to +9.6    -9.4 to -9.1   -9.2 to -9.0   -9.4 to -9.0
   ======  ===========  =====  ==============  =============  =============  =============

On T20 the largest gaps fall within the corrections that V1 set (V2:
5.2 ps and 0.8 ps at SS, 9.7 ps and 7.4 ps at FF, setup and hold), and
so do those on T21 (V3: 5.7 ps and 0.8 ps at SS, 10.0 ps and 0.5 ps at
FF). The largest setup gap at FF is on ``u_lane1`` in both runs
(``mbist_start`` in V2, ``sm_point[25]`` in V3). Its clock pin is
driven by a ``BUFx2`` through 19.5 fF, and at FF the flat path reaches
the lane's first clock buffer 27 ps after the driver, at a 100 ps ramp,
where the view puts the driver's delay at the whole pin capacitance
(27.7 ps, against 18.1 ps in flat timing) and the pin at a 61 ps ramp.
A lumped pin capacitance with an ideal slew cannot express this, so the
gaps stay as corrections (*Integration Notes*, section 2.1), and flat
timing remains the sign-off of lane boundary paths.

5 Not checked
=============

V0 to V3 cover the worst 20 paths of each check and direction at SS and
FF in func mode. Other paths, the typical corner, and the shift and mbist
modes were not compared.

.. ============================================================================
.. timing.rst
.. Clocks, modes, budgets and exceptions of both levels
.. ============================================================================

==============================
Sampler Timing Constraints
==============================

1 Clocks and modes
==================

The sampler is timed at two levels. The lane partition ``fps_lane`` is
timed alone, against the port budgets of section 3, and the top level
``fps_top`` is timed with the four lanes as macros. Every lane port is
driven or captured by a register on both sides of the boundary, so each
lane-to-top and top-to-lane path is one cycle of ``clk`` from register to
register.

The clocks are listed below. Times in the constraints are in ps and loads
in fF, as in the kit's Liberty.

.. table:: Clocks

   ===========  ========  ===============  ==========================  ======  =====
   Clock        Period    Port             Relation                    Setup   Hold
   ===========  ========  ===============  ==========================  ======  =====
   ``clk``      943 ps    ``clk``          Both levels                 28 ps   8 ps
   ``fab_clk``  1,250 ps  ``fab_clk``      Top only, asynchronous to   35 ps   8 ps
                                           ``clk``
   ===========  ========  ===============  ==========================  ======  =====

Each level has one constraint file per mode and a common file that the mode
files source. A mode file sets the periods and budgets, applies its case
analysis and then sources ``constraints/LEVEL.common.sdc`` by a path from
the project root, so every tool must read the constraints from there. The
modes are listed in the following table.

.. table:: Modes

   =========  =========================  ===================================  ======================================
   Mode       File                       Case analysis                        Use
   =========  =========================  ===================================  ======================================
   ``func``   ``LEVEL.func.sdc``         ``scan_en`` 0, ``test_mode`` 0       Sign-off of the functional mode
   ``shift``  ``LEVEL.shift.sdc``        ``scan_en`` 1, ``test_mode`` 1       Scan shift, every clock at 10,000 ps
   ``mbist``  ``LEVEL.mbist.sdc``        ``scan_en`` 0, ``test_mode`` 0       At-speed memory BIST on ``clk``
   (flow)     ``LEVEL.flow.sdc``         None                                 The flow's ``SDC_FILE``
   (views)    ``LEVEL.view.sdc``         As ``func``                          Timing views, with ideal port drive
   =========  =========================  ===================================  ======================================

The flow file leaves ``scan_en`` and ``test_mode`` free, so the flow
repairs hold on the shift paths and on the test enables of the clock gates.
It does not time setup from those ports, nor from or to the top's scan
ports, since every sign-off mode holds the test pins constant. Both ends of
every chain are gated with ``scan_en`` at the top, so in ``func`` and
``mbist`` no path runs through ``scan_in`` or ``scan_out``. The view files
leave out the driving cell, because ``write_timing_model`` counts it into
every arc of the view.

2 Derates and port environment
==============================

Every cell and net is derated by 5%, early and late. The memories have a
typical view only and take 10% on their cell delays at every corner
(``fakeram_256x128`` and ``fakeregfile_128x64`` in the lane,
``fakeregfile_64x64`` at the top). The 5% derate is set for cells and nets
in one command, because OpenROAD's ``write_sdc``, which the flow uses to
carry the constraints from stage to stage, drops the early factor when the
cell and net derates are set separately.

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_L``, and
every output carries 10 fF. Port delays are given against the mean clock
arrival at the registers through ``at_mean_arrival`` from
``/opt/signoff/sdc.tcl``, which gives ``-clock CLOCK`` before the clock
tree and adds a reference pin after it. The flow must source the mode file
again after clock tree synthesis for the reference pin to take effect.

3 Lane port budgets
===================

The lane budgets follow from the far lane, whose ports are farthest from
the top's registers. A signal from the top runs about 20 um inside the
center and then about 130 um on M6, across the near lane (117.7 um) and
the 10 um channel, to the far lane's pin, so about 150 um in all. The estimates below are for the slow corner with the 5% derate. They
use ``DFFHQNx2`` and ``BUFx4`` delays from a stand-alone timing run of a
register, two repeaters at 14.5 fF each and a register, with the Elmore
delay of 75 um of M6 (0.89 kOhm, 13.2 fF) added to each segment.

.. table:: Far-lane path from top register to lane register

   ===============================================  ===========  ============
   Item                                             Top side     Lane side
   ===============================================  ===========  ============
   Launch register, clock to output                 70 ps
   Two repeated segments of 75 um of M6             128 ps
   Spread of the top's port registers               30 ps
   Input buffer and route to the port register                   45 ps
   Setup of the port register (``SDFHx1``)                       35 ps
   Estimate                                         228 ps       80 ps
   Budget                                           550 ps       365 ps
   Margin                                           322 ps       285 ps
   ===============================================  ===========  ============

The cycle leaves 915 ps after the setup uncertainty. The 550 ps budget
outside the lane splits the remaining margin about evenly between the
levels, with a little more on the top's side, whose wires over the near
lane compete with the M6 straps. The return direction is the same path
reversed. The lane's output register, output buffer and route take about
130 ps of its 365 ps, and the two segments, the spread and the top's setup
about 195 ps of the 550 ps outside.

The lane budgets are therefore as follows. The lane's driver and load are
those of section 2.

.. table:: Lane port budgets

   ==============  =====================  =============  =============
   Ports           Mode                   Input delay    Output delay
   ==============  =====================  =============  =============
   Every port      ``func``, ``mbist``    0 to 550 ps    0 to 550 ps
   Every port      ``shift``              0 to 2,000 ps  0 to 2,000 ps
   ==============  =====================  =============  =============

The minimum delays of 0 ps leave every hold margin to the lane, which needs
no knowledge of the top's wiring. The shift budget is the top's scan
budget. The lane has no asynchronous port, since its reset (``rst_n``) is
registered in the top and again in the lane.

4 Top port budgets
==================

The top port budgets are those of the specification's limits, with
``in_*`` against ``fab_clk`` and every other clocked port against ``clk``
except chain 19, which shifts on ``fab_clk``.

.. table:: Top port budgets

   ==============  ===========  ===================  ========  =========  =================================
   Group           Clock        Mode                 Minimum   Maximum    Ports
   ==============  ===========  ===================  ========  =========  =================================
   Input stream    ``fab_clk``  ``func``, ``mbist``  0 ps      560 ps     ``in_valid``, ``in_data``,
                                                                          ``in_ready``
   Output stream   ``clk``      ``func``, ``mbist``  0 ps      470 ps     ``out_valid``, ``out_data``,
                                                                          ``out_ready``
   Test            ``clk``      ``func``, ``mbist``  0 ps      470 ps     ``scan_en``, ``test_mode``,
                                                                          ``scan_in[18:0]``,
                                                                          ``scan_out[18:0]``, ``mbist_*``
   Chain 19        ``fab_clk``  ``func``, ``mbist``  0 ps      470 ps     ``scan_in[19]``, ``scan_out[19]``
   Every group     Its own      ``shift``            0 ps      2,000 ps   Every clocked port
   ==============  ===========  ===================  ========  =========  =================================

The reset ports ``rst_n`` and ``fab_rst_n`` have no budget. They are
bounded in every mode as section 5 describes.

5 Exceptions
============

Every exception carries its reason in a comment above it. None of the
sign-off modes cuts a path outright, and no clock groups are used. The exceptions are
listed in the following table.

.. table:: Exceptions

   ==========================================  ========================  ======================================================
   Exception                                   File                      Reason
   ==========================================  ========================  ======================================================
   Case analysis 1 on the test pins            ``*.shift.sdc``           In shift mode the chains are connected and the clock
                                                                         gates are open (``scan_en``, ``test_mode``).
   Case analysis 0 on the test pins            ``*.mbist.sdc``           Memory BIST runs at speed through the functional
                                                                         clock gates with the chains closed.
   Case analysis 0 on the test pins            ``*.func.sdc``            The functional mode has the chains closed and the
                                                                         clock gates on their enables.
   No setup check from ``scan_en``,            ``*.flow.sdc``            Flow only. Every sign-off mode holds the test pins
   ``test_mode`` and the top's ``scan_in``,                              constant, and the scan ports carry data only in
   none to the top's ``scan_out``                                        shift mode, which is timed at 10,000 ps. Hold on
                                                                         these paths is still repaired.
   Maximum delay of 943 ps between the clocks  ``fps_top.common.sdc``    The input FIFO passes Gray pointers and its held words
                                                                         between ``clk`` and ``fab_clk`` through two-flop
                                                                         synchronizers. A bound of one core period keeps the
                                                                         bits of a pointer within one cycle of either clock.
                                                                         The bound ignores clock latency.
   No hold check between the clocks            ``fps_top.common.sdc``    Hold has no meaning across the synchronizers.
   Maximum delay of 943 ps from the resets     ``fps_top.common.sdc``    ``rst_n`` and ``fab_rst_n`` are asynchronous and reach
                                                                         only the first stages of the reset synchronizers. The
                                                                         bound ignores clock latency, and hold is not checked.
                                                                         The ports carry a zero input delay on their own clock
                                                                         only so that the timer counts those stages as
                                                                         constrained.
   ==========================================  ========================  ======================================================

6 Slack at placement
====================

The lane flow was run through detailed placement with the func file, at
both corners, with ideal clocks and placement parasitics. The results are
listed below. Hold is not repaired before the clock tree.

.. table:: Lane slack after detailed placement

   ======================================  ==========  =========
   Figure                                  Corner      Value
   ======================================  ==========  =========
   Worst setup slack                       Slow        +12.2 ps
   Total negative setup slack              Slow        0 ps
   Worst register-to-register setup slack  Slow        +104 ps
   Input path inside the lane, of 365 ps   Slow        94 ps
   Output path inside the lane, of 365 ps  Slow        203 ps
   Worst hold slack, before repair         Fast        -7.0 ps
   ======================================  ==========  =========

The worst setup paths end at the scan enables. ``scan_en`` is free in the
func file, so its 550 ps budget and a buffer tree to 3,663 scan flops are
timed at the core period. The memory views are typical only, so every
figure that passes through a memory is an estimate.

7 Repair margins
================

The flow repairs setup and hold against its own parasitics, which differ
from the sign-off extraction, and each level is later timed flat with the
other. The margins below are added to every repair so that a clean
rebuild stays positive at sign-off. They are set per level in the
level's ``backend.mk``.

.. table:: Repair margins

   =========  ========  ========  ===================================================================
   Level      Setup     Hold      Reason
   =========  ========  ========  ===================================================================
   fps_lane   12 ps     20 ps     The routed lane L13, repaired with 5 ps and 15 ps, kept only
                                  +0.3 ps of setup and +0.9 ps of hold at sign-off (run S10).
                                  Hold inside a lane reads 4 to 6 ps worse in flat timing than
                                  in the lane's own run.
   fps_top    0 ps      15 ps     The top T9, repaired with 0 ps and 10 ps, kept -4.1 ps of hold
                                  at FF on lane-to-top paths (run T9S), which flat timing read
                                  about 10 ps worse, because the lane's views counted their
                                  output load twice (section 8). The top's setup at global route
                                  reads about 60 ps worse than routed (T9: -63.8 ps, then
                                  +4.9 ps), so a setup margin there only adds repair.
   =========  ========  ========  ===================================================================

On the top, the registers that the lanes' outputs reach (439 clock
pins) get 18 ps of hold uncertainty in the flow's constraints
(``constraints/fps_top.flow.sdc``) against 8 ps in the mode files, so
that the repairs leave those paths 10 ps more hold. On top T16 (lanes
L22) flat timing read the path from ``u_lane1``'s ``ds_credit[0]`` to
``u_dispatch.credit_return[2]`` at -5.7 ps at FF where the view read
+3.3 ps: the view puts the lane clock pin's 19.5 fF directly on the
driving buffer (4 ps later at the pin than the extracted net), and the
view's clock-to-output arc is 5 ps longer than the flat path through the
lane. The top's global route stage also repairs a second time after
legalizing the first round's buffers: on T17 the first round reached
+15.0 ps of hold and legalization, which moved buffers up to 65.6 um,
left -7.5 ps.

The lane's last repairs run on the routed database and move no wire
(Makefile, lane ECO stage): hold buffers on port paths short of 5 ps of
setup at SS take the LVT flavor (``flow/fps_lane/eco_trim.tcl``, which
reads the port budgets as sign-off does); tree buffers of port registers
more than 40 ps late take the SLVT flavor if setup stays at or above 0
ps (``flow/fps_lane/eco_skew.tcl``); the trim runs again for the port
paths that those swaps shortened; then the threshold swaps of
``flow/common/eco_vt.tcl``. On run L20 the skew swap took its leaf's
port registers from 44.9 to 41.7 ps and sign-off read 44.0 ps; on L21
the stage refused the swap, since setup would have fallen from -1.9 to
-3.6 ps, and sign-off read 55.2 ps (run S17, open). Since L22 the port
registers are balanced a second time after global route, on its estimate
(*Sampler Clock Trees*, section 2.6): on L22 the skew stage found them
-17.8 to +14.2 ps from the mean after routing and made no swap, and
sign-off read 38.9 ps at SS (run S18, SIGNOFF PASS).

Every flow stage runs on seven threads (``FLOW_THREADS`` in the
Makefile), whatever ``NUM_CORES`` is, so that CI, ``make views`` and
``make signoff`` build the same database. Two builds of lane L15 from one
commit gave identical databases at every stage, from synthesis to GDS,
with the same slack, cell count and wire length. Placement on four
threads was identical too; routing on another thread count was not
compared. The rebuilt lane L9r, which read tens of ps of hold apart from
L9, was not built from L9's files: ``flow/common/clock_leaves.tcl`` (130
changed lines) and the Makefile had changed between the two builds, and
L9's thread count is not recorded.

8 Timing views of the lane
==========================

The top times each lane copy through the lane's Liberty view of the
corner, written by ``write_timing_model`` in a session of its own per
corner (``flow/common/views.tcl``). The view constraints
(``constraints/fps_lane.view.sdc``) clear the port drivers and the output
loads, set the port slews of ``constraints/fps_lane.view_ports.sdc`` and
read the SPEF again after the SDC, so that no stale port load stays in a
reduced net.

``write_timing_model`` alone leaves the views optimistic. It sets the
derates aside, takes every value at one slew, writes one clock-to-output
arc from the latest path and gives the input pins no slew limit. On lane
L23 with top T19 (run V0) the views so written read top-to-lane setup up
to 86.5 ps better than flat timing at SS, and top-to-lane hold up to
30.8 ps better. ``flow/common/view_checks.tcl`` therefore times the lane
again under ``constraints/fps_lane.view_checks.sdc`` and replaces each
setup and hold value by a derated table over the data and clock slews,
and each clock-to-output arc by a late and an early table over the clock
slew and the load (*Integration Notes*, section 2.1). Each value that
``write_timing_model`` wrote is first checked against the one timed
again at the same slews without derates, within 0.05 ps.

The following table gives the views against flat timing before and after
the change, as view slack less flat slack over the worst 20 paths of each
check in each direction (``scripts/view_vs_flat.sh``). V0 and V1 read
lane L23 and top T19, and V3 the release's lane L25 and top T21, which
was placed and routed on the new views. Run V2 read L24 and T20 of the
first closing run of release 1.3 (*Lane Timing Views against Flat
Timing*, section 4). A positive figure is optimistic.

.. table:: Lane views against flat timing (runs V0, V1 and V3)

   ======  ===========  =====  ===============  ==============  ================
   Corner  Direction    Check  Before (V0), ps  After (V1), ps  Release (V3), ps
   ======  ===========  =====  ===============  ==============  ================
   SS      Lane to top  Setup  +9.4 to +30.2    -10.5 to +4.5   -10.5 to +5.7
   SS      Lane to top  Hold   -1.7 to +1.0     -0.7 to +0.9    +0.2 to +0.8
   SS      Top to lane  Setup  +31.7 to +86.5   +1.8 to +12.9   +1.6 to +2.0
   SS      Top to lane  Hold   +25.4 to +30.8   -9.3 to -9.1    -9.4 to -9.1
   FF      Lane to top  Setup  +12.1 to +18.2   +0.4 to +6.5    +0.9 to +9.0
   FF      Lane to top  Hold   +0.4 to +1.9     -0.8 to +6.7    -2.0 to +0.5
   FF      Top to lane  Setup  +20.7 to +51.4   +1.5 to +9.8    -3.8 to +10.0
   FF      Top to lane  Hold   +7.1 to +9.6     -9.4 to -9.1    -9.4 to -9.0
   ======  ===========  =====  ===============  ==============  ================

The remaining gaps come from the lumped model of the lane's clock pin.
The lane's clock net is long and resistive, and ``u_lane1``'s is driven
by a ``BUFx2``, so the top's driver sees the whole pin capacitance at
once and the ramp at the lane's first clock buffer is slower than the
view's ideal slew at the pin. Liberty has no way to express that ramp.
The gaps are stated as corrections in *Integration Notes*, section 2.1,
``make signoff`` checks the views against flat timing with them, and
flat timing of the whole hierarchy (``make check-flat-timing``) remains
the sign-off of lane boundary paths.

On top T18 with lane L22, flat timing read setup +5.3 ps and hold
+2.1 ps, against +19.0 ps and +6.2 ps in the top's run T18S through the
views. The setup figures belong to the same path, from ``out_ready`` into
``u_output.out_data[47]``, and differ by the input delay's reference pin
alone. The mean clock arrival that places a port budget counts the top's
registers in T18S, and every register of ``clk`` in the flat session,
the lanes' included. The flat reference is therefore a lane register
13.7 ps later than the top's. The published budgets count from the top's
mean arrival (*Integration Notes*, section 4).

In the first closing run of release 1.3 the same gap was 12.5 ps (top
T20, lanes L24), and flat timing read the 38 paths from ``out_ready``
into the output register's enables at -8.7 ps at SS, against +3.8 ps in
run T20S. The top's flow constraints therefore add
``out_ready_flow_margin`` (20 ps) to the input budget of ``out_ready``,
while the mode files and the views leave it at 0 and keep the published
470 ps. On T21 flat timing reads +16.0 ps on the worst ``out_ready`` path
at SS and +6.6 ps on the worst path of the block, inside the top
(*Closing Runs and Release 1.3*, section 3).

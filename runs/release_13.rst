.. ============================================================================
.. release_13.rst
.. Closing runs and release 1.3
.. ============================================================================

================================
Closing Runs and Release 1.3
================================

Release 1.3 took two closing runs. The first (commit ``68d3d95``: L24,
T20) passed both sign-off runs but failed the project's own flat timing
check and ran at a bump phase that its sweep then found was no longer the
worst (sections 1 and 2). The second (commit ``8f23008``: L25, T21)
carries the fixes and passes every check (section 3). Release 1.3 is
made from the second (section 4).

1 First closing run
===================

Release 1.3 carries the corrected lane views (*Lane Timing Views against
Flat Timing*), so the top was rebuilt from its placement on them. The
closing run was made in a fresh clone with ``build`` linked to an empty
folder. ``make lane-final NUM_CORES=14`` ran first, at commit
``3cfe7e3``, and built lane L24 in 37 minutes. The clone then moved to
commit ``68d3d95``, which changes the lane's view scripts and
constraints, the view-vs-flat and IR scripts and ``scripts/signoff_all.sh``
but no input of the lane's stages up to ``lane-final``, and ``make
signoff NUM_CORES=14`` went on from there. It wrote the lane's views
(three corners side by side, 4 minutes), built top T20 on them in 90
minutes, and ran ``scripts/signoff_all.sh``.

L24 equals L23: ``6_final.odb``, ``6_final.def``, ``6_final.v`` and the
LEF abstract are byte for byte the same, and the GDS and SPEF differ in
their date records only. The Liberty views are the new ones, and equal
those that the development build wrote from the same database. T20's
floorplan and grid equal T19's (``2_floorplan.odb`` and
``2_4_floorplan_pdn.odb`` identical), and it differs from T19 from its
placement on.

.. table:: Closing run, commit ``68d3d95``

   ====================  ===============================  ===================================================
   Step                  Run                              Result
   ====================  ===============================  ===================================================
   Lane sign-off         S20 on L24                       ``SIGNOFF PASS fps_lane: 29 passed``, 355 s
   Top sign-off          T20S on T20, phase 40 um, 45     ``SIGNOFF PASS fps_top: 30 passed``, 1,268 s
                         um, ``VDD`` first
   Scan flush            lane, top with the lanes         pass: 4 of 4 and 20 of 20 chains, 23,265 flops
   Four-state reset      RTL and final netlists           pass
   Flat timing           T20 with four L24 copies         FAIL: setup -8.7 ps at SS on 38 paths from
                                                          ``out_ready``; hold +2.0 ps at FF
   Physical              L24 and T20                      pass: SLVT 10.6% and 10.3% by count, 54.1%
                                                          utilization, channels 10.0 um
   Port clock skew       L24                              pass: 32.0 ps spread at SS
   View against flat     V2, SS and FF, both directions   pass within the stated corrections
   IR maps at 1.25x      S20 and T20S                     worst 0.517% (lane) and 1.958% (top) against
                                                          the shares 0.75% and 2.25%
   IR scale check        T20S, ``VDD``                    pass: 0.0010 mV largest node difference
   Drop per lane copy    T20S and S20                     pass: worst 1.030% (``u_lane3``, ``VDD``), 1.288%
                                                          at 1.25 times
   IR sweep              W6, 200 phases on T20            pass: 200 of 200 phases, worst 1.590% on ``VSS``
                                                          at 10 um, 45 um, ``VSS`` first
   Drop per lane copy,   W6 and S20                       pass: worst 1.383% (``u_lane0``, ``VDD``), 1.729%
                                                          at 1.25 times
   worst phase
   ====================  ===============================  ===================================================

S20 reads as S19: setup +21.9 ps at SS, hold +4.1 ps at FF, port skew
38.9 ps, drop 0.414% on ``VDD`` and 0.363% on ``VSS``, 62.10 mW. T20S
reads setup +3.8 ps at SS (``out_ready`` into ``u_output.out_data[15]``),
hold +8.5 ps at FF, port skew 23.5 ps (``clk``) and 14.6 ps
(``fab_clk``), drop 1.527% on ``VDD`` and 1.566% on ``VSS`` (table
memories 3 and 2), 293.02 mW and 42,008 placed cells, and its level check
on S20.

``make signoff`` ended ``17 passed, 1 failed: flat_timing`` after 215
minutes, of which the sweep W6 took 81 minutes at 14 phases at a time,
beside the release run T20R and a development run of ECO 1.

W6 moved the worst phase. On T19 (W5) the worst top drop was 1.675% on
``VDD`` at 40 um, 45 um with ``VDD`` first, the phase of the sign-off
bump map. On T20 that phase reads 1.527% and 1.566%, and the worst of the
200 phases is 1.590% on ``VSS`` at 10 um, 45 um with ``VSS`` first, 0.024
points above it. Every phase is within the 1.8% share, but T20S and T20R
ran at the earlier worst phase. The second closing run takes the
sign-off bump map at the new worst phase (section 3).

2 Flat timing miss
==================

Flat timing read setup -8.7 ps at SS on 38 paths from the input port
``out_ready`` into the enables of ``u_output.out_data``, where the top's
sign-off reads +3.8 ps on the same path. Both apply the port budget of
470 ps from the register nearest the mean clock arrival. The top's
session measures that mean over the top's registers and took
``u_join.lane_best[157]``. The flat session measures it over every
register of ``clk``, the lanes' included, and took
``u_lane0/gen_unit[1].u_unit.cross_low[10]``, 12.5 ps later. On T19 the
same gap left +5.3 ps in flat timing against +19.0 ps at sign-off.

The published budgets count from the top's registers (*Integration
Notes*, section 4), so the design met them, but the project's own flat
check failed. Reading the top's hand-off mode
file in the flat session, whose reference pins are the top's, was tried
and dropped: it lacks the repository file's exceptions inside the lanes
and read -276 ps on a lane-internal path. The fix taken is the first of
the two that the miss allowed: about 9 ps more on the ``out_ready`` paths
in the top, which means a rebuild of the top (section 3). The flat check
is unchanged.

3 Second closing run
====================

Commit ``8f23008`` changes two inputs:

- ``constraints/fps_top.flow.sdc`` sets ``out_ready_flow_margin`` to
  20 ps, which ``constraints/fps_top.common.sdc`` adds to the
  ``out_ready`` input budget. The mode files and the views leave it at 0,
  so the sign-off constraints are unchanged. The flow thus closes the
  ``out_ready`` paths 20 ps short of the budget, which covers the 12.5 ps
  by which flat timing's reference is later.
- ``signoff/fps_top.bumps.toml`` is written again by
  ``scripts/bump_map.py`` at 10 um, 45 um, ``VSS`` first, W6's worst
  phase.

The run was made in a fresh clone at ``8f23008`` with ``build`` linked to
an empty folder, as one ``make signoff NUM_CORES=14``: lane L25 from
synthesis (its ``6_final.def``, ``6_final.v`` and views equal L24's; the
``.odb`` differs in bytes but not in placement, routing or netlist), top
T21 from synthesis on L25's views, and ``scripts/signoff_all.sh``.

.. table:: Second closing run, commit ``8f23008``

   ====================  ===============================  ===================================================
   Step                  Run                              Result
   ====================  ===============================  ===================================================
   Lane sign-off         S21 on L25                       ``SIGNOFF PASS fps_lane: 29 passed``, 279 s
   Top sign-off          T21S on T21, phase 10 um, 45     ``SIGNOFF PASS fps_top: 30 passed``, 839 s
                         um, ``VSS`` first
   Scan flush            lane, top with the lanes         pass: 4 of 4 and 20 of 20 chains, 23,265 flops
   Four-state reset      RTL and final netlists           pass
   Flat timing           T21 with four L25 copies         pass: setup +6.6 ps at SS, hold +2.0 ps at FF
   Physical              L25 and T21                      pass: SLVT 10.6% and 10.5% by count, 54.1%
                                                          utilization, channels 10.0 um
   Port clock skew       L25                              pass: 32.0 ps spread at SS
   View against flat     V3, SS and FF, both directions   pass within the stated corrections
   IR maps at 1.25x      S21 and T21S                     worst 0.517% (lane) and 1.986% (top, ``VSS``)
                                                          against the shares 0.75% and 2.25%
   IR scale check        T21S, ``VDD``                    pass: 0.0010 mV largest node difference
   Drop per lane copy    T21S and S21                     pass: worst 1.663% at 1.25 times (``u_lane3``,
                                                          ``VDD``), 1.330% at 1 x
   IR sweep              W7, 200 phases on T21            pass: 200 of 200 phases, worst 1.589% on ``VSS``
                                                          at 5 um, 45 um, ``VDD`` first
   Drop per lane copy,   W7 and S21                       pass: worst 1.353% (``u_lane3``, ``VDD``), 1.692%
                                                          at 1.25 times
   worst phase
   ====================  ===============================  ===================================================

S21 reads as S20. T21S reads setup +6.6 ps at SS
(``u_dispatch.u_join_queue.next[3]`` into ``u_join``), hold +6.0 ps at
FF, port skew 32.5 ps (``clk``) and 14.2 ps (``fab_clk``), drop 1.465% on
``VDD`` and 1.589% on ``VSS`` (table memories 3 and 2), 292.86 mW and
42,028 placed cells, and its level check on S21. Flat timing now reads
+6.6 ps at SS on the same internal path; the ``out_ready`` paths are no
longer among the worst. The flow's last report on T21 read +2.8 ps of
setup with the 20 ps margin.

``make signoff`` ended ``18 passed, 0 failed`` after 235 minutes, of
which the sweep W7 took 91 minutes at 14 phases at a time, beside the
release run T21R.

W7's worst top drop is 1.5891% on ``VSS`` at 5 um, 45 um with ``VDD``
first, and the sign-off phase reads 1.5887% on the same rail, so the
sign-off map is the worst phase to within 0.0004 points (0.003 mV). The
sweep's worst ``VDD`` drop is 1.525% at 40 um, 5 um with ``VSS`` first.

4 Release runs
==============

``signoff run --release`` ran in the same clone at commit ``8f23008``
on the second closing run's databases, the lane's during the top's build
and the top's beside ``scripts/signoff_all.sh``.

.. table:: Release 1.3

   =======  ======================================  =================================================
   Run      Command                                 Result
   =======  ======================================  =================================================
   S21R     ``signoff/fps_lane.toml --release``     ``SIGNOFF PASS fps_lane: 29 passed``, 6 min
   T21R     ``signoff/fps_top.toml --release``      ``SIGNOFF PASS fps_top: 30 passed``, 52 min;
                                                    level check on S21, drop 1.465% and 1.589%
   =======  ======================================  =================================================

The first closing run's release runs S20R and T20R (commit ``68d3d95``)
passed as well (29 and 30 checks) and are superseded.

The IR maps of *Sampler Power Grid*, section 9.4, are drawn from S21R and
T21R at 1.25 times the power, and the per-copy table of section 9.3 from
T21R with S21R.

.. table:: IR figures before and after

   ===========================  ================================  ==================================
   Item                         Release 1.2                       Release 1.3
   ===========================  ================================  ==================================
   Maps                         T18S at 10 um, 45 um, ``VSS``     T21R and S21R at the sign-off
                                first, at the workload's power    phase, at 1.25 times the power,
                                                                  3% and the shares marked
   Sign-off phase               40 um, 45 um, ``VDD`` first       10 um, 45 um, ``VSS`` first
   Top, worst at sign-off       1.675% ``VDD``, 1.564% ``VSS``    1.465% ``VDD``, 1.589% ``VSS``
   phase (1x)
   Lane copy, sign-off phase    0.901% (``u_lane3``, ``VSS``)     1.330% (``u_lane3``, ``VDD``)
   (1x)
   ===========================  ================================  ==================================

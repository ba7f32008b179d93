.. ============================================================================
.. release_13.rst
.. Closing run and release 1.3
.. ============================================================================

===============================
Closing Run and Release 1.3
===============================

1 Closing run
=============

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
ran at the earlier worst phase. The next closing run must take the
sign-off bump map at the new worst phase.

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
Notes*, section 4), so the design meets them, but the project's own flat
check of release 1.3 fails as it stands. Reading the top's hand-off mode
file in the flat session, whose reference pins are the top's, was tried
and dropped: it lacks the repository file's exceptions inside the lanes
and read -276 ps on a lane-internal path. The miss stays open. It needs
either 9 ps more on the ``out_ready`` paths in the top, which means a
rebuild of the top, or a flat check whose port reference is the top's
own without losing the lane exceptions.

3 Release runs
==============

``signoff run --release`` ran in the same clone at commit ``68d3d95``
on the closing run's databases, the lane's during the top's build and
the top's beside ``scripts/signoff_all.sh``.

.. table:: Release 1.3

   =======  ======================================  =================================================
   Run      Command                                 Result
   =======  ======================================  =================================================
   S20R     ``signoff/fps_lane.toml --release``     ``SIGNOFF PASS fps_lane: 29 passed``, 11 min;
                                                    mutants 28 of 30 (the lane bench does not count)
   T20R     ``signoff/fps_top.toml --release``      ``SIGNOFF PASS fps_top: 30 passed``, 25 min;
                                                    level check on S20, drop 1.527% and 1.566%
   =======  ======================================  =================================================

The IR maps of *Sampler Power Grid*, section 9.4, are drawn from S20R and
T20R at 1.25 times the power, and the per-copy table of section 9.3 from
T20R with S20R.

.. table:: IR figures before and after

   ===========================  ================================  ==================================
   Item                         Release 1.2                       Release 1.3
   ===========================  ================================  ==================================
   Maps                         T18S at 10 um, 45 um, ``VSS``     T20R and S20R at the sign-off
                                first, at the workload's power    phase, at 1.25 times the power,
                                                                  3% and the shares marked
   Top, worst at sign-off       1.675% ``VDD``, 1.564% ``VSS``    1.527% ``VDD``, 1.566% ``VSS``
   phase (1x)
   Lane copy, sign-off phase    0.901% (``u_lane3``, ``VSS``)     1.030% (``u_lane3``, ``VDD``)
   (1x)
   ===========================  ================================  ==================================

.. ============================================================================
.. release_14.rst
.. Closing run and release 1.4
.. ============================================================================

================================
Closing Run and Release 1.4
================================

Release 1.4 is release 1.3 with ECO 1, the stop distance (*Sampler
Specification*, section 11). It is made from one closing run at commit
``1bbf504`` that builds and signs off the lane, the released top and the
ECO top (section 1), and from ``signoff run --release`` on the three
sign-off configurations (section 3).

1 Closing run
=============

The run was made in a fresh clone at ``1bbf504`` with ``build`` linked to
an empty folder, as one ``make signoff NUM_CORES=14``. It built lane L26
from synthesis (33 minutes), top T22 from synthesis on L26's views (71
minutes), the ECO E4 by the stages of ``make eco1`` on T22 (45 minutes,
views included), and ran ``scripts/signoff_all.sh``.

.. table:: Closing run, commit ``1bbf504``

   ====================  ===============================  ===================================================
   Step                  Run                              Result
   ====================  ===============================  ===================================================
   Lane sign-off         S22 on L26                       ``SIGNOFF PASS fps_lane: 29 passed``, 199 s
   Top sign-off          T22S on T22, phase 10 um, 45     ``SIGNOFF PASS fps_top: 30 passed``, 613 s
                         um, ``VSS`` first
   Scan flush            lane, top with the lanes         pass: 4 of 4 and 20 of 20 chains, 23,265 flops
   Four-state reset      RTL and final netlists           pass
   Flat timing           T22 with four L26 copies         pass: setup +6.6 ps at SS, hold +2.0 ps at FF
   Physical              L26 and T22                      pass: SLVT 10.6% and 10.5% by count, 54.1%
                                                          utilization, channels 10.0 um
   Port clock skew       L26                              pass: 32.0 ps spread at SS
   View against flat     V4, SS and FF, both directions   pass within the stated corrections: up to +5.7 ps
                                                          (SS) and +10.0 ps (FF) setup, +0.8 ps and +0.5 ps
                                                          hold
   IR maps at 1.25x      S22 and T22S                     worst 0.517% (lane) and 1.986% (top, ``VSS``)
                                                          against the shares 0.75% and 2.25%
   IR scale check        T22S, ``VDD``                    pass
   Drop per lane copy    T22S and S22                     pass: worst 1.154% at 1.25 times (``u_lane3``,
                                                          ``VDD``), 0.923% at 1 x
   IR sweep              W9, 200 phases on T22            pass: 200 of 200 phases, worst 1.589% on ``VSS``
                                                          at 5 um, 45 um, ``VDD`` first; ``VDD`` 1.525% at
                                                          40 um, 5 um, ``VSS`` first
   Drop per lane copy,   W9 and S22                       pass: worst 1.256% at 1.25 times (``u_lane3``,
                                                          ``VDD``), 1.005% at 1 x
   worst phase
   ECO sign-off          E4S on E4, phase 10 um, 45 um,   ``SIGNOFF PASS fps_top_eco1: 31 passed``, 567 s,
                                                          level check on S22, record and the 8 goals
                                                          included
                         ``VSS`` first
   ECO scan flush        E4 with the lanes                pass: 20 of 20 chains, 23,297 flops
   ECO four-state reset  patched RTL and E4's netlist     pass
   ECO flat timing       E4 with four L26 copies          pass: setup +10.5 ps at SS, hold +2.0 ps at FF
   ECO physical          L26 and E4                       pass: SLVT 10.6% and 10.5% by count, channels
                                                          10.0 um
   ECO drop per copy     E4S and S22                      pass: worst 1.154% at 1.25 times (``u_lane3``,
                                                          ``VDD``)
   ECO IR, worst phase   E4 at W9's worst phase           pass: 1.427% ``VDD``, 1.591% ``VSS``
   ECO drop per copy,    that run and S22                 pass: worst 1.180% at 1.25 times (``u_lane3``,
                                                          ``VDD``)
   worst phase
   ====================  ===============================  ===================================================

``make signoff`` ended ``27 passed, 0 failed`` after 254 minutes, of
which the sweep W9 took 63 minutes at 14 phases at a time, partly beside
the release run E4R. E4S reads as E3S: setup +10.5 ps at SS, hold
+3.9 ps at FF, drop 1.467% on ``VDD`` and 1.592% on ``VSS``, 292.95 mW,
port skew 33.9 ps (``clk``) and 14.1 ps (``fab_clk``), mutants 29 of 30
and 19 of 20 (survivors top 8 and 104, as the release's), and frozen
figures of 587 cells added, 178 removed, 23 resized, 0 moved and 1,894
nets rerouted. W9 reads as W8, and its worst phase is W7's.

2 Repeatability
===============

The closing run repeats the development builds exactly. L26's
``6_final.def``, ``6_final.v``, LEF abstract and Liberty views are byte
for byte those of L25; T22's ``2_floorplan.odb``, ``6_final.def``,
``6_final.v``, LEF abstract and Liberty views are those of T21; and E4's
``6_final.def``, ``6_final.v``, LEF abstract and Liberty views are those
of the development run E3. The GDS, SPEF and ``.odb`` files differ in
bytes (dates), as in release 1.3. The sign-off figures of S22, T22S and
E4S therefore equal those of S21, T21S and E3S, and the own checks read
as before, except the drop per lane copy: the per-copy script now takes
the supply from the solver's log (*Sampler Power Grid*, section 9.3), so
T22S reads 1.154% at 1.25 times where T21S was reported at 1.663%.

3 Release runs
==============

``signoff run --release`` ran in the same clone at commit ``1bbf504`` on
the closing run's databases: the lane's during the top's build, the
top's during the ECO's stages, and the ECO's beside
``scripts/signoff_all.sh``.

.. table:: Release 1.4

   =======  ==========================================  =================================================
   Run      Command                                     Result
   =======  ==========================================  =================================================
   S22R     ``signoff/fps_lane.toml --release``         ``SIGNOFF PASS fps_lane: 29 passed``, 8 min
   T22R     ``signoff/fps_top.toml --release``          ``SIGNOFF PASS fps_top: 30 passed``, 26 min;
                                                        level check on S22R, drop 1.465% and 1.589%
   E4R      ``signoff/fps_top_eco1.toml --release``     ``SIGNOFF PASS fps_top_eco1: 31 passed``, 36 min;
                                                        level check on S22, record and the 8 goals
                                                        included; drop 1.467% and 1.592%; frozen: 587
                                                        added, 178 removed, 23 resized, 0 moved, 1,894
                                                        nets rerouted
   =======  ==========================================  =================================================

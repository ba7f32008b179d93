.. ============================================================================
.. top_t26.rst
.. Top T26: BIST start after the lanes' reset
.. ============================================================================

==============================================
Top T26: BIST Start after the Lanes' Reset
==============================================

Run T26 is the top built from synthesis on lane L29 with two changes
since T25 (runs/top_t25.rst): the BIST control takes ``mbist_start`` only
once the lanes have left reset, and the threshold-swap stage of both
levels reads the SPEF once for each corner. Section 1 gives the causes,
section 2 the build, section 3 the checks, section 4 the ECO top on T26,
section 5 the release runs on T26 and L29, section 6 what stays open and
section 7 the build from an empty folder at ``84843c3``.

1 Causes and mends
==================

1.1 BIST start before the lanes leave reset
-------------------------------------------

``fps_reset_ctrl`` releases ``core_rst_n`` after the fifth ``clk`` edge
that follows the rise of both reset ports. The lanes take that reset
through ``lane_rst_n`` in the top and ``rst_n_q`` in the lane, so they
leave reset after the seventh edge. ``fps_mbist_ctrl`` registered
``mbist_start`` from the sixth edge, and a one-cycle start at the sixth
edge reached the table's engine while every lane engine was still held
in reset. ``mbist_done`` then never rose, and a cloud sent at once came
out wrong, since the table engine held the table memories.

``fps_mbist_ctrl`` now delays its own release by two registers
(``lanes_released``) and registers ``mbist_start`` only after them, so a
start is first taken at the eighth edge. The testbench's ``mbist`` run
checks starts at edges 6 and 7 (ignored, the cloud ``r2_word_merge``
correct, ``mbist_done`` and ``mbist_fail`` low for 3,000 cycles) and at
edge 8 (``mbist_done`` in the 2,567th cycle, then the cloud correct).

.. table:: The mbist run before and after the mend, RTL

   ==============================  ===========================================  ====================
   Start                           Before (commit d2a84b3)                      After
   ==============================  ===========================================  ====================
   Edge 6                          cloud wrong from word 6, then stalled        ignored, cloud correct
   Edge 7                          whole run, ``mbist_done`` in cycle 2,567;    ignored, cloud correct
                                   cloud wrong from word 3, then stalled
   Edge 8                          whole run in 2,567 cycles, cloud correct     the same
   ==============================  ===========================================  ====================

The ECO top's patched copy of the tree gives the same lines before and
after the mend, since ``eco/eco1/rtl.patch`` does not touch
``fps_mbist_ctrl``.

1.2 Threshold swaps with one SPEF read
--------------------------------------

``flow/common/eco_vt.tcl`` loads both corners and read the extracted
SPEF once, without ``-corner``. As found on T25, that leaves the fast
corner's delays small, so the hold swaps trusted an optimistic FF slack.
The stage now reads the SPEF once for each corner, as the lane clock
trim does. On the lane the swap stage then read the routed hold at
-3.7 ps instead of -4.5 ps and applied two swaps instead of three, so
L29 differs from L28 in the flavor of one ``BUFx2``. Its sign-off run
S25 reads as S24 (setup +21.9 ps, hold +4.1 ps, 68.65 mW).

2 Build
=======

The lane was rebuilt from its swap stage on L28's routed database, and
the top from synthesis, by one ``make top-views NUM_CORES=14`` at commit
fc7657d, in a build folder that held L28's stages. The top took 3 h
18 min beside other runs, of which the repair at global route took
64 min and the detailed route 93 min.

The top's swap stage read setup -10.4 ps and hold -8.0 ps on the routed
database, made setup +2.9 ps by threshold swaps and applied 16 swaps in
all. The lane clock trim then found every lane's return paths holding by
10.6 ps or more and swapped nothing.

.. code-block:: text

   Before trim
     Lane       From mean SS  Return hold   Input hold
     u_lane0        -13.1 ps      10.6 ps      66.8 ps
     u_lane1        -16.0 ps      33.5 ps      54.3 ps
     u_lane2         +5.1 ps      33.5 ps      36.8 ps
     u_lane3        -14.5 ps      16.5 ps      61.9 ps
     worst setup 2.9 ps, worst hold 7.3 ps
   [INFO FLW-1911] Lane clock swaps: 0.

3 Checks
========

T26S is ``signoff run signoff/fps_top.toml --record`` on T26, and S25 the
lane's run with ``--record`` on L29. The own checks of
``scripts/signoff_all.sh`` ran as separate steps on the same databases.

.. table:: Checks on T26 and L29

   ====================  ==============================  ==================================================
   Step                  Run                             Result
   ====================  ==============================  ==================================================
   Lane sign-off         S25 on L29, ``--record``        ``SIGNOFF PASS fps_lane: 28 passed``; setup
                                                         +21.9 ps, hold +4.1 ps, 68.65 mW
   Top sign-off          T26S on T26, ``--record``       ``SIGNOFF PASS fps_top: 29 passed``, level check on
                                                         S25 included; setup +2.9 ps, hold +7.3 ps at FF and
                                                         +20.2 ps at SS; 321.42 mW; IR 1.530% (``VDD``) and
                                                         1.619% (``VSS``); port skew 9.2 ps (clk) and
                                                         15.6 ps (fab_clk) at SS in func
   Flat timing           T26 with four L29 copies        pass: setup +2.9 ps at SS; hold +4.1 ps at FF and
                                                         +19.3 ps at SS in every mode
   Lane clock alignment  T26                             pass: -13.1, -16.0, +5.1 and -14.5 ps from the
                                                         mean at SS (``u_lane0`` to ``u_lane3``)
   Physical              L29 and T26                     pass: SLVT 10.6% and 10.5% by count, channels
                                                         10.0 um
   Port clock skew       L29                             pass; port registers' mean 349.3 ps at SS
   Scan flush            lane, top with the lanes        pass: 4 of 4 and 20 of 20 chains, 23,266 flops
   Four-state reset      RTL and final netlists          pass
   View against flat     SS and FF, both directions      pass within the stated corrections
   Power window          RTL                             pass: every point memory reads in each of the
                                                         256 cycles
   IR maps at 1.25x      S25 and T26S                    worst 0.565% (lane, ``VSS``) and 2.024% (top,
                                                         ``VSS``) against the shares 0.75% and 2.25%
   IR scale check        T26S, ``VDD``                   pass
   Drop per lane copy    T26S and S25                    pass: worst 1.228% at 1.25 times (``u_lane1``,
                                                         ``VSS``)
   Read-back check       views of L29 and T26            as stated in the integration notes, section 9
   ====================  ==============================  ==================================================

The first scan flush of T26 failed on chains 8 to 15 with "port
scan_in[8] reaches no scan input or scan_out", while its shift
simulation measured every chain at its traced length. The hold repair at
global route had put 32 buffers between ``scan_en`` and the chain-end
gates of ``u_lane2`` and ``u_lane3``, and the tracer gave up after 32.
Its search depth, a guard against loops, is now 256, and the same
netlist passes.

Setup at SS is 15.7 ps below T25's and hold at FF 2.0 ps above it. The
two builds differ from synthesis on, so no single path explains the
change.

4 ECO 1 on T26
==============

``make eco1`` ran ECO 1's stages (eco/eco1/README.rst, section 5) on T26
twice, alone beside the other builds' global routes and sign-off runs,
each on seven threads.

.. table:: ECO 1 on T26

   ====  ==============================  ===================================================
   Run   Stages                          Result
   ====  ==============================  ===================================================
   E11   as landed at ``3ef2e28``: the   604 new cells placed, no released cell moved; 105
         detailed route restarted on     released nets off their access points and 1,247 nets
         E10's global route              to reroute; 0 violations after the detailed route
                                         (7,282 after iteration 0, 85.2 min); 636 cells added,
                                         177 removed, 6 resized, 2 moved; 2,088 nets rerouted;
                                         swap stage -159.4 ps to 0.0 ps against the margin by
                                         88 swaps
   E11S  ``signoff/fps_top_eco1.toml     ``SIGNOFF FAIL``: 29 checks pass, goals fail on
         --record`` on E11               ``cells_moved`` (2, at most 0); setup +10.1 ps, hold
                                         +7.3 ps, 321.53 mW
   E12   global route with released      the two registers returned to ``SDFHx1`` (SL), one
         cells kept at their origin      buffer more by the second repair (setup +2.9 ps, hold
         (``5eda474``)                   +7.1 ps with mixed parasitics); 1,248 nets to
                                         reroute; 7,420, 1,881, 1,665, 109, 5, 1, 1 and 0
                                         violations (67.3 min); 637 cells added, 177
                                         removed, 6 resized, 0 moved; 2,085 nets rerouted;
                                         swap stage -129.0 ps to +0.2 ps against the margin
                                         by 83 swaps
   E12S  ``signoff/fps_top_eco1.toml     ``SIGNOFF FAIL``: 29 checks pass, clocks fail on
         --record`` on E12               the clock slew at TT, 65.96 ps at
                                         ``u_loader.stop_distance[4]``, 9 of 8,668 pins
                                         over 60 ps; goals pass (637 added, 177 removed,
                                         38 resized, 0 moved, 2,244 nets rerouted); setup
                                         +10.6 ps, hold +7.3 ps, 321.53 mW, IR 1.533%
                                         (``VDD``) and 1.622% (``VSS``); mutants'
                                         survivors 8 and 103
   ====  ==============================  ===================================================

In E11 the repair at global route sized the released registers
``u_sequencer.pair_key[29]`` and ``[58]`` up from ``SDFHx1`` to
``SDFHx2``, one site wider, to drive the loop's new compares. Neither had
a free site beside it: the first was moved one site west, the second one
row down. The route stage now keeps a released cell that the repair makes
wider at its origin only where it fits, returns it to its released width
otherwise and repairs once more without sizing up, and stops if any
released cell has moved (eco/eco1/README.rst, section 5.2).

The nine pins over the clock slew limit are new registers of the ECO. The
scan stage joins each new register to the clock leaf whose buffer is
nearest, up to the largest sink count of the release's leaves. On T26 it
put 9, 8 and 14 new registers, placed up to 30 um away, on the leaves
``clknet_leaf_88``, ``_89`` and ``_38``, whose 18, 19 and 13 released
sinks lie within 8 um of each other: each leaf grew to 27 sinks over up
to 36 um by 18 um, and its extracted capacitance from 3.7, 4.7 and
3.9 fF to 16.6, 14.6 and 18.2 fF in E12. E11 had the same placement and
leaves and passed the clocks check, so its routes of these nets were
shorter; the sink count does not bound a leaf's span.

The own checks of the ECO steps of ``scripts/signoff_all.sh`` ran on E12
and passed: scan flush (20 of 20 chains, 23,298 flops), four-state reset
on the patched RTL and on E12's netlist, flat timing (setup +10.6 ps at
SS, hold +4.1 ps at FF and +21.7 ps at SS in every mode), physical
(SLVT 10.8% of the top by count), lane clock alignment (-12.4, -15.3,
+7.6 and -12.0 ps from the mean at SS) and the drop per lane copy at the
sign-off phase (worst 1.228% at 1.25 times, ``u_lane1``, ``VSS``). The
IR at the sweep's worst phase was not run on E12.

Run E13 repeated E12's scan, access and global route stages with the
scan stage of the next commit, which joins each placed new register
again to the leaf whose sinks' bounding box grows least, within the
largest sink count and half-perimeter of the release's leaves. It moved
all 32 new registers to other leaves; the widest leaf with a new
register spans 19.4 um, and the global route read setup +1.8 ps and
hold +7.1 ps with mixed parasitics (one register returned to its
width, 1,266 nets to reroute). E13 was not routed in detail.

E11S and E12S wrote their figures to ``runs/signoff.csv``; neither row
was kept, and the ECO's row stays that of the last passing run (E3R).

5 Release runs on T26 and L29
=============================

``signoff run --release`` ran on the development databases L29 and T26
(not on a build from an empty folder, section 6).

.. table:: Release runs

   =====  ==================================  ==================================================
   Run    Command                             Result
   =====  ==================================  ==================================================
   S25R   ``signoff/fps_lane.toml             ``SIGNOFF PASS fps_lane: 29 passed``, ``record``
          --release`` on L29                  against S25's row included; figures as S25
   T26R   ``signoff/fps_top.toml --release``  ``SIGNOFF PASS fps_top: 30 passed``, level check on
          on T26                              S25 and ``record`` against T26S's row included;
                                              figures as T26S
   =====  ==================================  ==================================================

6 Open
======

- The ECO top on T26 (E12) fails its sign-off on the clock slew at TT
  (section 4). The leaf choice after placement (E13) has been judged at
  global route only.
- No ``make signoff`` from an empty build folder has finished on T26.
  The first, in a fresh clone at ``3ef2e28`` (lane L30, top T27, the
  checkout moved to ``174d46d`` before any ECO stage ran), built L30 and
  T27, equal to L29 and T26 in DEF, netlist, database, LEF and Liberty
  views (the SPEF differs in its date line, the GDS in the dates of its
  BGNLIB and BGNSTR records), and was stopped in its ECO stages; its
  folder was lost with the machine. The second, at ``84843c3``, is in
  section 7.
- T26's setup margin at SS is 2.9 ps, on a path inside ``u_scan``.
- The 200-phase IR sweep was not run on T26. Its figures stay those of
  W10 on T25, whose grid and outline T26 shares.

7 Builds from an empty folder at 84843c3 and f27f181
====================================================

At ``84843c3`` ``make signoff`` runs the groups of
``scripts/signoff_all.sh`` as targets, each once its databases are
built. ``f27f181`` changes only ``runs/index.rst``, so both commits build
the same stages. Each build ran ``make -j4 signoff NUM_CORES=8`` from an
empty build folder in a fresh clone, alone on the machine but for one
CI run each and the release run below. Their flow stages ran on seven threads, as every
build's do.

The first, at ``84843c3``, ran from 22:31 UTC. Its top T28 was in its
detailed route (1,443 violations after iteration 2, at about 02:51)
when the build was stopped at about 03:10, and its build folder was
lost with the machine. The second, at ``f27f181``, ran from 03:21 UTC.

.. table:: Builds from an empty folder at 84843c3 and f27f181

   =====  ==================================  ==================================================
   Run    What ran                            Result
   =====  ==================================  ==================================================
   L31    ``84843c3``: the lane from          80 min
          synthesis to its views
   S26    group ``lane``: ``signoff/          ``SIGNOFF PASS fps_lane: 29 passed``, every figure
          fps_lane.toml`` on L31 and four     of S25's row in ``runs/signoff.csv``; power window,
          own checks                          scan flush, four-state RTL and port-register skew
                                              pass
   S26R   ``signoff/fps_lane.toml             ``SIGNOFF PASS fps_lane: 29 passed``, ``record``
          --release`` on L31, by hand         against S25's row included
   T28    ``84843c3``: the top on L31         stopped in its detailed route; folder lost
   L32    ``f27f181``: the lane from          134 min: synthesis 2 min, floorplan and placement
          synthesis to its views              11 min, clock tree 21 min, global route 18 min,
                                              detailed route 55 min to 0 violations, swaps,
                                              finish and views 21 min
   S27    group ``lane``: ``signoff/          ``SIGNOFF PASS fps_lane: 29 passed``, every figure
          fps_lane.toml`` on L32 and four     of S25's row in ``runs/signoff.csv`` to the digits
          own checks                          written there; power window, scan flush, four-state
                                              RTL and port-register skew pass
   T29    ``f27f181``: the top on L32         synthesis 05:35 to 05:37, placement to 06:02, clock
                                              tree to 06:12, global route with its timing repair
                                              to 07:51 (repair 87 min; 0 overflow, 425,404 um);
                                              stopped in its detailed route
   T29S   group ``top`` on T29                not run: T29 was not routed
   E14    ECO 1's stages on T29               the patched tree and its synthesis were made;
                                              the stages on the routed top were not run
   =====  ==================================  ==================================================

The machine of L32 took 134 min for the lane where that of L31 took
80 min, its detailed route alone 55 min. At that speed the top and the
ECO top take more than six hours after the lane, so the whole chain
takes more than eight. The build folder of L32 and T29, up to T29's
global route, was copied out of the machine's cache folder to be resumed
from T29's detailed route; the sweep group, the groups ``eco1`` and
``eco1_worst``, the release runs and the hand-off views of T29 and of
the ECO top have not run.

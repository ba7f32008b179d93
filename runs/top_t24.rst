.. ============================================================================
.. top_t24.rst
.. Top T24: fixed pins and lane clocks measured at SS
.. ============================================================================

===================================================
Top T24: Fixed Pins and Lane Clocks Measured at SS
===================================================

Run T24 is the second layout of the top with the four mends of release
1.4's faults (runs/top_t23.rst), built on lane L28. It mends what T23
left open: the moved pins, the lane clock alignment, the flat hold miss
at FF and ECO 1's stop at its detailed route. E6 would be ECO 1 on T24.
Section 1 gives each change, section 2 the build, section 3 the checks,
section 4 the hold stage that T24's checks called for, section 5 the ECO
top and section 6 what stays open. T24 is not a release.

1 Changes since T23
===================

Pins
  ``flow/fps_top/pins.tcl`` places every signal pin with ``place_pin`` at
  the position of the integration notes (*Sampler Integration Notes*,
  section 3), before ``place_pins`` runs. T24's LEF has them there:
  ``in_data`` at 320.940 to 326.988 um, ``out_data`` at 318.156 to
  324.204 um, ``clk`` at 242.892 um.

Lane clock alignment
  The rounds of the clock tree stage now measure in a session of their
  own that loads the slow corner alone (``flow/fps_top/lane_measure.tcl``),
  with every arrival midway between early and late, as the lane's
  insertion is. A far lane's pin is read as its feed buffer's output plus
  the routed delay of its feed wire on T23 (32.1 and 47.7 ps), where the
  placement estimate reads about 90 ps. The delay stages on the lane
  branches are ``BUFx24``, and the rounds keep every lane within 22 ps
  ahead to 2 ps after the top registers' mean (*Sampler Clock Trees*,
  section 4.1). Sessions on T23's databases after its build showed the
  causes: its routed lanes sat -28.9, +24.3, +20.3 and -19.2 ps from the
  mean, midway, and a stage measure of this kind read T23's own clock
  tree database to within 4 ps of that.

  Two tries of T24's clock tree stage were stopped and run again. In the
  first, the stage took the midpoint of a pin's late and early arrival in
  its own session, where both corners are loaded and the early arrival is
  the fast corner's; it reported the lanes -4.7 to -15.0 ps from the mean,
  and a slow-corner session read -88 to -102 ps. In the second, the
  rounds added a root buffer and a delay stage on every lane in each of
  their last three rounds, which moved no lane.

Flat hold at FF
  The flow SDC (``constraints/fps_top.flow.sdc``) holds the first
  registers of the core clock's input ports to 15 ps more than the mode
  files, since flat timing takes those ports' reference pin from a lane
  register. Sign-off's mode files are unchanged.

ECO 1 detailed route
  ``eco/eco1/flow/droute.tcl`` catches ``DRT-1231``, writes the pins
  without access point to ``eco1_no_access.txt``, and the Makefile runs
  the ECO's global route again with those pins' nets rerouted, up to four
  tries. On T23 (ECO top E5), the second try rerouted the net of
  ``u_scan.table_read_row[3]/SI`` and ended with 0 violations. A reroute of
  the 4,817 released nets beside the changed cells was tried on T23 as
  well; it did not prevent the stop and was dropped.

2 Build
=======

The build ran in a fresh clone with ``build`` linked to an empty folder.
``make lane-views NUM_CORES=14`` at commit ``93d6ed4`` built L28, whose DEF
is byte-identical to L27's (no lane input changed). ``make top-final
NUM_CORES=14`` built T24: its synthesis and floorplan at commit
``5bce7ec``, its placement at ``a0010f1``, and its stages from the clock
tree on at ``9d9e7bc``, after the two stopped tries of section 1. The
inputs of every stage equal those at ``9d9e7bc``. Then ``make top-views``
and ``make eco1`` ran side by side from T24's final stage. The lane's
sign-off run ran with ``--record``, and the own checks of
``scripts/signoff_all.sh`` ran as its steps, side by side, on the same
databases.

.. table:: Stages of T24

   ==================  ===============  ==============================================
   Stage               Time             Result
   ==================  ===============  ==============================================
   Global placement    5.2 min          --
   Clock tree          4.1 min          5 rounds: 16 root buffers, 5 to 8 delay
                                        stages a lane; lanes -16.0 to -1.0 ps from
                                        the mean of 701.7 ps at SS
   Global route        31.9 min         setup -5.6 ps in the flow's constraints, no
                                        overflow; hold repair from -113.3 ps on
                                        2,123 endpoints (the lanes' return buses)
   Detailed route      72.0 min         7 iterations, 0 violations (14,689 after
                                        the first)
   Threshold swaps     --               setup +14.2 ps, hold -25.2 ps to -14.3 ps in
                                        the flow's constraints, 55 hold swaps
   Finish              3.4 min          --
   ==================  ===============  ==============================================

The routed netlist holds 3,968 cells named by hold repair, against 4,217
on T23.

3 Checks
========

T24S is ``signoff run signoff/fps_top.toml --record`` on T24. It was
stopped once it had failed, after 22 of its checks had run (21 pass,
slack fails), when the hold stage
of section 4 was tried; no record of T24 was kept. T24P is the same
configuration run again on T24 without ``--record``, for the figures of
the checks that T24S did not reach. S24 is ``signoff run
signoff/fps_lane.toml --record`` on L28.

.. table:: Checks on L28 and T24

   ====================  ==============================  ==================================================
   Step                  Run                             Result
   ====================  ==============================  ==================================================
   Lane sign-off         S24 on L28, ``--record``        ``SIGNOFF PASS fps_lane: 28 passed``
   Top sign-off          T24S on T24, ``--record``,      **fail**: slack, hold -5.0 ps at FF (-4.3 ps at
                         stopped after 22 checks         SS) from ``u_lane0/rt_data[89]`` to
                                                         ``u_join.record_key[85]``, 4 endpoints in every
                                                         mode; the other 21 checks that ran pass
   Top sign-off          T24P on T24                     **fail**: 29 checks pass, slack fails as in T24S;
                                                         level check on S24 and DRC pass; 321.25 mW; IR
                                                         1.524% (``VDD``) and 1.615% (``VSS``), 1.905% and
                                                         2.019% at 1.25 times; port skew 25.2 ps (clk)
   Drop per lane copy    T24P and S24                    pass: worst 1.228% at 1.25 times (``u_lane1``,
                                                         ``VSS``)
   Power window          RTL, workload run               pass: every point memory reads 256 of 256 cycles
   Scan flush            lane, top with the lanes        pass: 4 of 4 and 20 of 20 chains
   Four-state reset      RTL and final netlists          pass
   Flat timing           T24 with four L28 copies        **fail**: hold -5.1 ps at FF and -4.8 ps at SS on
                                                         the same four paths in every mode; setup +18.6 ps
                                                         at SS
   Physical              L28 and T24                     pass: SLVT 10.6% and 11.2% by count
   Port clock skew       L28                             pass: 32.0 ps spread at SS
   Lane clock alignment  T24                             pass: -13.9, -17.1, -4.2 and -10.7 ps from the
                                                         mean at SS (``u_lane0`` to ``u_lane3``)
   Lane clock alignment  T24 with the bad input          fail, as it should: +25.2 to +38.1 ps
                         ``lane_insertion_late.tcl``
   View against flat     SS and FF, both directions      pass within the stated corrections
   ====================  ==============================  ==================================================

The pins, the lane clock alignment and the flat hold of ``mbist_start``
and ``scan_in`` are mended. The hold miss moved to four paths of the
lanes' return bus, from ``u_lane0``'s ``rt_data`` registers 89, 87, 83 and 31
into ``u_join.record_key`` (-5.1, -4.1, -3.3 and -0.6 ps flat at FF).
The lane launches them about 14 ps ahead of the top registers' mean at
SS, as the rounds placed it, and their top
side is a single ``BUFx3_ASAP7_75t_R``, already of the slowest threshold
flavor, so the threshold swaps cannot slow it. The flow's
constraints hold those registers to 18 ps of uncertainty, and after the
swaps the routed top read -14.3 ps there.

4 Hold stage
============

The paths that fail have no top cell that a threshold swap could slow,
so ``flow/fps_top/eco_hold.tcl`` was written as a stage between the swaps
and the finish: hold repair on the swapped routed database, with the
swap stage's extraction for the released nets, the released cells locked
while the new buffers are legalized, and an incremental global and
detailed route of the nets whose pins changed. Its one run (commit
e6599c9) found 27 endpoints below the 5 ps margin in the flow's
constraints, added 23 buffers, which legalizing moved by up to 68 um
among the locked cells, and routed 46 nets again. Its detailed route read
850 violations after the first iteration and 808 at 90% of the second,
about 18 minutes an iteration, and was stopped; the stage was taken out
of the build, and T24 is the build without it. The script stays in the
tree, outside the build.

5 ECO top E6
============

``make eco1`` started on T24 with the ECO scripts of commit ``f2eaf9d``
and was stopped in its first detailed route when the hold stage was
tried. Started again on T24 after the hold stage was stopped, it reused
its earlier stages and read 5,869 violations after its detailed route's
first iteration; it had not ended when this record was written. There is
therefore no ECO top E6, no ECO sign-off run and no ECO own check on T24.
The retry at pins without an access point ran to its end on T23 only
(*ECO 1: Stop Distance (Release 1.4)*, section 5.9).

6 Open
======

- T24 misses hold by 5.0 ps at FF in sign-off and by 5.1 ps in flat
  timing, on four paths of ``u_lane0``'s return bus. Hold buffers on the
  routed top, placed where they can be routed, or a lane alignment aimed
  closer to the mean at FF, are the next step.
- ``make signoff`` did not run to the end; no ECO top, IR sweep or
  release run was made on T24, and the ECO rows of runs/signoff.csv are
  still E3R's.
- The lane clock rounds measure at SS only. On the routed T24 at FF the
  lanes sit -16.0 to +7.4 ps from the mean (*Sampler Clock Trees*,
  section 4.1).
- The far lanes' feed wire delays are T23's routed figures; a new floor
  plan or feed placement needs them measured again.

.. ============================================================================
.. floorplan.rst
.. Lane partition floorplan, grid and scan
.. ============================================================================

==============================
Lane Partition Floorplan
==============================

1 Design
========

The lane partition ``fps_lane`` is hardened once and placed four times in
the block, with ``u_lane2`` and ``u_lane3`` mirrored (MY). In the unmirrored
lane the east edge faces the center and carries every signal pin. The two
point memories face each other across the distance datapath, the four
distance memories stand in two back-to-back pairs on the datapath's axis,
and the port registers and control logic fill the strip between the east
point memory and the pins. The lane routes on M2 to M5 and has no M6, so a
signal crosses a memory only on M5, vertically.

The flow is ORFS with the hooks in ``flow/fps_lane/`` and is run stage by
stage from the project root (``make lane-synth``, ``make lane-floorplan``,
``make lane-place``) into ``build/fps_lane/``.

2 Outline
=========

The lane is as tall as the block, and the block is a 4:1 strip of four
lanes, two 10 um channels and the center. The outline is set for 54%
utilization of the routed lane, counted as standard cells (with the clock
tree, hold and repair buffers), tap cells and memories over the core, with
filler and decap left out. The outline was derived from the routed lane
L13 of the earlier 108.486 x 137.16 um outline, whose figures it keeps.
L13 held 4,547 um2 of standard cells, 76 um2 of tap cells and 3,933 um2
of memories, 8,556 um2 in all, so the core must be 8,556 / 0.54 =
15,844 um2. The clock tree, hold and repair buffers added 767 um2 to L13
after placement.

The block height H then solves ``4 H = (4 A_lane + A_center) / H + 20 um``
with a center of about 13,100 um2, which gives H = 142.2 um. The core is
inset by 0.54 um at the top and bottom and by 1.08 um at the sides, and is
rounded to whole rows and sites. The outline is derived in the following
table.

.. table:: Lane outline

   ==================================================  ===============
   Item                                                Value
   ==================================================  ===============
   Routed cells, taps and memories of L13              8,556 um2
   Core at 54%                                         15,844 um2
   Core height, 524 rows of 0.27 um                    141.48 um
   Core width, 2,074 sites of 0.054 um                 111.996 um
   Core area                                           15,845 um2
   Die                                                 114.156 x
                                                       142.560 um
   Die area (specification goal 15,900 to 16,600)      16,274 um2
   ==================================================  ===============

At placement the lane fills 49.2% of this core (lane L25, 7,794 um2), and
the 767 um2 that L13 added after placement would bring it to 54.0%. The
routed lane L25 fills 54.1% (section 9).

The block is 4 x 114.156 um of lanes, two channels of 10 um and a center
of 104 um, which is 580.662 um on whole sites, and 143.37 um high (529
rows over the lane and one row above and below), so its aspect is 4.05:1,
within 2% of 4:1. A center of 96.8 um would have made the block exactly
4:1, but the top's first global route of that center ended with
congestion after 87 minutes (run T11). The block's figures are given in
section 10.

3 Memories
==========

The memories are found by their kit macro and ordered by instance name, so
memory 0 of each kind comes first. Each memory is fixed at the position in
the following table. Macro origins lie on the site grid in x and on a
2.16 um grid in y, a common multiple of the row height and the M4 pitch, so
the rows are cut cleanly and the memories' M4 pins lie on tracks.

.. table:: Memory placement

   ==========================  ======================  ===========  ================  ================
   Instance                    Macro                   Orientation  Lower left (um)   Pin edge faces
   ==========================  ======================  ===========  ================  ================
   ``gen_point_memory[0]``     ``fakeram_256x128``     MY           1.080, 30.240     East, datapath
   ``gen_point_memory[1]``     ``fakeram_256x128``     R0           76.356, 30.240    West, datapath
   ``gen_distance_memory[0]``  ``fakeregfile_128x64``  R0           38.728, 2.160     West channel
   ``gen_distance_memory[1]``  ``fakeregfile_128x64``  MY           47.088, 2.160     East channel
   ``gen_distance_memory[2]``  ``fakeregfile_128x64``  R0           38.728, 108.000   West channel
   ``gen_distance_memory[3]``  ``fakeregfile_128x64``  MY           47.088, 108.000   East channel
   ==========================  ======================  ===========  ================  ================

Point memory 0 stands against the far edge and point memory 1 stands 20 um
back from the east core edge, both centered in height. The kit puts every
memory pin on the west edge in R0, so the far memory is mirrored to face
east. The distance memories cannot stand in one column, so they form two
back-to-back pairs centered between the point memories, one against the
lower core edge and one against the upper. A halo of 2.16 um around each
memory is kept free of rows.

The plan sets point memory 1 about 25 um back from the edge. It stands
20 um back because the strip behind it then draws less logic away from the
datapath and the datapath channels are wider. The trials below were run
through detailed placement and a global route on M2 to M5 with 30
congestion iterations, which is not part of the flow.

.. table:: Setback of point memory 1

   ==========================================  ========  ===============  ==============
   Outline and netlist                         Setback   Route overflow   Worst slack
   ==========================================  ========  ===============  ==============
   98.28 um wide, ``DIST_UNITS`` = 2           25 um     2,610            +12.5 ps
   98.28 um wide, ``DIST_UNITS`` = 2           20 um     0                +29.2 ps
   117.666 um wide, ``DIST_UNITS`` = 4         25 um     0                -0.9 ps
   117.666 um wide, ``DIST_UNITS`` = 4         20 um     0                +12.2 ps
   108.486 um wide, ``DIST_UNITS`` = 4         20 um     not run          +24.5 ps
   ==========================================  ========  ===============  ==============

At 25 um in the narrow lane, about 100 nets were routed over the memories,
mostly between the east strip and the datapath across point memory 1 and
around the distance memory pairs. The outline of section 2 is 5.67 um
wider than the 108.486 um lane of the trials. The setback stays at 20 um,
so the extra width goes to the two datapath channels, which grow from
18.1 um to 20.9 um each. The distance memory rows stay against the lower
and upper core edges, and the taller core leaves 72.2 um between the
pairs. The channels that follow from the memory placement are listed in
the following table.

.. table:: Channels

   ============================  ==============================================  ========
   Channel                       Between                                         Width
   ============================  ==============================================  ========
   Datapath, west                Point memory 0 and distance memories 0 and 2    20.9 um
   Datapath, east                Distance memories 1 and 3 and point memory 1    20.9 um
   Datapath, center              The two distance memory pairs, in height        72.2 um
   East strip                    Point memory 1 and the east core edge           20.0 um
   Corridor, north               Point memory 1 and the upper core edge          27.8 um
   Corridor, south               Point memory 1 and the lower core edge          29.7 um
   ============================  ==============================================  ========

Signals between the east strip and the datapath pass through the two
corridors. Every memory pin edge faces at least 10 um of open core.

4 Pins
======

Every signal pin is on the east die edge, on M4, 0.24 um long and 0.024 um
wide. The pins are spread evenly at 0.384 um (eight M4 tracks) and the
groups are eight pitches apart. The groups run from north to south in the
order of the top's blocks behind the edge, so the load pins are near the
input stream and the return pins near the output stream. The mirrored
lanes keep the same order from north to south. The groups are listed in
the following table.

.. table:: Pin groups, north to south

   ====================  =========================================  =====  ==============
   Group                 Ports                                      Pins   Span (um)
   ====================  =========================================  =====  ==============
   Load                  ``ld_*``                                   75     110.7 to 139.1
   Sample                ``sm_*``                                   49     88.8 to 107.2
   Clock, reset, test    ``clk``, ``rst_n``, ``lane_id``,           17     79.2 to 85.3
                         ``test_mode``, ``scan_*``, ``mbist_*``
   Dispatch              ``ds_*``                                   73     48.1 to 75.7
   Return                ``rt_*``                                   108    3.5 to 44.6
   ====================  =========================================  =====  ==============

Within a group the ports are in name order and bus bits ascend from north
to south.

5 Power grid
============

The grid has follow-pin rails on M1 and M2 and straps on M5. The M5 straps
are the lane's supply pins, and the top's M6 straps land on them wherever
they cross the lane. The memories' supply pins are M4 bars across each
macro, and a via drops from every M5 strap that crosses one. The grid is
described in the following table.

.. table:: Lane grid

   =======  =========================  ========  ==============================
   Layer    Use                        Width     Pitch
   =======  =========================  ========  ==============================
   M1, M2   Follow-pin rails           0.018 um  Every row boundary
   M5       VDD and VSS straps, pins   0.120 um  5.4 um a pair, 0.072 um apart,
                                                 0.3 um from the core edge
   M4-M5    Vias to memory supply      Kit via   Every strap crossing
   =======  =========================  ========  ==============================

The straps take 0.312 um of every 5.4 um, about 6% of the M5 tracks, which
are also the only way across a memory.

6 Scan chains
=============

Every ``DFFHQN`` flop is replaced by the ``SDFH`` of the same drive and
threshold voltage at the floorplan, with ``SE`` on ``scan_en``. The lane has
no synchronizer and no flop with an asynchronous reset, so all 3,663 flops
go on the chains. After global placement the flops are split by height into
four bands of equal count, from south to north, and stitched into chains 0
to 3. A chain leaves ``scan_in[i]`` across the lower half of its band toward
the far edge and returns across the upper half to ``scan_out[i]``, taking
the flops of 5 um columns alternately upward and downward. ``SDFH`` has only
``QN``, so every flop inverts the shifted data. The clock gates are opened
in shift mode by ``test_mode``.

7 Checks
========

The flow stops on any of the faults in the following table.

.. table:: Flow stops

   ========================  =================================================================
   Step                      Fault
   ========================  =================================================================
   Synthesis                 A name in the func file matches nothing.
   Macro placement           A memory is not fixed, leaves the core or overlaps another,
                             leaves a channel narrower than both halos, or has another memory
                             or the core edge within 10 um of its pin edge.
   Power grid                A supply pin is on no supply net, or a grid net is not in one
                             piece.
   Global placement          After stitching, ``check_setup`` reports any finding, such as
                             an unconstrained endpoint, or a supply pin is on no supply net.
   Detailed placement        As after global placement, and the placed grid is checked again.
   ========================  =================================================================

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
lane and on ``flow/fps_lane/config.mk``, and fails on any item outside the
targets in the following table.

.. table:: Floorplan and scan targets

   ===============  ====================================================================
   Item             Target
   ===============  ====================================================================
   Utilization      48.2% to 50.2% of the core at placement, counting cells, tap cells
                    and memories: the routed 54% of section 2 less the 4.8 points that
                    L13 added after placement, within one point
   Lane outline     Die area 15,900 to 16,600 um2
   Block aspect     4:1 within 2%, from the lane outline, ``CHANNEL_WIDTH`` and
                    ``CENTER_WIDTH`` of the top's settings
   Channels         ``CHANNEL_WIDTH`` at most 10 um
   Halos            ``MACRO_ROWS_HALO_X`` and ``_Y`` at least 2 um, no cell within them
   Orientation      Every memory in R0 or MY, with 10 um of core in front of its pin
                    edge and no memory there
   Pins             ``LANE_PIN_EDGE`` right, every signal pin on the east die edge in M4
   Chains           Four, each from ``scan_in[i]`` to ``scan_out[i]``, every scan flop
                    on exactly one
   Layers           ``MAX_ROUTING_LAYER`` and the pin layers at most M5, no pin or grid
                    shape above M5
   ===============  ====================================================================

A copy of ``config.mk`` with ``LANE_PIN_EDGE`` set to left failed the pin
setting item. The placed lane L13 of the earlier 108.486 x 137.16 um
outline failed the utilization item (53.8%) and the outline item
(14,880 um2). The physical check (``scripts/physical_checks.tcl``) holds
the routed lane to 54% within one point, on the same count. The unmatched-name, unconstrained-endpoint and macro stops
were each triggered once on a damaged copy of the constraints or of the
macro placement.

8 Placement results
===================

The lane L25 was built through detailed placement, and its placed
database equals those of L24 and L23 byte for byte. Its placement
figures equal those of run L15, the first at the outline of section 2.
The results are listed in the following table.

.. table:: Lane after detailed placement, lane L25

   ======================================  ======================================
   Figure                                  Value
   ======================================  ======================================
   Standard cells                          29,813 (3,861.7 um2)
   Utilization, cells, taps and memories   49.2% (7,794.2 um2 over 15,845.2 um2)
   Floorplan check                         Pass
   ======================================  ======================================

.. figure:: images/fps_lane_place.png
   :width: 60%

   Lane L25 after detailed placement, with the pins on the east edge,
   drawn from L22, whose placed database L25 repeats.

9 Routed results
================

Lane L25 is routed on M2 to M5 with no router violation and passes
sign-off in run S21, its routing, LVS and DRC checks included. After the
clock tree, the hold repair and the ECO stages it holds 34,482 placed
cells and fills 54.1% of its core, within one point of the 54% of section
2. The tree step places the tree buffers on the M5 strap pairs where
room allows, and the port registers are balanced again after global route (*Lane and
Top at the 54% Outline*, sections 8 and 9). The static drop peaks at
0.414% on VDD and 0.363% on VSS against the lane's share of 0.6% (*Sampler
Power Grid*, section 9.1). The top T21 on L25's views holds 42,028 placed
cells in the outline of section 10 and passes sign-off in run T21S. The
picture below was drawn from L22, whose routed database L23, L24 and L25
repeat.

.. figure:: images/fps_lane_final.png
   :width: 60%

   The routed lane L25, with M3 to M5 shown.

10 Block floorplan
==================

The block places the four lanes in one row, one lane high, with a 10 um
channel between ``u_lane0`` and ``u_lane1`` and between ``u_lane2`` and
``u_lane3``, and the center between ``u_lane1`` and ``u_lane2``. The
figures that follow from the outline of section 2 are given in the
following table, with the run that measured each.

.. table:: Block at the 54% outline

   ======================================  ==============================  ===========
   Figure                                  Value                           Source
   ======================================  ==============================  ===========
   Die                                     580.662 x 143.37 um, 4.05:1     T21
                                           (83,249 um2)
   Lanes (lower left x)                    0, 124.156, 342.350 (MY),       T21
                                           466.506 (MY) um
   Center                                  104.0 x 142.83 um (14,860 um2)  T21
   Cells and tables in center and          6,052 um2 and 936 um2, 47.0%    T21, placed
   channels, over the center
   Same at 96.8 um of center               6,334 um2 and 936 um2, 52.6%;   T11, placed
                                           global route congested
   M6 tracks over a near lane              2,227 at 0.064 um               Derived
   Far-lane crossings on M6                about 320 nets, 14.4%           Derived
   M6 straps over a near lane at 5.4 um    53 straps, 384 tracks, 17.3%    Derived
   M6 left free over a near lane           68.4%                           Derived
   Bump rows at a 50 um pitch              three for y phases of 0 to      Derived
                                           40 um, two at 45 um
   ======================================  ==============================  ===========

Every port of a far lane crosses the near lane on M6 (review finding R9),
and at 142.56 um the near lane offers 84 more M6 tracks than at
137.16 um. The grid keeps its M6 pitch of 5.4 um, which matches the
lane's M5 strap pitch, so the straps still take about as many tracks as
the crossing buses. The grid's layers and pitches are given in *Sampler
Power Grid*.

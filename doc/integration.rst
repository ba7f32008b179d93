.. ============================================================================
.. integration.rst
.. Hand-off views and notes for the SoC integrator
.. ============================================================================

==================================
Sampler Integration Notes
==================================

1 Design
========

The SoC carries four samplers, one for each 90-degree sector of the
sweep. Each is one hard block ``fps_top``, a 4:1 strip that holds four
copies of the lane partition ``fps_lane``, two channels and the center.
The voxelizer's stream enters on the north long edge and the samples
leave on the south long edge toward the feature engine. The block is
placed from its LEF abstract and timed from its Liberty views. It uses
the bumps over its own outline and needs no other supply connection.

The figures in these notes are those of the views of the top of run T9,
built on the lane of run L13, and of their sign-off runs (*Sampler Runs*).
Where the views of a later release differ, the views govern. The design
is not signed off: the top's hold at FF misses by 4.1 ps on four
lane-to-top paths, which lie inside the block.

2 Hand-off views
================

``make views`` builds both levels from synthesis to GDS and writes their
views into each level's results folder,
``build/LEVEL/results/asap7/LEVEL/base/``. The views are listed in the
following table. The timing views and the abstract are written by
``flow/common/views.tcl`` through the ORFS ``run`` target, one corner per
session, from the final database and its SPEF with the view constraints
(``constraints/LEVEL.view.sdc``), which are the func constraints without
a driving cell. The lane's views are read by the top's flow, and the
lane's GDS is merged into the top's.

.. table:: Views of each level

   ============================  ==========  ================================  =============================================
   File                          Corner      Made by                           Content
   ============================  ==========  ================================  =============================================
   ``6_final.gds``               --          ``LEVEL-final`` (``do-gds``)      Layout; the top's holds the lane's
   ``LEVEL.lef``                 --          ``LEVEL-views``, ``views.tcl``,   Abstract: outline, pins, supply pins,
                                             slow session                      obstructions
   ``LEVEL_slow.lib``            SS, 0.63 V  ``LEVEL-views``, ``views.tcl``    Timing view, func mode
   ``LEVEL_typical.lib``         TT, 0.70 V  ``LEVEL-views``, ``views.tcl``    Timing view, func mode
   ``LEVEL_fast.lib``            FF, 0.77 V  ``LEVEL-views``, ``views.tcl``    Timing view, func mode
   ``LEVEL.v``                   --          ``LEVEL-views``, ``views.tcl``    Netlist with physical cells (fillers,
                                             (``write_verilog``)               decaps, taps), for LVS
   ``6_final.v``                 --          ``LEVEL-final`` (``do-finish``)   Netlist without physical cells, for
                                                                               simulation and flat timing
   ``6_final.spef``              One RC set  ``LEVEL-final`` (``do-finish``)   Parasitics of the routed level
   ``6_final.sdc``               --          ``LEVEL-final``                   The flow's constraints as written by
                                                                               ``write_sdc`` (not a hand-off SDC)
   ``constraints/LEVEL.*.sdc``   --          In the repository                 Constraints of the modes ``func``,
                                                                               ``shift`` and ``mbist``, and the view file
   ============================  ==========  ================================  =============================================

ASAP7 has one set of parasitic rules, so the SPEF serves every corner.
The mode constraints source ``constraints/LEVEL.common.sdc`` by a path
from the project root and ``/opt/signoff/sdc.tcl`` for the port budgets,
so they are read from a checkout of the repository (*Sampler Timing
Constraints*, section 1).

3 Outline and pins
==================

The block's outline is 557.982 x 137.97 um, with its origin at the lower
left corner. The views and the bump sweep of section 6 cover the block as
drawn (R0), and no other orientation has been checked. The abstract
obstructs M1 to M9 over the whole outline, so no SoC wire may cross the
block. Every signal pin is a 0.024 x 0.084 um M5 shape on the north or
south die edge, as listed below.

.. table:: Pin positions of ``fps_top``

   ======  ===================================================  ==================
   Edge    Pins                                                 x (um)
   ======  ===================================================  ==================
   North   ``in_data[63:0]``                                    309.612 to 315.660
   North   ``fab_rst_n``, ``in_valid``, ``in_ready``,           319.020 to 324.972
           ``fab_clk``
   South   ``scan_in``, ``scan_out``, ``scan_en``,              230.028 to 327.948
           ``test_mode``, ``clk``
   South   ``mbist_start``, ``mbist_done``, ``mbist_fail``      271.404 to 274.380
   South   ``out_data[63:0]``                                   299.916 to 305.964
   South   ``out_valid``, ``out_ready``, ``rst_n``              307.884 to 319.116
   ======  ===================================================  ==================

The supply pins ``VDD`` and ``VSS`` are the M9 straps, 1.6 um wide, one
of each net every 6 um across the whole outline. The abstract also shows
their ends on M8 and M6 at the east and west die edges. The lane's
outline is 108.486 x 137.16 um, with every signal pin on M4 on its east
edge and its M5 straps as supply pins (*Lane Partition Floorplan*,
sections 4 and 5).

4 Clocks and resets
===================

The clocks are given below. The two clocks have no phase relation, and
no timing path is expected between them outside the block. The port
budgets of section 5 count from the mean clock arrival at the block's
registers, which the table gives for each corner. The SoC clock tree
must therefore reach the block's clock pins that much before it reaches
the registers that talk to the block, so that both meet the same edge.

.. table:: Clocks of ``fps_top``

   ===========  ========  ===========  =========  ==========================  ===========
   Clock        Period    Uncertainty  Pin        Mean arrival at the         Clock-tree
                (least)   setup, hold  cap. (SS)  registers, SS / TT / FF     arcs, SS
   ===========  ========  ===========  =========  ==========================  ===========
   ``clk``      943 ps    28, 8 ps     5.7 fF     615.0 / 470.9 / 389.6 ps    446.1 and
                                                                              314.5 ps
   ``fab_clk``  1,250 ps  35, 8 ps     7.0 fF     168.0 / 124.4 / 99.8 ps     120.9 and
                                                                              150.6 ps
   ===========  ========  ===========  =========  ==========================  ===========

The mean arrivals were measured on the routed database of T9 with its
SPEF and the func constraints, by ``mean_clock_arrival`` of the sign-off
helper, which the port budgets also use. The lane's are 350.9, 267.8 and
221.4 ps on L13.

Note that the Liberty's clock-tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``) do not give this arrival. For ``clk`` at SS they
read 446.1 ps as the earliest and 314.5 ps as the latest, against a mean
of 615.0 ps. A clock tree balanced on those arcs alone, as OpenROAD's
clock tree synthesis does for a macro, misses the block's registers by
about 200 ps, which the output budgets cannot absorb (section 9).

``rst_n`` and ``fab_rst_n`` may be driven by any asynchronous source.
Each must stay low for at least 20 ns (specification, section 5.2), and
both clocks must run while a reset is low, because the block closes its
ports and resets its logic on clock edges. A reset of either port resets
the whole block and discards the cloud in progress. Inside the block each
reset port reaches only the first stages of its synchronizers, within
943 ps.

5 Port budgets
==============

Each budget below is the share of the cycle outside the block, as an
input delay for an input and an output delay for an output, counted from
the clock's mean arrival of section 4. The minimum delays are 0 ps, so
the block keeps every hold margin to itself. The budgets were met with
each input driven by ``BUFx2_ASAP7_75t_L`` and each output loaded with
10 fF, and a weaker driver or a larger load uses up budget outside the
block.

.. table:: Port budgets of ``fps_top``

   ======================================  ===========  ===========  ========  ==========
   Ports                                   Clock        Mode         Minimum   Maximum
   ======================================  ===========  ===========  ========  ==========
   ``in_valid``, ``in_data``,              ``fab_clk``  ``func``,    0 ps      560 ps
   ``in_ready``                                         ``mbist``
   ``out_valid``, ``out_data``,            ``clk``      ``func``,    0 ps      470 ps
   ``out_ready``                                        ``mbist``
   ``mbist_start``, ``mbist_done``,        ``clk``      ``func``,    0 ps      470 ps
   ``mbist_fail``                                       ``mbist``
   ``scan_in[18:0]``, ``scan_out[18:0]``   ``clk``      ``shift``    0 ps      2,000 ps
   ``scan_in[19]``, ``scan_out[19]``       ``fab_clk``  ``shift``    0 ps      2,000 ps
   Every clocked port                      Its own      ``shift``    0 ps      2,000 ps
   ======================================  ===========  ===========  ========  ==========

In ``shift`` both clocks run at 10 ns. ``scan_en`` and ``test_mode`` are
static in every mode (both low in ``func`` and ``mbist``, both high in
``shift``) and carry no timing arc in the views. Bits [59:48] of
``in_data`` are never used and have no arc either.

6 Supply and bumps
==================

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal
(0.63 V at SS). It takes its supply only from the bumps whose centres lie
over its outline, through its own M8 and M9 mesh, so the SoC grid above
M9 must leave those bumps to the block and connect nothing else to it.
The assumptions behind the block's IR-drop sign-off are given below
(*Sampler Power Grid*, sections 6 and 7).

.. table:: Supply assumptions

   ==========================================  ==================================================
   Item                                        Assumption or figure
   ==========================================  ==================================================
   Bump grid                                   50 um pitch, ``VDD`` and ``VSS`` alternating in
                                               both directions, 16 um square landing
   Bumps on the block                          22 to 36 over every phase of the grid
   Power in the busiest window, lanes counted  292 mW (run T9S)
   Static drop at the sign-off phase           1.69% on ``VDD``, 1.60% on ``VSS`` against 1.8% for
                                               the block (T9S)
   Worst static drop over 40 phases            1.72%, with the fewest bumps per region (run W1,
                                               on T8)
   ==========================================  ==================================================

The block's drop budget, 1.8% in the top and 0.6% in each lane at the
workload's power (3% in all at 1.25 times that power), is counted from
the bumps, which the analysis takes as ideal sources. Any drop in the
package and the SoC grid comes on top of it.

7 Test access
=============

The block has full scan with 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``. Chains 0 to 15 run through the lanes, four for each
lane in the order ``u_lane0`` to ``u_lane3``, with 915 or 916 flip-flops
each. Chains 16 to 18 hold the top's flip-flops on ``clk`` and chain 19
those on ``fab_clk``. The routed netlist holds 23,265 scan flip-flops, all
on a chain. The kit's scan flip-flop has only an inverting output, so a
chain returns its data inverted when it holds an odd number of
flip-flops. The synchronizer stages (22 flip-flops) are on no chain.

``test_mode`` must be high during shift and capture, which holds every
clock gate open, and low in functional operation. Both ends of every
chain are gated with ``scan_en``, so ``scan_out`` is low while
``scan_en`` is low.

The memory BIST runs March C- on the 28 memories, in the lanes and in the
bucket table at once. It is started by a rising ``mbist_start`` in
functional mode with no traffic on the streams, and raises ``mbist_done``
2,567 cycles of ``clk`` later. ``mbist_fail`` is high if any read
differed. Both are low after reset, fall when a run starts and hold until
the next start.

8 Estimates in the views
========================

The following figures are estimates, and the integrator's own margins
should allow for them.

.. table:: Estimated figures

   ===========================================  ===================================================
   Item                                         Estimate
   ===========================================  ===================================================
   Memory timing                                The kit's memories (``fakeram_256x128``,
                                                ``fakeregfile_128x64``, ``fakeregfile_64x64``) have a
                                                typical view only, timed with a 10% derate at every
                                                corner
   Memory power                                 Stated power at one access a cycle, 2.8 mW,
                                                1.9 mW and 1.2 mW, added to the Liberty's own
                                                clock-pin energy
   Derates in the views                         None. ``write_timing_model`` sets derates aside, so
                                                the SoC's own derates apply to the block's arcs
   Clock-to-output in the views                 The late value only, so output hold at the SoC
                                                cannot be timed from the views
   Clock-tree arcs                              Not the register arrival (section 4)
   ===========================================  ===================================================

9 Read-back check
=================

``scripts/integration_check.sh`` reads a level's LEF and Liberty into a
fresh OpenROAD session as an integrator would, one corner a session. It
fails when the abstract and the Liberty disagree on any pin, when a file
or a constraint cannot be read, or when a port misses its budget. It
builds a wrapper that instantiates the block with ports of the same
names, replays the level's func constraints at the wrapper (clocks,
uncertainties, derates, driving cell, load, case analysis and budgets),
and times every port from the Liberty alone. Constraints on the block's
own library cells (the memory derates) are not replayed, and the reset
ports are listed but not judged.

.. code-block:: sh

   scripts/integration_check.sh fps_top build/fps_top/results/asap7/fps_top/base \
     --reference "slow:clk=615.0 slow:fab_clk=168.0 typical:clk=470.9 \
                  typical:fab_clk=124.4 fast:clk=389.6 fast:fab_clk=99.8"

Without ``--reference`` the budgets count from the midpoint of the
Liberty's clock-tree arcs. The results on the views of L13 and T9 are
given below, as worst slack over the ports.

.. table:: Read-back check on the views of L13 and T9

   ========  ==================  ========  ==========  ==========  ======
   Level     Reference           Corner    Setup       Input hold  Result
   ========  ==================  ========  ==========  ==========  ======
   Lane      Arcs' midpoint      SS        +11.3 ps    +84.9 ps    pass
   Lane      Arcs' midpoint      TT, FF    +115.4 ps,  +71.5 ps,   pass
                                           +174.0 ps   +51.3 ps
   Lane      Stated arrival      SS        +63.0 ps    +136.6 ps   pass
   Lane      Stated arrival      TT, FF    +137.0 ps,  +93.2 ps,   pass
                                           +178.4 ps   +55.8 ps
   Top       Arcs' midpoint      SS        -124.1 ps   -78.1 ps    fail
   Top       Arcs' midpoint      TT, FF    +38.8 ps,   -80.6 ps,   fail
                                           +127.2 ps   -93.1 ps
   Top       Stated arrival      SS        +97.9 ps    +76.0 ps    pass
   Top       Stated arrival      TT, FF    +170.3 ps,  +48.2 ps,   pass
                                           +205.2 ps   +27.8 ps
   ========  ==================  ========  ==========  ==========  ======

The top passes only with the arrivals of section 4. From its clock-tree
arcs alone it reads ``out_data`` 124.1 ps over its budget at SS and the
hold of ``mbist_start`` and ``out_ready`` short by up to 93.1 ps at every
corner. The worst
ports with the stated arrivals are ``out_ready`` (setup, SS) and
``in_data`` (hold, FF). The check's bad inputs are listed in
``tests/cases/checks/README.rst``.

.. ============================================================================
.. power_grid.rst
.. Power grid of both levels and the bump map
.. ============================================================================

==========================
Sampler Power Grid
==========================

1 Design
========

The sampler has one supply pair, ``VDD`` and ``VSS``, and a grid at each
level. The lane partition ``fps_lane`` carries follow-pin rails on M1 and
M2 and straps on M5, and its M5 straps are its supply pins. The top level
``fps_top`` adds straps on M6 and M7 over the whole outline, a mesh on M8
and M9, and rails and M5 straps for its own cells in the center. Wherever a top M6 strap crosses a lane M5 strap of the same net,
a via array joins them. The M9 straps are the block's supply pins and lie
under the bumps.

Signals route on M1 to M5 in the lanes and on M2 to M7 at the top, so M8
and M9 carry power only. The far lanes' buses cross the near lanes on M6,
which sets the M6 straps (section 5.1). The bump landings set the M8 and
M9 straps (section 5.2).

The lane grid is drawn by ``flow/fps_lane/pdn.tcl`` and the top grid by
``flow/fps_top/pdn.tcl``. Every width and pitch below is what those scripts
draw. Pitches are given for one net, and the straps of the two nets
alternate at half that pitch unless a pair spacing is given.

2 Outline
=========

The block is a strip of four lanes, two channels and the center, one lane
high. The lanes ``u_lane0`` to ``u_lane3`` stand from west to east with
``u_lane2`` and ``u_lane3`` mirrored (MY), so that every lane has its pins
toward the center. The lane outline is read from the lane's LEF at each
run, and the die follows from it as in the following table, which gives
the figures for the lane outline of 108.486 um by 137.16 um.

.. table:: Outline of the top

   ==================================  ====================================  ============
   Item                                Rule                                  Size
   ==================================  ====================================  ============
   Lane                                LEF of the lane                       108.486 um
   Channel between two lanes           ``CHANNEL_WIDTH``                     10 um
   Center                              ``CENTER_WIDTH``                      104 um
   Core width                          Four lanes, two channels, center,     557.982 um
                                       rounded up to whole sites (0.054 um)
   Core height                         Lane height and 0.048 um, rounded up  137.43 um
                                       to whole rows (0.27 um)
   Die                                 Core and one row above and below      557.982 x
                                                                             137.97 um
   ==================================  ====================================  ============

The center holds the top's cells and the four bucket-table memories
(936 um2). It is sized for about 50% utilization over the lane height once
the clock tree is in. The latest synthesis of the top gives 37,738 cells in
5,387 um2, which puts the center at 44%, and the clock tree with its delay
buffers brings it to 54%. The width must be derived again when the
synthesized area moves by more than about 5%. The strip is 4.04 times as
long as it is high.

The core rounding adds one row so that a lane can snap up by one M4 pitch
onto the top's tracks. The extra row at each die edge keeps the rails of
the outermost rows inside the die, because pdngen drops vias that reach
beyond it (PDN-0195).

.. figure:: images/fps_top_floorplan.png
   :width: 100%

   The top after the grid, with M3 to M7 shown. The lanes' M5 is their own
   obstruction, and the table memories stand in the middle of the center.

3 Lane grid
===========

The lane grid is given in the following table. The core of the lane is
inset from its die by 1.08 um at the sides and 0.54 um at the top and
bottom.

.. table:: Lane grid

   ========  ===========================  ========  =========================================
   Layer     Use                          Width     Pitch and position
   ========  ===========================  ========  =========================================
   M1, M2    Follow-pin rails             0.018 um  Every row boundary
   M5        Straps, the lane's supply    0.120 um  5.4 um, ``VDD`` then ``VSS`` 0.072 um
             pins                                   apart, 0.3 um from the core edge
   ========  ===========================  ========  =========================================

The memories' supply pins are M4 bars across each macro, and every M5 strap
that crosses one drops a via onto it. The lane draws nothing above M5.

3.1 Supply pins of the abstract
-------------------------------

The lane's database and GDS give each M5 strap as one pin shape, 136 um
long. The abstract that the top reads gives it in pieces, one for each top
M6 strap of its net that crosses it, each centred on that crossing
(``flow/fps_lane/abstract_pins.tcl``, run in the views session only). The
metal is the same; only the pin shapes are cut.

The reason is how the top's IR analysis (OpenROAD's
``analyze_power_grid``, which the sign-off ``ir`` check runs) draws the
current of a hardened block: at the centre of each of its pin shapes.
With whole straps, each lane copy's current entered the top's grid at 20
points a net on one line across the lane's middle, and reached them
along 0.12 um of M5 from the V5 arrays nearest that line. In the lane,
the current enters each strap at every V5 array under a top M6 strap of
its net, every 5.4 um, so the pieces put the analysis's draw points where
the current enters. The M5 run from an array to the rails, up to 2.7 um,
then counts at neither level: at the lane's mean current per piece (about
0.18 mA) it is about 0.5 mV at most.

The top's M6 straps have their centres 1.35 um (``VSS``) and 4.05 um
(``VDD``) above the top's core edge, every 5.4 um, and every lane stands on
that core edge. A ``VDD`` piece therefore ends under a ``VSS`` strap and a
``VSS`` piece under a ``VDD`` strap, 2.7 um from the nearest array of its own
net, and a cut is made only where both pieces hold a whole M6 strap of
their net. The top's grid stage stops if any piece lacks an M5 to M6
array of its own net or if an array crosses a cut (section 8).

4 Top grid
==========

The top grid is given in the following table. Offsets count from the core
edge, which lies 0.27 um inside the die at the bottom. M5 is drawn only in
the center and the channels, because the lanes own M1 to M5 under their
outline. The rows, and with them the rails, stop 2 um short of every macro,
and the channels have none, since they carry only the far lanes' buses.

.. table:: Top grid

   ========  ===========================  ========  ========  ========  ==================
   Layer     Use                          Width     Pitch     Offset    Region
   ========  ===========================  ========  ========  ========  ==================
   M1, M2    Follow-pin rails             0.018 um  0.54 um   0         Center
   M5        Straps to the rails          0.120 um  2.70 um   0.30 um   Center, channels
   M5        Straps over the table        0.120 um  1.35 um   0.30 um   Table memories and
             memories                                                   a 2 um halo
   M6        Straps to the lanes          0.288 um  5.40 um   1.35 um   Whole core
   M7        Straps                       0.544 um  2.70 um   1.35 um   Whole core
   M8        Mesh                         1.600 um  6.00 um   1.50 um   Whole core
   M9        Mesh, block supply pins      1.600 um  6.00 um   1.50 um   Whole core
   ========  ===========================  ========  ========  ========  ==================

The vias are listed in the following table. The kit's deck wants 45 nm
between V6 cuts and 57 nm between V8 cuts, which pdngen's default arrays
do not keep, so those two connections have an explicit cut pitch.

.. table:: Grid vias

   ============  ============================================  ==============  ===============
   Connection    Where                                         Cut pitch       Array
   ============  ============================================  ==============  ===============
   M1 to M2      Along every rail                              Default         Rail length
   M2 to M5      Rail and strap crossings in the center        Default         Stacked
   M4 to M5      M5 straps over the table memories' M4 bars    Default         Kit via
   M5 to M6      Table M5 straps and core M6 straps            Default         1 x 2 bar cuts
   M5 to M6      Lane straps and center straps                 Default         1 x 2 bar cuts
   M6 to M7      Every crossing                                0.078 um        4 x 7
   M7 to M8      Every crossing                                Default         21 x 7
   M8 to M9      Every crossing                                0.114 um        14 x 14
   ============  ============================================  ==============  ===============

Over one lane there are about 500 via arrays from M6 to M5 on each net
(500 on ``VDD`` and 572 on ``VSS`` in the first layout), one at every
crossing of a top M6 strap with a lane M5 strap. The default arrays on V7
stand 0.078 um apart and keep the deck's spacing.

5 Strap sizes
=============

5.1 M6 and the lane crossings
-----------------------------

Every port of a far lane crosses the near lane, east to west on M6, and
reaches its pins through the channel. The lane has 322 signal pins, of
which ``lane_id`` is tied beside the lane, so about 320 nets cross each
near lane. M7 carries only their vertical jogs. The top blocks M1 to M4
over each lane from die edge to die edge, short of a 1 um band at the pin
edge, because the global router otherwise threads some of these nets
through the thin margins above and below the lane's obstruction.

Over a near lane, M6 has 2,143 tracks (137.16 um at 0.064 um). A strap
takes every track whose wire (0.032 um) would come within the wide-metal
spacing of 0.072 um, so a strap 0.288 um wide takes 0.464 um, or 7.25
tracks. The crossing buses take 15% of the tracks. The strap pitch is then
set so that the straps take no more than the buses, as in the following
table.

.. table:: M6 tracks over a near lane

   ==================  ==============  ==================  ===============
   M6 pitch per net    Straps          Tracks to straps    Straps and
                       (both nets)                         buses
   ==================  ==============  ==================  ===============
   2.7 um              101             34%                 49%
   5.4 um              51              17%                 32%
   10.8 um             25              9%                  24%
   ==================  ==============  ==================  ===============

A pitch of 5.4 um leaves two thirds of M6 free over a near lane. It also
matches the lane's M5 pitch, so every lane strap meets a top strap of its
net every 5.4 um, and the drop from a lane pin to the nearest M6 via stays
within 2.7 um of M5.

5.2 M8 and M9 under the bumps
-----------------------------

A bump is fed through the M9 straps under its 16 um landing (section 6),
and a bump on the die edge keeps only half of its landing, 8 um. Every
8 um along the die must therefore hold an M9 strap of each net, so the M9
pitch per net is at most 8 um. At 6 um, a full landing holds two or three
straps of each net and an edge landing at least one. The M8 mesh has the
same pitch, so that every landing also holds an M8 strap of each net and
the feed points can sit on M8 and M9 crossings.

Both meshes use straps 1.6 um wide, below the width at which the kit wants
two cuts (1.805 um) and the M8 limit of 2 um. Straps of 1 um or more with
a long parallel run need 1 um of spacing, and the straps stand 1.4 um
apart. Each mesh covers 53% of its layer.

5.3 M5 and M7
-------------

The top's M5 straps feed the rails of the center at the pitch of the stock
platform grid, and cross the table memories with one or
two straps of each net. The M7 straps, 0.544 um wide every 10.8 um, join
the M8 mesh to the M6 straps and take 13% of the M7 tracks.

6 Bump map
==========

The bumps stand on a 50 um grid with ``VDD`` and ``VSS`` alternating in
both directions, so that diagonal neighbors share a net. The block uses
only the bumps whose center lies on its die. A bump is a 16 um square
landing, clipped to the die at the edges.

The grid's phase is the offset of one bump from the die's lower left
corner, 0 to 50 um in each direction, together with the net of that bump.
``scripts/bump_map.py`` takes the strap map that the flow writes after the
grid (``2_4_floorplan_pdn.straps.json``) and lists, for each bump, the
crossings of its net's M9 and M8 straps inside its landing. These are the
feed points, written as ``[power]`` sources on M9 for sign-off. A full
landing has four to nine feed points.

The script's uses are listed in the following table.

.. table:: Bump map commands

   ============================================================  =======================================
   Command                                                       Output
   ============================================================  =======================================
   ``scripts/bump_map.py STRAPS --phase 15 20 --first VSS``      One map on standard output
   ``scripts/bump_map.py STRAPS --sweep DIR``                    Every map, and ``DIR/sweep.tsv`` with
                                                                 the bumps of each lane and the center
   ``scripts/bump_map.py STRAPS --check``                        Fails if any bump of any phase has no
                                                                 feed point, or a point off its landing
   ``scripts/bump_map.py STRAPS --phase X Y --first NET``        One map written to FILE, with a banner
   ``--output FILE``
   ``scripts/bump_map.py STRAPS --corner UM ...``                Feed points in one corner only (a bad
                                                                 input for the sweep's own check)
   ``scripts/bump_map.py --self-test``                           Fails if the built-in cases fail
   ============================================================  =======================================

A map is brought into sign-off as a second include of the top's
configuration, named by ``[vars]``. The sign-off phase's map is committed as
``signoff/fps_top.bumps.toml``, and the sweep selects each other phase with
``-D bumps=FILE``.

6.1 Phase sweep
---------------

Because the block is placed four times at offsets that are not known, the
phase is swept over one pitch in 5 um steps in both directions, with both
assignments of ``VDD`` and ``VSS``, which gives 200 maps. A shift of 50 um
swaps the nets, so the sweep covers every placement of the block on the
bump grid to within 5 um. Each map is analyzed, and the worst drop of each
lane copy and of the top over all maps is the sign-off figure.

On the outline of section 2 the sweep gives the bump counts in the
following table.

.. table:: Bumps over the sweep

   ==============================  ==========  ==========
   Region                          Fewest      Most
   ==============================  ==========  ==========
   Whole die                       22          36
   Each lane, per net              2           5
   Center, per net                 2           5
   Feed points in one map          158         247
   ==============================  ==========  ==========

7 IR drop budget
================

The limit is 3% static drop per rail at 1.25 times the power of the peak
workload. Static drop is linear in current, so this is 2.4% at the
workload's power. The drops of the two levels add, and the budget is
shared as in the following table.

.. table:: IR drop budget

   =====================================  ===================  ==============
   Level                                  At the workload's    At 1.25 times
                                          power
   =====================================  ===================  ==============
   Top, from the bumps to the lane pins   1.8%                 2.25%
   and the top's cells
   Lane, from its M5 pins to its cells    0.6%                 0.75%
   Total                                  2.4%                 3.0%
   =====================================  ===================  ==============

7.1 Power window
----------------

The power is taken over the busiest window of the peak workload, the scan
phase of an iteration that dispatches every bucket of a full cloud. The
bucket table, the bound test and all four lanes then run at once, and an
average over whole iterations would dilute the table and the bound test
about five-fold. The testbench prints this window in the workload run
(``+test=workload``) as ``scan_window_from_ns`` and ``scan_window_to_ns``.
It opens 8 cycles after the SAMPLE word that starts the second full
iteration and lasts 65 cycles, from 5,781.061 to 5,842.356 ns. Both levels
name these figures in their ``[power]`` settings, so every cell's activity
is counted in the window only.

The memories draw their stated power (2.8 mW for ``fakeram_256x128``,
1.9 mW for ``fakeregfile_128x64`` and 1.2 mW for ``fakeregfile_64x64``, each
at one access a cycle) scaled by their reads and writes a cycle in the
window, and never less than the stated power. The accesses are counted on
the RTL by ``scripts/macro_power.py``, which builds the testbench with a
monitor bound to every memory wrapper (``tb/power/``) and runs the workload
twice, first to read the window and then to count in it. The following
table gives the busiest instance of each master.

.. table:: Memory accesses in the window and macro power

   ======================  ========  =======  ========  ==========  ============
   Master                  Level     Reads a  Writes a  Accesses a  ``macro_mw``
                                     cycle    cycle     cycle
   ======================  ========  =======  ========  ==========  ============
   ``fakeram_256x128``     Lane      0.723    0         0.723       2.8 mW
   ``fakeregfile_128x64``  Lane      0.369    0.308     0.677       1.9 mW
   ``fakeregfile_64x64``   Top       0.292    0.138     0.431       1.2 mW
   ======================  ========  =======  ========  ==========  ============

No memory reaches one access a cycle, so each counts with its stated power
(for example 1.9 mW x max(1, 0.677) = 1.9 mW). Note that sign-off adds
``macro_mw`` to what the kit's Liberty gives the macro, which is 2.69 pJ a
cycle on every clock pin whether the memory is accessed or not. That is
3.0 mW for ``fakeram_256x128`` and 5.8 mW for each register file at
1.06 GHz, so every memory counts with the sum, which exceeds the stated
power by the Liberty's part.

In the workload the first table read comes 20 cycles after the SAMPLE
word, once the axis terms are ready, and the lanes' first read 26 cycles
after it. The window therefore holds 18 cycles in which the lanes do not
yet read. After its first rows the scan runs at the lanes' pace, one row
every four cycles, and takes about 230 cycles. Over that whole scan
(5,792.377 to 6,010.210 ns) the busiest instances make 0.974 accesses a
cycle (point memory), 0.961 (distance memory) and 0.506 (table), which
leaves the macro power unchanged.

7.2 Phase sweep
---------------

``scripts/ir_sweep.py`` runs the sign-off power and ir checks once for each
phase of section 6.1. It writes each phase's map with ``bump_map.py``
(``build/power/sweep/maps/``), after the landing check of that script, and
names it to sign-off with ``-D bumps=FILE``, which selects the second
include of the top's configuration. Each run writes to
``build/power/sweep/PHASE``. The drop of each lane copy is the largest drop
in the run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` within that
copy's outline, which the script reads from the database. The script
writes ``sweep.tsv`` and ``summary.txt`` with the worst phase of each net
and copy, and exits with 1 when any phase exceeds the limit or cannot be
analyzed.

Sign-off keeps no result from one run to the next, so every phase repeats
the gate-level workload simulation, the extraction and the power analysis
before its ir check. One phase of the lane takes 4 min 50 s with four
threads, of which the power check takes 3 min 20 s. Each lane copy counts
with the power of the lane's own sign-off run on the same GDS, so the lane
is signed off before the sweep, and a phase whose report does not say so
fails. The commands are listed in the following table.

.. table:: Power and sweep commands

   =============================================  ==================================  ================================
   Command                                        Options                             Output
   =============================================  ==================================  ================================
   ``scripts/macro_power.py``                     None                                Accesses of every memory in the
                                                                                      window, and ``macro_mw`` of each
                                                                                      master
   ``scripts/ir_sweep.py signoff/fps_top.toml``   ``--straps STRAPS --define bumps``  Every phase, four at a time
                                                  ``--parallel 4``
   ``scripts/ir_sweep.py signoff/fps_top.toml``   ``--straps STRAPS --define bumps``  One phase
                                                  ``--phase 15 20 VSS``
   ``scripts/ir_sweep.py signoff/fps_top.toml``   ``--straps STRAPS --define bumps``  The phases with the fewest bumps
                                                  ``--fewest-bumps``                  of a net in some lane copy or
                                                                                      the center
   ``scripts/ir_sweep.py signoff/fps_lane.toml``  None                                The lane, fed over its own pins
   =============================================  ==================================  ================================

8 Checks
========

The flow stops on the faults in the following table.

.. table:: Grid checks

   ======================  =====================================================================
   Step                    Fault
   ======================  =====================================================================
   Macro placement         A lane or table memory is not fixed, leaves the die, lies off the
                           manufacturing grid, overlaps another macro or has M4 pins off the
                           M4 tracks. A lane is out of order, has the wrong orientation, does
                           not span the core height within one row, or has a signal pin away
                           from its center-facing edge. A channel is wider than 10 um. A table
                           memory leaves the center or turns its pins away from the bound test.
   Power grid              A supply pin is on no net or on the wrong one, or a supply net of
                           the fixed instances is not in one piece. A piece of a lane's
                           supply pin has no M5 to M6 array of its net, or an array crosses
                           the cut between two pieces.
   Detailed placement      As at the power grid, with every placed cell counted.
   ======================  =====================================================================

The bump script's check is run on the strap map of each floorplan. A copy
of the map that keeps every third M9 strap, 18 um apart for each net,
failed it with 784 landings without a feed point over the sweep, and the
script's own cases passed.

9 Status
========

9.1 Grid and global route
-------------------------

The top has been run from synthesis through a global route on the current
top RTL and on the lane's LEF and Liberty views, which the lane flow writes
from its placed database. The grid passed the checks of section 8 there.
The route was run without timing repair, because the lane's placed views
carry an unbuffered clock (1.59 ns of clock latency inside the lane) that
sets the top's timing at the lane ports until the lane has a clock tree.
The figures in the following table rest on those views and are estimates.

.. table:: First global route

   ================================================  ==========================
   Figure                                            Value
   ================================================  ==========================
   Overflow, M2 to M7                                0
   Nets across the middle of ``u_lane1`` on M6       318 of 1,776 free tracks
   Nets across the middle of ``u_lane2`` on M6       318 of 1,776 free tracks
   Mean M6 usage of the gcells over a near lane      88.9%
   Mean M6 usage of the gcells over a far lane       74.1%
   Gcells over 100% on M6 or M7                      0
   ================================================  ==========================

The gcell usage counts the tracks that the straps and the router's 25%
derating take, which is most of the far-lane figure.

.. figure:: images/fps_top_placement.png
   :width: 100%

   The top after detailed placement.

9.2 IR drop
-----------

The lane has been analyzed on its first routed database, fed over its own
M5 pins, with the power window and macro power of section 7.1, in one run
of ``scripts/ir_sweep.py`` on the lane's configuration. The results are
given in the following table.

.. table:: Lane drop on its first routed database

   ==============================================  ===============================
   Figure                                          Value
   ==============================================  ===============================
   Lane power in the window                        60.45 mW, of which 42.89 mW in
                                                   the macros
   Lane power over the whole workload, without     36.43 mW
   ``macro_mw``
   ``VDD`` drop                                    0.80% (5.59 mV) at
                                                   ``clkbuf_leaf_6_clk_regs``
   ``VSS`` drop                                    0.90% (6.27 mV) at
                                                   ``clkbuf_2_0_0_clk_regs``
   Instances above 0.6%, ``VDD`` and ``VSS``       10 and 15
   Median drop of all instances                    0.03%
   ==============================================  ===============================

The lane exceeds its share of 0.6% in three spots: around the two clock
buffers named in the table, at (62.5, 99.1) um and (90.5, 53.5) um, and at
(56.5, 31.9) um. The second spot lies at the west end of rows that start
beside the east point memory. Of the 79,260 instances, 77 on ``VDD`` and 70
on ``VSS`` exceed 0.4%.

The same run with the lane fed at one point of each net in its lower left
corner (``tests/cases/power/fps_lane_one_corner.toml``) gave 816% and
784%, and the script failed it as expected. The map with every third M9
strap (``tests/cases/power/fps_top_sparse_straps.json``) was refused by
the landing check before any run.

The top was first analyzed on the routed database of run T4, in the
sign-off tool's ``ir`` check at the phase of ``signoff/fps_top.bumps.toml``
(20 um, 40 um, ``VSS`` on the first bump). At this level the lanes draw
only what their Liberty views state, which is nothing, so the figures
cover the top's own cells and the table memories. The results are given
in the following table.

.. table:: Top drop on its first routed database (run T4)

   ==============================================  ===============================
   Figure                                          Value
   ==============================================  ===============================
   Top power in the window                         44.2 mW
   ``VDD`` drop                                    2.70% (18.9 mV) at table
                                                   memory 0
   ``VSS`` drop                                    3.25% (22.7 mV) at table
                                                   memory 3
   Worst standard cell, ``VDD`` and ``VSS``        1.81% and 2.04%, clock buffers
   Instance pins above 1%, ``VDD``                 13,307 of 93,861, all in the
                                                   center
   ==============================================  ===============================

Both rails fail the top's share of 1.8%. The four table memories are the
four worst points of each rail, 0.5 to 1.2 points above the cells around
them. Each memory's current enters through the few M5 straps that cross
its M4 supply bars, one via array at each crossing. The center's cells
peak at about 2%. The center draws 44.2 mW on about 104 by 137 um, which is
3.1 W/mm2. The grid has not been changed for this yet.

Trial grids were put on a copy of the T4 database with ``pdngen`` (its
signal wires kept, so only the drop means anything) and analyzed by the
same check at the same power. The results are given in the following
table.

.. table:: Trial grids on the T4 database

   ==========================================================  ========  ========
   Grid                                                        ``VDD``   ``VSS``
   ==========================================================  ========  ========
   As built                                                    2.70%     3.25%
   M7 at 5.4 um                                                2.54%     3.01%
   M5 at 1.35 um over the table memories, joined to M6         2.24%     1.98%
   Both of the above                                           1.81%     1.83%
   Both, and M5 at 2.7 um over the center                      1.80%     1.52%
   Table M5 as above, M7 at 2.7 um                             1.56%     1.68%
   Table M5 as above, M7 at 2.7 um, M5 at 2.7 um               1.55%     1.35%
   ==========================================================  ========  ========

Two further trials with M7 straps 1 um wide read 1.55% to 1.70%, but the
kit's M7 width table ends at 0.544 um, so those grids are not buildable.
The last row meets the share at this phase with 0.25 points to spare. It
is the grid of section 4 from run T7 on; the first grid had M5 at 5.4 um,
M7 at 10.8 um and no straps of the table's own. On the routed top of run T7
(sign-off run T7S, same phase) the grid read 1.56% on ``VDD`` at table
memory 0 and 1.32% on ``VSS`` at table memory 1, within 0.01 and 0.03
points of the trial. That run counted the lanes at nothing, since
the lane's own run had not yet given its power. Run T7bS counted each
lane copy at the 61.72 mW of run S5 and read 3.27% on ``VDD`` at
``u_lane0`` and 5.82% on ``VSS`` at ``u_lane3``: the lanes draw about
five times the center's power, and their current enters their M5 pins
only from the top's M6 straps. The grid over the lanes is the next change.

Trial grids were put on copies of the T7b database with ``pdngen`` (the
grid ripped up and rebuilt, signal wires kept) and analyzed by the
sign-off tool's ``power`` and ``ir`` checks with the lanes' power counted.
A copy rebuilt with the grid as it stands read the same figures as T7bS,
so the method reproduces the run. The results are given in the following
table.

.. table:: Trial grids on the T7b database, lanes counted

   ====================================================  ========  ========
   Grid                                                  ``VDD``   ``VSS``
   ====================================================  ========  ========
   As built (M6 0.288 um at 5.4 um)                      3.27%     5.82%
   M6 0.288 um at 2.7 um                                 3.70%     3.29%
   M6 0.576 um at 2.7 um                                 3.54%     2.72%
   ====================================================  ========  ========

Denser M6 helps ``VSS`` but not ``VDD``, whose worst point moves between
the lane copies and stays above 3.5%. Neither trial met 1.8%.

The cause was the way the analysis draws a hardened block's current: at
the centre of each pin shape of its abstract. Each lane copy's 61.7 mW
entered at the middle of its 20 whole straps a net, on one line across
the lane, and reached it along 0.12 um of M5 from the V5 arrays nearest
that line, so the figures depended on where the nearest M6 strap of each
net crossed that line. Since this change the abstract cuts each strap into
pieces, one for each M6 crossing of its net (section 3.1). The top of run
T8, built on the rebuilt lane L9r with the same grid as T7, read with the
lanes counted at the 61.81 mW of their own run S6 (sign-off ``--only
power,ir``, run T8I, at the phase of ``signoff/fps_top.bumps.toml``):

.. table:: Top drop with the lane pins in pieces (run T8I)

   ==============================================  ===============================
   Figure                                          Value
   ==============================================  ===============================
   Power in the window, lanes counted              292 mW
   ``VDD`` drop                                    1.69% (11.8 mV) at table
                                                   memory 0
   ``VSS`` drop                                    1.42% (9.94 mV) at table
                                                   memory 1
   ==============================================  ===============================

Both rails meet the top's share of 1.8%. The worst points are the table
memories again, as on run T7S without the lanes' power.

9.3 Phase sweep
---------------

The sweep has been run on T8 for the 40 phases that give some lane copy
or the center its fewest bumps of a net (``scripts/ir_sweep.py
--fewest-bumps``, run W1): every x phase with the y phase at 40 or 45 um,
where only two bump rows fall on the die, and both nets first. The other
160 phases were not analyzed. The results are given in the following
table.

.. table:: Worst drop over the 40 phases of run W1

   ======================  =========  =========  ==============================
   Region                  ``VDD``    ``VSS``    Phase of the worse rail
   ======================  =========  =========  ==============================
   Top, any point          1.720%     1.562%     40 um, 40 um, ``VSS`` first
   ``u_lane0`` pins        0.987%     0.582%     45 um, 45 um, ``VDD`` first
   ``u_lane1`` pins        0.992%     0.561%     45 um, 45 um, ``VDD`` first
   ``u_lane2`` pins        0.979%     0.616%     10 um, 40 um, ``VSS`` first
   ``u_lane3`` pins        0.919%     0.690%     10 um, 40 um, ``VSS`` first
   ======================  =========  =========  ==============================

Every phase stays within the top's share of 1.8%, the worst with 0.08
points to spare; the worst points are the table memories. The script's
own verdict failed every phase, on a pending row of the top's drop that
no longer failed and was removed afterwards (runs/rebuild_t8.rst).

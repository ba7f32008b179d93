.. ============================================================================
.. power_grid.rst
.. Power grid of both levels and the bump map
.. ============================================================================

==========================
Sampler Power Grid
==========================

1 Design
========

The sampler has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal,
and a grid at each level. The lane partition ``fps_lane`` carries
follow-pin rails on M1 and M2 and straps on M5, and its M5 straps are its
supply pins. The top level ``fps_top`` adds straps on M6 and M7 over the
whole outline, a mesh on M8 and M9, and rails and M5 straps for its own
cells in the center. Wherever a top M6 strap crosses a lane M5 strap of
the same net, a via array joins them. The M9 straps are the block's supply pins and lie under
the bumps.

Signals route on M1 to M5 in the lanes and on M2 to M7 at the top, so M8
and M9 carry power only. The far lanes' buses cross the near lanes on M6,
which sets the M6 straps (section 5.1). The bump landings set the M8 and
M9 straps (section 5.2).

The lane grid is drawn by ``flow/fps_lane/pdn.tcl`` and the top grid by
``flow/fps_top/pdn.tcl``. Every width, pitch and offset below is what those
scripts draw. Pitches are given for one net, and the straps of the two nets
alternate at half that pitch unless a pair spacing is given.

The static drop of the two levels together must stay within 2.4% of the
supply at the workload's power (section 7). Every power and drop figure in
this document rests on the memories' stated power and on their Liberty
models, which exist at the typical corner only, so every such figure is an
estimate.

2 Outline
=========

The block is a strip of four lanes, two channels and the center, one lane
high. The lanes ``u_lane0`` to ``u_lane3`` stand from west to east with
``u_lane2`` and ``u_lane3`` mirrored (MY), so that every lane has its pins
toward the center. The lane outline is read from the lane's LEF at each
run, and the die follows from it by the rules of the following table.

.. table:: Outline of the top

   ==================================  ====================================  ==============
   Item                                Rule                                  Size
   ==================================  ====================================  ==============
   Lane                                LEF of the lane                       114.156 x
                                                                             142.56 um
   Channel between two lanes           ``CHANNEL_WIDTH``                     10 um
   Center                              ``CENTER_WIDTH``                      104 um
   Core width                          Four lanes, two channels, center,     580.662 um
                                       rounded up to whole sites (0.054 um)
   Core height                         Lane height and 0.048 um, rounded up  142.83 um
                                       to whole rows (0.27 um)
   Die                                 Core and one row above and below      580.662 x
                                                                             143.37 um
   ==================================  ====================================  ==============

The block is 4.05 times as long as it is high, within 2% of 4:1. A
center of 96.8 um would have made it exactly 4:1, but the top's first
global route ended with congestion there (run T11, *Lane Partition
Floorplan*, section 10). The center holds the top's cells and the four
bucket-table memories (936 um2), 6,029 um2 of cells at placement (run
T12).

The core rounding adds one row so that a lane can snap up by one M4 pitch
onto the top's tracks. The extra row at each die edge keeps the rails of
the outermost rows inside the die, because pdngen drops vias that reach
beyond it (PDN-0195).

The lane was 108.486 um by 137.16 um in every run up to T9, with a center
of 104 um and a die of 557.982 um by 137.97 um. The runs on the current
outline are pending, so every run figure in this document is from the
earlier outline, and the document says so where a figure depends on it.

.. figure:: images/fps_top_floorplan.png
   :width: 100%

   The top after the grid on the earlier outline, with M3 to M7 shown. The
   lanes' M5 is their own obstruction, and the table memories stand in the
   middle of the center.

3 Lane grid
===========

The lane grid is given in the following table. The core of the lane is
inset from its die by 1.08 um at the sides and 0.54 um at the top and
bottom. Offsets count from the core's west edge.

.. table:: Lane grid

   ========  ===========================  ========  ========  ==================================
   Layer     Use                          Width     Pitch     Position
   ========  ===========================  ========  ========  ==================================
   M1, M2    Follow-pin rails             0.018 um  0.54 um   Every row boundary
   M5        Straps, the lane's supply    0.120 um  5.4 um    ``VDD`` from 0.300 um, ``VSS``
             pins                                             from 0.492 um (0.072 um apart)
   ========  ===========================  ========  ========  ==================================

The lane's vias are listed in the following table. The memories' supply
pins are M4 bars across each macro, and every M5 strap that crosses one
drops a via onto it. The rows stop 2.16 um short of every memory.

.. table:: Lane vias

   ============  ============================================  ===============
   Connection    Where                                         Array
   ============  ============================================  ===============
   M1 to M2      Along every rail                              Rail length
   M2 to M5      Every crossing of a rail and a strap          Stacked,
                                                               default
   M4 to M5      Every crossing of a strap and a memory bar    Kit via
   ============  ============================================  ===============

The straps run the height of the core and take 0.312 um of every 5.4 um,
about 6% of the M5 tracks, which are also the only way across a memory.
The 108.486 um lane had 20 strap pairs, 136.08 um long. The lane draws
nothing above M5.

3.1 Supply pins of the abstract
-------------------------------

The lane's database and GDS give each M5 strap as one pin shape, the
length of the core. The abstract that the top reads gives it in pieces,
one for each top M6 strap of its net that crosses it, each centred on that
crossing (``flow/fps_lane/abstract_pins.tcl``, run in the views session
only). The metal is the same. Only the pin shapes are cut.

The reason is how the top's IR analysis (OpenROAD's
``analyze_power_grid``, which the sign-off ``ir`` check runs) draws the
current of a hardened block: at the centre of each of its pin shapes.
With whole straps, each lane copy's current entered the top's grid at 20
points a net on one line across the lane's middle, and reached them
along 0.12 um of M5 from the V5 arrays nearest that line. In the lane,
the current enters each strap at every V5 array under a top M6 strap of
its net, every 5.4 um, so the pieces put the analysis's draw points where
the current enters. The M5 run from an array to the rails, up to 2.7 um,
then counts at neither level. At the lane's mean current per piece (about
0.18 mA) it is about 0.5 mV at most.

The top's M6 straps have their centres 1.35 um (``VSS``) and 4.05 um
(``VDD``) above the top's core edge, every 5.4 um, and every lane stands on
that core edge. A ``VDD`` piece therefore ends under a ``VSS`` strap and a
``VSS`` piece under a ``VDD`` strap, 2.7 um from the nearest array of its own
net, and a cut is made only where both pieces hold a whole M6 strap of
their net. On the earlier outline the four copies had 4,080 pieces in all.
The top's grid stage stops if any piece lacks an M5 to M6 array of its own
net or if an array crosses a cut (section 8).

4 Top grid
==========

The top grid is given in the following table. Offsets count from the core
edge, which lies one row (0.27 um) inside the die at the bottom. M5 is
drawn only in the center and the channels, because the lanes own M1 to M5
under their outline. The rows, and with them the rails, stop 2 um short of
every macro, and the channels have none, since they carry only the far
lanes' buses.

.. table:: Top grid

   ========  ===========================  ========  ========  ========  ========  ==================
   Layer     Use                          Width     Pitch     Spacing   Offset    Region
   ========  ===========================  ========  ========  ========  ========  ==================
   M1, M2    Follow-pin rails             0.018 um  0.54 um   None      0         Center
   M5        Straps to the rails          0.120 um  2.70 um   1.230 um  0.300 um  Center, channels
   M5        Straps over the table        0.120 um  1.35 um   0.555 um  0.300 um  Table memories and
             memories                                                             a 2 um halo
   M6        Straps to the lanes          0.288 um  5.40 um   2.412 um  1.350 um  Whole core
   M7        Straps                       0.544 um  2.70 um   0.806 um  1.350 um  Whole core
   M8        Mesh                         1.600 um  6.00 um   1.400 um  1.500 um  Whole core
   M9        Mesh, block supply pins      1.600 um  6.00 um   1.400 um  1.500 um  Whole core
   ========  ===========================  ========  ========  ========  ========  ==================

The vias are listed in the following table. The kit's deck wants 45 nm
between V6 cuts and 57 nm between V8 cuts, which pdngen's default arrays
do not keep, so those two connections have an explicit cut pitch.

.. table:: Top vias

   ============  ============================================  ==============  ===============
   Connection    Where                                         Cut pitch       Array
   ============  ============================================  ==============  ===============
   M1 to M2      Along every rail                              Default         Rail length
   M2 to M5      Rail and strap crossings in the center        Default         Stacked
   M4 to M5      Table M5 straps over the memories' M4 bars    Default         Kit via
   M5 to M6      Table M5 straps and core M6 straps            Default         1 x 2 bar cuts
   M5 to M6      Lane pins and core M6 straps                  Default         1 x 2 bar cuts
   M6 to M7      Every crossing                                0.078 um        4 x 7
   M7 to M8      Every crossing                                Default         21 x 7
   M8 to M9      Every crossing                                0.114 um        14 x 14
   ============  ============================================  ==============  ===============

The default arrays on V7 stand 0.078 um apart and keep the deck's spacing.

4.1 Connection to the lanes
---------------------------

The top treats the lane as a macro with a grid of its own (``lane`` in
``flow/fps_top/pdn.tcl``), which has no halo and only the M5 to M6
connection. pdngen therefore drops an array at every crossing of a core M6
strap with a lane pin of the same net, and draws no M5 of its own over a
lane. A lane strap meets an M6 strap of its net every 5.4 um along its
length, and each M6 strap crosses every lane strap of its net, so a lane
copy is fed at a regular lattice of about 5.4 um by 5.4 um on each net.
Over one lane of the earlier outline there were about 500 arrays on each
net (500 on ``VDD`` and 572 on ``VSS`` in the first layout).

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

Over a near lane of the current outline, M6 has 2,227 tracks (142.56 um at
0.064 um). A strap takes every track whose wire (0.032 um) would come
within the wide-metal spacing of 0.072 um, so a strap 0.288 um wide takes
0.464 um, or 7.25 tracks. The crossing buses take 14% of the tracks. The
strap pitch is then set so that the straps take no more than the buses, as
in the following table.

.. table:: M6 tracks over a near lane

   ==================  ==============  ==================  ===============
   M6 pitch per net    Straps          Tracks to straps    Straps and
                       (both nets)                         buses
   ==================  ==============  ==================  ===============
   2.7 um              106             35%                 49%
   5.4 um              53              17%                 32%
   10.8 um             26              8%                  23%
   ==================  ==============  ==================  ===============

A pitch of 5.4 um leaves two thirds of M6 free over a near lane. It also
matches the lane's M5 pitch, so every lane strap meets a top strap of its
net every 5.4 um, and the drop from a lane pin to the nearest M6 via stays
within 2.7 um of M5. On the earlier outline (2,143 tracks) the same rule
gave 51 straps, 17% of the tracks to straps and 32% with the buses.

Denser M6 was tried on the routed top of run T7b with the lanes' power
counted (section 9.2). At 2.7 um it lowered ``VSS`` but not ``VDD``, and
neither trial met the top's share. The cause lay in the lane's pin shapes
(section 3.1), and with the pins in pieces the pitch of 5.4 um met the
share (run T8I).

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

The top's M5 straps feed the rails of the center every 2.7 um a net, and
over each table memory every 1.35 um, joined to the memory's M4 bars
below and to the core M6 straps above. The M7 straps, 0.544 um wide every
2.7 um a net, join the M8 mesh to the M6 straps. By the rule of section 5.1
each takes 11.25 M7 tracks (0.064 um), so about half of M7 is taken. The
far lanes' buses use M7 only for their vertical jogs (1,148 um of M7 wire
against 92,683 um of M6 in run T9S2). The kit's M7 width table ends at
0.544 um. Section 9.2 gives the trials that set these pitches.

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
``signoff/fps_top.bumps.toml``: 40 um, 45 um, with ``VDD`` on the first
bump, the worst phase of sweep W3 on top T18 (section 9.4); before it,
10 um, 45 um with ``VSS`` first, the worst of W2 on T12. The sweep selects
each other phase with ``-D bumps=FILE``.

6.1 Phase sweep
---------------

Because the block is placed four times at offsets that are not known, the
phase is swept over one pitch in 5 um steps in both directions, with both
assignments of ``VDD`` and ``VSS``, which gives 200 maps. A shift of 50 um
swaps the nets, so the sweep covers every placement of the block on the
bump grid to within 5 um. Each map is analyzed, and the worst drop of each
lane copy and of the top over all maps is the sign-off figure.

The bump counts over the sweep are given in the following table. The
counts of the current outline follow from the die and the regions of
section 2 by the script's own placement of the bumps. The feed points
were counted in the 200 maps of run W4 on T18.

.. table:: Bumps over the sweep

   ==============================  ==================  ==================
   Region                          Current outline     Run T9 (557.982 um
                                                       die)
   ==============================  ==================  ==================
   Whole die                       22 to 36            22 to 36
   Each lane, per net              2 to 5              2 to 5
   Center, per net                 2 to 3              2 to 5
   Feed points in one map          158 to 256          158 to 247
   ==============================  ==================  ==================

The center of 104 um holds two or three bump columns, depending on the
phase. The sign-off phase is the worst phase of run W4 (section 9.6).

6.2 Worst phase
---------------

The sweep of run W1 on T8 analyzed the 40 phases that give some lane copy
or the center its fewest bumps of a net (section 9.3). Its worst phase for
the top was 40 um, 40 um, with ``VSS`` on the first bump, at 1.720% on
``VDD``. The worst phases for the lane pins were 45 um, 45 um with ``VDD``
first (``u_lane0`` and ``u_lane1``, 0.99% on ``VDD``) and 10 um, 40 um with
``VSS`` first (``u_lane2`` and ``u_lane3``). W1 analyzed only the y phases of
40 and 45 um, where two bump rows fell on the 137.97 um die. On the
current die of 143.37 um only the y phase of 45 um leaves two rows.

On top T18 at the current outline, all 200 phases (run W4) put the worst
drop at 40 um, 45 um with ``VDD`` first, 1.675% on ``VDD``, which is the
sign-off phase (section 9.6).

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
   Top, from the bumps to the lane pins   1.8% (12.6 mV)       2.25%
   and the top's cells
   Lane, from its M5 pins to its cells    0.6% (4.2 mV)        0.75%
   Total                                  2.4% (16.8 mV)       3.0%
   =====================================  ===================  ==============

The shares are the sign-off limits of the two levels (``ir_drop_pct`` in
each level's limits file). The requirement itself is the total for every
cell of every lane copy. ``scripts/ir_copies.py`` adds the top's drop at
each copy's pins to the lane's own worst drop and checks the sum against
2.4% (section 7.4).

7.1 Power window
----------------

The power is taken over the busiest window of the peak workload, the scan
phase of an iteration that dispatches every bucket of a full cloud. The
bucket table, the bound test and all four lanes then run at once, and an
average over whole iterations would dilute the table and the bound test
about five-fold. The testbench prints this window in the workload run
(``+test=workload``) as ``scan_window_from_ns`` and ``scan_window_to_ns``.
It opens 8 cycles after the SAMPLE word that starts the second full
iteration and lasts 65 cycles (61.295 ns at 0.943 ns), from 5,781.061 to
5,842.356 ns. Both levels name these figures in their ``[power]``
settings, so every cell's activity is counted in the window only.

In the workload the first table read comes 20 cycles after the SAMPLE
word, once the axis terms are ready, and the lanes' first read 26 cycles
after it. The window therefore holds 18 cycles in which the lanes do not
yet read. After its first rows the scan runs at the lanes' pace, one row
every four cycles, and takes about 230 cycles. Over that whole scan
(5,792.377 to 6,010.210 ns) the busiest instances make 0.974 accesses a
cycle (point memory), 0.961 (distance memory) and 0.506 (table), which
leaves the macro power of section 7.2 unchanged.

7.2 Macro power
---------------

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
(for example 1.9 mW x max(1, 0.677) = 1.9 mW). Sign-off adds ``macro_mw``
to what the kit's Liberty gives the macro, which is 2.69 pJ a cycle on
every clock pin whether the memory is accessed or not. Every memory
therefore counts with more than its stated power. The power of the runs of
section 9.4 is made up as in the following table (estimates).

.. table:: Power in the window, runs S10 and T9S2 (estimates)

   ===============================================  =============================================
   Item                                             Power
   ===============================================  =============================================
   Lane memories, stated (run S10)                  2 x 2.8 + 4 x 1.9 = 13.2 mW
   Lane memories, Liberty (run S10)                 42.88 - 13.2 = 29.68 mW
   Lane cells (run S10)                             61.78 - 42.88 = 18.90 mW
   Lane, total (run S10)                            61.78 mW
   Four lane copies (run T9S2)                      4 x 61.78 = 247.12 mW
   Table memories (run T9S2)                        275.34 - 247.12 = 28.22 mW, of which
                                                    4 x 1.2 = 4.8 mW stated
   Top cells (run T9S2)                             292.07 - 275.34 = 16.73 mW
   Block, total (run T9S2)                          292.07 mW
   ===============================================  =============================================

The memories draw 68% of the block's power in the window (4 x 42.88 mW
in the lanes and 28.22 mW in the table), so the drop figures rest mostly
on the memory models.

7.3 Phase sweep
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
fails.

7.4 Drop per lane copy
----------------------

The top's voltage file holds one node for each lane copy and net, listed
under the copy's own name (for example ``u_lane0,VDD,...``) inside the
copy's outline. It is the only node there, since the top has no cells over
a lane. The copy's drop at its pins is the drop of that node, which is
what ``ir_sweep.py`` reads as the largest drop within the outline.

``scripts/ir_copies.py`` takes the output folders of a top run and of the
lane run whose power that top run counted. It reads both reports with the
sweep script's own reader, adds the lane's own worst drop of each rail to
the top's drop at each copy's pins, and compares the sum with 2.4%, which
it gives also at 1.25 times the power against 3%. The script fails on a
row over the allowance and on any of the following faults:

- A missing or unparsable report, or a report without ``drop/VDD`` or
  ``drop/VSS`` in its ir check.
- A copy without its own node in the top's voltage file.
- A top run that does not count the copies with the power of that lane
  run, or a lane run of another outline than the copies.
- A lane run of another master, or at another supply.

The sum is pessimistic where the lane's worst cell does not lie under the
copy's worst pins. It is not a bound where the pins of one copy differ,
because the analysis gives a copy one voltage per net, and the lane's own
run holds every pin at the ideal supply.

7.5 Drop maps
-------------

``scripts/ir_map.py`` draws one picture a rail from a sign-off run's own ir
check. It shows the drop of every pin node in ``ir/NET.voltage.csv``,
binned into cells of 2 pixels that show the worst node in them, with the
macros and hardened blocks in the colour of their own supply node. The scale runs
from 0 to the larger of the worst drop and the level's limit, in mV and
in % of the supply, and the limit is marked on it. The worst node is
marked on the map and named with its drop and location in the title,
together with the run name given on the command line. The die and the
macro outlines come from the run's ``layout/final.odb``. The script fails
on a missing or unparsable report or voltage file, on a node off the die,
and when the voltage file's worst drop is not the report's.

7.6 Commands
------------

The power and drop commands are listed in the following table. ``RUN``
is the output folder of a sign-off run, and ``STRAPS`` the strap map of
section 6.

.. table:: Power and drop commands

   ==============================================  ==================================  ================================
   Command                                         Options                             Output
   ==============================================  ==================================  ================================
   ``scripts/macro_power.py``                      None                                Accesses of every memory in the
                                                                                       window, and ``macro_mw`` of each
                                                                                       master
   ``scripts/ir_sweep.py signoff/fps_top.toml``    ``--straps STRAPS --define bumps``  Every phase, four at a time
                                                   ``--parallel 4``
   ``scripts/ir_sweep.py signoff/fps_top.toml``    ``--straps STRAPS --define bumps``  One phase
                                                   ``--phase 15 20 VSS``
   ``scripts/ir_sweep.py signoff/fps_top.toml``    ``--straps STRAPS --define bumps``  The phases with the fewest bumps
                                                   ``--fewest-bumps``                  of a net in some lane copy or
                                                                                       the center
   ``scripts/ir_sweep.py signoff/fps_lane.toml``   None                                The lane, fed over its own pins
   ``scripts/ir_copies.py TOP_RUN LANE_RUN``       ``--limit 3.0 --scale 1.25``        Drop of each lane copy and rail,
                                                   (the defaults)                      both levels added, against 2.4%
   ``scripts/ir_map.py RUN``                       ``--name NAME --out DIR``           ``DIR/ir_LEVEL_vdd.png`` and
                                                                                       ``DIR/ir_LEVEL_vss.png``
   ==============================================  ==================================  ================================

The bad inputs of these scripts and the failures they gave are listed in
*Bad Inputs of the IR Scripts* (``tests/cases/power/``).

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
script's own cases passed. The strap map of run T9 passed it with no
error.

9 Status
========

Sections 9.1 to 9.3 give runs on the earlier outline (lane 108.486 um by
137.16 um, die 557.982 um by 137.97 um). Section 9.4 and the phase sweep
W2 of section 9.5 are from the current outline, runs S14 (lane L17e) and
T12S (top T12).

9.1 Grid and global route
-------------------------

The top was first run from synthesis through a global route on the lane's
LEF and Liberty views written from its placed database. The grid passed
the checks of section 8 there. The route was run without timing repair,
because the lane's placed views carried an unbuffered clock (1.59 ns of
clock latency inside the lane) that set the top's timing at the lane
ports until the lane had a clock tree. The figures in the following table
rest on those views and are estimates.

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

   The top after detailed placement, on the earlier outline.

9.2 IR drop
-----------

The lane was first analyzed on its first routed database, fed over its own
M5 pins, with the power window and macro power of sections 7.1 and 7.2, in
one run of ``scripts/ir_sweep.py`` on the lane's configuration. The results
are given in the following table (estimates).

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

The lane exceeded its share of 0.6% in three spots: around the two clock
buffers named in the table, at (62.5, 99.1) um and (90.5, 53.5) um, and at
(56.5, 31.9) um. The second spot lies at the west end of rows that start
beside the east point memory. Of the 79,260 instances, 77 on ``VDD`` and 70
on ``VSS`` exceeded 0.4%.

The same run with the lane fed at one point of each net in its lower left
corner (``tests/cases/power/fps_lane_one_corner.toml``) gave 816% and
784%, and the script failed it as expected. The map with every third M9
strap (``tests/cases/power/fps_top_sparse_straps.json``) was refused by
the landing check before any run.

The top was first analyzed on the routed database of run T4, in the
sign-off tool's ``ir`` check at the phase of ``signoff/fps_top.bumps.toml``.
At this level the lanes draw only what their Liberty views state, which is
nothing, so the figures cover the top's own cells and the table memories.
The results are given in the following table (estimates).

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

Both rails failed the top's share of 1.8%. The four table memories were
the four worst points of each rail, 0.5 to 1.2 points above the cells
around them. Each memory's current entered through the few M5 straps that
crossed its M4 supply bars, one via array at each crossing. The center's
cells peaked at about 2%. The center drew 44.2 mW on about 104 by 137 um,
which is 3.1 W/mm2.

Trial grids were put on a copy of the T4 database with ``pdngen`` (its
signal wires kept, so only the drop means anything) and analyzed by the
same check at the same power. The results are given in the following
table (estimates).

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
The last row met the share at this phase with 0.25 points to spare. It
is the grid of section 4 from run T7 on. The first grid had M5 at 5.4 um,
M7 at 10.8 um and no straps of the table's own. On the routed top of run
T7 (sign-off run T7S, same phase) the grid read 1.56% on ``VDD`` at table
memory 0 and 1.32% on ``VSS`` at table memory 1, within 0.01 and 0.03
points of the trial. That run counted the lanes at nothing, since the
lane's own run had not yet given its power. Run T7bS counted each lane copy
at the 61.72 mW of run S5 and read 3.27% on ``VDD`` at ``u_lane0`` and
5.82% on ``VSS`` at ``u_lane3``. The lanes draw about five times the
center's power, and their current enters their M5 pins only from the top's
M6 straps.

Trial grids were then put on copies of the T7b database with ``pdngen``
(the grid ripped up and rebuilt, signal wires kept) and analyzed by the
sign-off tool's ``power`` and ``ir`` checks with the lanes' power counted.
A copy rebuilt with the grid as it stood read the same figures as T7bS,
so the method reproduces the run. The results are given in the following
table (estimates).

.. table:: Trial grids on the T7b database, lanes counted

   ====================================================  ========  ========
   Grid                                                  ``VDD``   ``VSS``
   ====================================================  ========  ========
   As built (M6 0.288 um at 5.4 um)                      3.27%     5.82%
   M6 0.288 um at 2.7 um                                 3.70%     3.29%
   M6 0.576 um at 2.7 um                                 3.54%     2.72%
   ====================================================  ========  ========

Denser M6 helped ``VSS`` but not ``VDD``, whose worst point moved between
the lane copies and stayed above 3.5%. Neither trial met 1.8%.

The cause was the way the analysis draws a hardened block's current, at
the centre of each pin shape of its abstract. Each lane copy's 61.7 mW
entered at the middle of its 20 whole straps a net, on one line across
the lane, and reached it along 0.12 um of M5 from the V5 arrays nearest
that line, so the figures depended on where the nearest M6 strap of each
net crossed that line. Since then the abstract cuts each strap into
pieces, one for each M6 crossing of its net (section 3.1). The top of run
T8, built on the rebuilt lane L9r with the same grid as T7, was read with
the lanes counted at the 61.81 mW of their own run S6 (sign-off ``--only
power,ir``, run T8I, at the phase of ``signoff/fps_top.bumps.toml``). The
results are given in the following table (estimates).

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

Both rails met the top's share of 1.8%, and the worst points were the
table memories again, as on run T7S without the lanes' power. The grid of
section 4 has been kept since.

9.3 Phase sweep
---------------

The sweep has been run on T8 for the 40 phases that give some lane copy
or the center its fewest bumps of a net (``scripts/ir_sweep.py
--fewest-bumps``, run W1): every x phase with the y phase at 40 or 45 um,
where only two bump rows fall on the die, and both nets first. The other
160 phases were not analyzed. The results are given in the following
table (estimates).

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

Every phase stayed within the top's share of 1.8%, the worst with 0.08
points to spare, and the worst points were the table memories. The
script's own verdict failed every phase, on a pending row of the top's
drop that no longer failed and was removed afterwards (*Lane Rebuild,
Clock Trials and Top T8*, section 3.1). With the lane's own worst drop of
run S9 added (0.60% on ``VDD`` and 0.97% on ``VSS``), the lane copies stay
within the total of 2.4% at every analyzed phase: at most 1.59% on ``VDD``
and 1.66% on ``VSS``. The sweep has not been run on T9.

9.4 Drop per lane copy
----------------------

The top run T12S (``signoff/fps_top.toml --record`` on T12, bump phase
40 um, 40 um, ``VSS`` first) counted each lane copy at the 62.02 mW of the
lane run S14 (``signoff/fps_lane.toml --record`` on L17e). Its own figures
were 1.486% (10.4 mV) on ``VDD`` at table memory 2 and 1.411% (9.87 mV)
on ``VSS`` at table memory 3, against the top's share of 1.8%. The lane's
own figures in S14 were 0.602% (4.21 mV) on ``VDD``, at the clock root
buffer ``clkbuf_0_clk_regs``, and 0.439% (3.07 mV) on ``VSS``, against
the lane's share of 0.6%. The ``VDD`` figure misses the share by 0.002
points and is open under a pending row of the lane's sign-off.

``scripts/ir_copies.py`` on the two runs gave the figures in the following
table (estimates). The top's drop at the pins is that of each copy's pin
node at T12S's phase.

.. table:: Drop per lane copy, runs T12S and S14 (estimates)

   ===========  ======  ================  ================  ================  ==============  =======
   Copy         Rail    Top at the pins   Lane's own        Sum               Sum at 1.25     Verdict
                                          worst                               times
   ===========  ======  ================  ================  ================  ==============  =======
   ``u_lane0``  VDD     0.449% (3.14 mV)  0.602% (4.21 mV)  1.051% (7.35 mV)  1.313%          Pass
   ``u_lane0``  VSS     0.430% (3.01 mV)  0.439% (3.07 mV)  0.869% (6.08 mV)  1.086%          Pass
   ``u_lane1``  VDD     0.430% (3.01 mV)  0.602% (4.21 mV)  1.032% (7.22 mV)  1.289%          Pass
   ``u_lane1``  VSS     0.380% (2.66 mV)  0.439% (3.07 mV)  0.819% (5.73 mV)  1.024%          Pass
   ``u_lane2``  VDD     0.446% (3.12 mV)  0.602% (4.21 mV)  1.048% (7.34 mV)  1.311%          Pass
   ``u_lane2``  VSS     0.350% (2.45 mV)  0.439% (3.07 mV)  0.789% (5.52 mV)  0.987%          Pass
   ``u_lane3``  VDD     0.454% (3.18 mV)  0.602% (4.21 mV)  1.056% (7.39 mV)  1.320%          Pass
   ``u_lane3``  VSS     0.410% (2.87 mV)  0.439% (3.07 mV)  0.849% (5.94 mV)  1.061%          Pass
   ===========  ======  ================  ================  ================  ==============  =======

Every row is within the allowance of 2.4% (3% at 1.25 times the power).
The worst copy over all 200 phases is given in section 9.5.

The top's release run T12R (``signoff/fps_top.toml --release`` on T12)
ran at the worst phase of section 9.5 (10 um, 45 um, ``VSS`` first). Its
own figures were 1.468% (10.3 mV) on ``VDD`` at table memory 3 and
1.590% (11.1 mV) on ``VSS`` at table memory 2, and ``scripts/ir_copies.py``
on T12R and S14 gave the figures in the following table (estimates).

.. table:: Drop per lane copy at the worst phase, runs T12R and S14 (estimates)

   ===========  ======  ================  ================  ================  ==============  =======
   Copy         Rail    Top at the pins   Lane's own        Sum               Sum at 1.25     Verdict
                                          worst                               times
   ===========  ======  ================  ================  ================  ==============  =======
   ``u_lane0``  VDD     0.674% (4.73 mV)  0.602% (4.22 mV)  1.276% (8.95 mV)  1.595%          Pass
   ``u_lane0``  VSS     0.396% (2.78 mV)  0.439% (3.08 mV)  0.835% (5.86 mV)  1.044%          Pass
   ``u_lane1``  VDD     0.723% (5.08 mV)  0.602% (4.22 mV)  1.325% (9.30 mV)  1.657%          Pass
   ``u_lane1``  VSS     0.482% (3.38 mV)  0.439% (3.08 mV)  0.921% (6.46 mV)  1.151%          Pass
   ``u_lane2``  VDD     0.727% (5.10 mV)  0.602% (4.22 mV)  1.329% (9.32 mV)  1.661%          Pass
   ``u_lane2``  VSS     0.464% (3.25 mV)  0.439% (3.08 mV)  0.903% (6.33 mV)  1.128%          Pass
   ``u_lane3``  VDD     0.747% (5.24 mV)  0.602% (4.22 mV)  1.349% (9.46 mV)  1.686%          Pass
   ``u_lane3``  VSS     0.456% (3.20 mV)  0.439% (3.08 mV)  0.896% (6.28 mV)  1.119%          Pass
   ===========  ======  ================  ================  ================  ==============  =======

The final top T18 was signed off in run T18S (``signoff/fps_top.toml
--record`` on T18, at W2's worst phase, 10 um, 45 um, ``VSS`` first),
with each lane copy at the 62.10 mW of the lane run S18 (lane L22). Its
own figures were 1.540% (10.8 mV) on ``VDD`` at the tree buffer
``clkbuf_leaf_150_clk_regs`` and 1.589% (11.1 mV) on ``VSS`` at table
memory 2, against 1.8%; the lane's own in S18 were 0.414% (2.90 mV) on
``VDD`` and 0.363% (2.54 mV) on ``VSS``, against 0.6%.
``scripts/ir_copies.py`` on T18S and S18 gave the figures in the
following table (estimates).

.. table:: Drop per lane copy, runs T18S and S18 (estimates)

   ===========  ======  ================  ================  ================  ==============  =======
   Copy         Rail    Top at the pins   Lane's own        Sum               Sum at 1.25     Verdict
                                          worst                               times
   ===========  ======  ================  ================  ================  ==============  =======
   ``u_lane0``  VDD     0.646% (4.53 mV)  0.414% (2.90 mV)  1.060% (7.44 mV)  1.325%          Pass
   ``u_lane0``  VSS     0.397% (2.78 mV)  0.363% (2.54 mV)  0.759% (5.33 mV)  0.949%          Pass
   ``u_lane1``  VDD     0.696% (4.88 mV)  0.414% (2.90 mV)  1.110% (7.78 mV)  1.387%          Pass
   ``u_lane1``  VSS     0.482% (3.38 mV)  0.363% (2.54 mV)  0.845% (5.93 mV)  1.056%          Pass
   ``u_lane2``  VDD     0.699% (4.90 mV)  0.414% (2.90 mV)  1.113% (7.81 mV)  1.391%          Pass
   ``u_lane2``  VSS     0.464% (3.25 mV)  0.363% (2.54 mV)  0.826% (5.80 mV)  1.033%          Pass
   ``u_lane3``  VDD     0.719% (5.04 mV)  0.414% (2.90 mV)  1.133% (7.95 mV)  1.416%          Pass
   ``u_lane3``  VSS     0.457% (3.20 mV)  0.363% (2.54 mV)  0.819% (5.75 mV)  1.024%          Pass
   ===========  ======  ================  ================  ================  ==============  =======

Sweep W3 ran 20 phases on T18 (the phases with the fewest bumps in some
region, and W2's two worst), all within 1.8%; its worst was 1.675% on
``VDD`` at 40 um, 45 um, ``VDD`` first, where the lane pins read at most
0.992% on ``VDD`` (*Lane and Top at the 54% Outline*, section 10). The
sign-off bump map is now that phase. Sweep W4 then ran the other 180
phases on T18 (section 9.6).

The drop maps of the top follow. Each was drawn by ``scripts/ir_map.py``
from run T18S's own ir check. The lane's maps after them were drawn the
same way from the lane run S18, whose tree step places the register
tree's root buffer on its strap pair (*Lane and Top at the 54% Outline*,
sections 8 and 9).

.. figure:: images/ir_fps_top_vdd.png
   :width: 100%

   ``VDD`` drop of the top in run T18S, at 10 um, 45 um, ``VSS`` first. Each
   lane copy shows the drop of its pin node.

.. figure:: images/ir_fps_top_vss.png
   :width: 100%

   ``VSS`` drop of the top in run T18S, at 10 um, 45 um, ``VSS`` first.

.. figure:: images/ir_fps_lane_vdd.png
   :width: 80%

   ``VDD`` drop of the lane in run S18 (lane L22), fed at its own pins.

.. figure:: images/ir_fps_lane_vss.png
   :width: 80%

   ``VSS`` drop of the lane in run S18 (lane L22), fed at its own pins.

9.5 Phase sweep on T12
----------------------

Run W2 analyzed all 200 phases on the top T12 with each lane copy at the
62.02 mW of run S14, and every phase passed. The worst figures are given
in the following table (estimates).

.. table:: Worst drop over the 200 phases of run W2

   ======================  =========  =========  ==============================
   Region                  ``VDD``    ``VSS``    Phase of the worse rail
   ======================  =========  =========  ==============================
   Top, any point          1.525%     1.590%     10 um, 45 um, ``VSS`` first
   ``u_lane0`` pins        0.973%     0.543%     25 um, 45 um, ``VDD`` first
   ``u_lane1`` pins        0.931%     0.514%     25 um, 45 um, ``VDD`` first
   ``u_lane2`` pins        0.949%     0.499%     25 um, 45 um, ``VDD`` first
   ``u_lane3`` pins        0.942%     0.535%     35 um, 15 um, ``VSS`` first
   ======================  =========  =========  ==============================

The worst phase, 10 um, 45 um with ``VSS`` first, was the sign-off phase of
section 6 until the final top T18 (section 9.4). With the lane's own worst drop of S14 added, the worst copy is
``u_lane0`` on ``VDD`` at 1.575%, against 2.4%.

9.6 Phase sweep on T18
----------------------

Run W4 analyzed all 200 phases on the top T18 with each lane copy at the
62.10 mW of run S18: the 20 phases of W3 and the other 180, by
``scripts/ir_sweep.py signoff/fps_top.toml --straps STRAPS --define bumps
--block fps_lane --parallel 9 -j 9 --resume``. Every phase passed. The
worst figures are given in the following table (estimates).

.. table:: Worst drop over the 200 phases of run W4

   ======================  =========  =========  ==============================
   Region                  ``VDD``    ``VSS``    Phase of the worse rail
   ======================  =========  =========  ==============================
   Top, any point          1.675%     1.589%     40 um, 45 um, ``VDD`` first
   ``u_lane0`` pins        0.948%     0.544%     35 um, 45 um, ``VDD`` first
   ``u_lane1`` pins        0.899%     0.519%     20 um, 45 um, ``VDD`` first
   ``u_lane2`` pins        0.937%     0.499%     35 um, 45 um, ``VDD`` first
   ``u_lane3`` pins        0.992%     0.538%     35 um, 45 um, ``VDD`` first
   ======================  =========  =========  ==============================

The worst phase is the one that W3 found, so the sign-off bump map
stands. The closing run's sweep W5 on T19, whose database equals T18's,
gave the same worst figures (*Lane and Top at the 54% Outline*, section
11). Every phase of the 45 um row was already in W3, and the other
rows hold more bumps over each region. With the lane's own worst drop of
S18 added to the worst pins of any phase, the worst copy is ``u_lane3``
on ``VDD`` at 1.406% (0.992% and 0.414%) against 2.4%, or 1.758% at
1.25 times the power against 3%.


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
the same net, a via array joins them. The M9 straps are the block's
supply pins and lie under the bumps.

Signals route on M1 to M5 in the lanes and on M2 to M7 at the top, so M8
and M9 carry power only. The far lanes' buses cross the near lanes on M6,
which sets the M6 pitch (section 5.1). The bump landings set the M8 and
M9 pitch (section 5.2).

The lane grid is drawn by ``flow/fps_lane/pdn.tcl`` and the top grid by
``flow/fps_top/pdn.tcl``. Every width, pitch, offset and via array below
is what those scripts draw, as found in the final databases of lane L25
and top T21. Pitches are given for one net. The straps of the two nets
alternate, ``VSS`` first, and offsets give the centre of the first
``VSS`` strap.

The static drop of the two levels together must stay within 3% of the
supply at 1.25 times the workload's power (section 7). Every power and
drop figure in this document rests on the memories' stated power and on
their Liberty models, which exist at the typical corner only, so every
such figure is an estimate.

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

The block is 4.05 times as long as it is high, within 2% of 4:1. The
width of the center is derived in *Lane Partition Floorplan*, sections 2
and 10.

The core holds one row more than the lane needs, so that each lane can
snap up onto the top's M4 tracks. The lanes stand at y = 0.288 um, 0.018 um
above the core edge. The extra row at each die edge keeps the rails of
the outermost rows inside the die, because pdngen drops vias that reach
beyond it (PDN-0195).

.. figure:: images/fps_top_floorplan.png
   :width: 100%

   The top T21 after the grid, with M3 to M5 shown. The lanes' M5 is their
   own obstruction, and the table memories stand in the middle of the
   center.

3 Lane grid
===========

The lane grid is given in the following table. The core of the lane is
inset from its die by 1.08 um at the sides and 0.54 um at the top and
bottom. Offsets count from the core's west edge to a strap's centre.

.. table:: Lane grid

   ========  ===========================  ========  ========  ==================================
   Layer     Use                          Width     Pitch     Position
   ========  ===========================  ========  ========  ==================================
   M1, M2    Follow-pin rails             0.018 um  0.54 um   Every row boundary
   M5        Straps, the lane's supply    0.120 um  5.4 um    ``VSS`` at 0.300 um, ``VDD`` at
             pins                                             0.492 um (0.072 um apart)
   ========  ===========================  ========  ========  ==================================

The lane's vias are listed in the following table. The memories' supply
pins are M4 bars across each macro, and every M5 strap that crosses one
drops a via onto it. The rows stop 2.16 um short of every memory.

.. table:: Lane vias

   ============  ============================================  ==========================
   Connection    Where                                         Array
   ============  ============================================  ==========================
   M1 to M2      Along every rail                              Rail length
   M2 to M5      Every crossing of a rail and a strap          Stacked, 1 x 3 on V2,
                                                               1 x 2 on V3 and V4
   M4 to M5      Every crossing of a strap and a memory bar    Kit via
   ============  ============================================  ==========================

The lane has 21 straps of each net, which run the height of the core and
take 0.312 um of every 5.4 um, about 6% of the M5 tracks. These tracks are
also the only way across a memory. The lane draws nothing above M5.

3.1 Supply pins of the abstract
-------------------------------

The lane's database and GDS give each M5 strap as one pin shape, the
length of the core. The abstract that the top reads gives it in pieces,
one for each top M6 strap of its net that crosses it, each centred on that
crossing (``flow/fps_lane/abstract_pins.tcl``, run in the views session
only). The metal is the same, and only the pin shapes are cut.

The cut follows how the top's IR analysis (OpenROAD's
``analyze_power_grid``, which the sign-off ``ir`` check runs) draws the
current of a hardened block, at the centre of each of its pin shapes.
Inside the lane the current enters each strap at every V5 array under a
top M6 strap of its net, every 5.4 um, so the pieces put the analysis's
draw points where the current enters. The M5 run from an array to the
rails, up to 2.7 um each way, then counts at neither level. At the lane's
mean current per array (68.65 mW of run S23 at 0.7 V, 98.1 mA, over its
546 ``VDD`` arrays, about 0.18 mA) and the ir check's 0.463 ohm a square
on M5, that run drops about 0.5 mV.

The top's M6 straps are centred 1.35 um (``VSS``) and 4.05 um (``VDD``)
above the top's core edge, every 5.4 um. A ``VDD`` piece therefore ends
under a ``VSS`` strap and a ``VSS`` piece under a ``VDD`` strap, 2.7 um
from the nearest array of its own net, and a cut is made only where both
pieces hold a whole M6 strap of their net. The top's grid stage stops if
any piece lacks an M5 to M6 array of its own net or if an array crosses a
cut (section 8).

4 Top grid
==========

The top grid is given in the following table. Offsets count from the core
edge, which lies one row (0.27 um) inside the die at the bottom and on the
die edge at the sides. M5 is drawn only in the center and the channels,
because the lanes own M1 to M5 under their outline. The rows, and with
them the rails, stop 2 um short of every macro, and the channels have
none, since they carry only the far lanes' buses.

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
do not keep, so those two connections have an explicit cut pitch. The
default arrays on V7 stand 0.078 um apart and keep the deck's spacing.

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

4.1 Connection to the lanes
---------------------------

The top treats the lane as a macro with a grid of its own (``lane`` in
``flow/fps_top/pdn.tcl``), which has no halo and only the M5 to M6
connection. pdngen therefore drops an array at every crossing of a core M6
strap with a lane pin of the same net, and draws no M5 of its own over a
lane. Each M6 strap crosses every lane strap of its net, so a lane copy is
fed at a lattice of 5.4 um by 5.4 um on each net. Each copy has 21 x 26 =
546 arrays on ``VDD`` and 21 x 27 = 567 on ``VSS``.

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

Over a near lane, M6 has 2,227 tracks (142.56 um at 0.064 um). A strap
takes every track whose wire (0.032 um) would come within the wide-metal
spacing of 0.072 um, so a strap 0.288 um wide takes 0.464 um, or 7.25
tracks. The crossing buses take 14% of the tracks. The strap pitch is set
so that the straps take no more than the buses, as the following table
shows.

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
net every 5.4 um, and no current runs more than 2.7 um along a lane strap
from its nearest array. Denser M6 was tried before the lane's pins were
cut into pieces and did not bring ``VDD`` within the top's share, because
the drop lay in the pin shapes of section 3.1 (*Power Grid History*,
section 2).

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
kit's M7 width table ends at 0.544 um. The trials that set these pitches
are recorded in *Power Grid History*, section 1.

6 Bump map
==========

The bumps stand on a 50 um grid with ``VDD`` and ``VSS`` alternating in
both directions, so that diagonal neighbours share a net. The block uses
only the bumps whose centre lies on its die. A bump is a 16 um square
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
configuration, named by ``[vars]``. The sign-off map is committed as
``signoff/fps_top.bumps.toml``, and the sweep selects each other phase
with ``-D bumps=FILE``.

6.1 Phase sweep
---------------

Because the block is placed four times at offsets that are not known, the
phase is swept over one pitch in 5 um steps in both directions, with both
assignments of ``VDD`` and ``VSS``, which gives 200 maps. A shift of 50 um
swaps the nets, so the sweep covers every placement of the block on the
bump grid to within 5 um. Each map is analyzed, and the worst drop of each
lane copy and of the top over all maps is the sign-off figure.

The bump counts over the sweep are given in the following table. They
come from ``bump_map.py --sweep`` on the strap map of top T21, whose grid
is that of T19 and T20.

.. table:: Bumps over the sweep

   ==============================  ==================
   Region                          Count
   ==============================  ==================
   Whole die                       22 to 36
   Each lane, per net              2 to 5
   Center, per net                 2 to 5
   Feed points in one map          158 to 256
   ==============================  ==================

The center of 104 um holds two or three bump columns, depending on the
phase. Three bump rows fall on the 143.37 um die at the y phases of 0 to
40 um, and two at 45 um.

6.2 Sign-off phase
------------------

The sign-off map holds the phase 10 um, 45 um, with ``VSS`` on the first
bump, the worst phase of sweep W6 on top T20. On T23 it reads 1.534% on
``VDD`` and 1.617% on ``VSS`` (run T23S). Sweep W7 on T21 finds no phase
worse by more than 0.0004 points: its worst is 1.5891% on ``VSS`` at
5 um, 45 um with ``VDD`` first (section 9.2). On T23 the sign-off phase
is not the worst on ``VDD``: the first 8 phases of sweep W10, which was
stopped there, read up to 1.625% on ``VDD`` (0 um, 15 um, ``VDD`` first),
and at most 1.437% on ``VSS``, all within 1.8%. The map holds 24 bumps,
with 176 feed points (96 on ``VDD``, 80 on ``VSS``) on the strap map of
T21. ``u_lane0`` gets three bumps of each net, the other copies and the
center two of each, and one of each net lands beyond the outer lanes.

7 IR drop budget
================

The limit is 3% static drop per rail at 1.25 times the power of the peak
workload. The drops of the two levels add, and the limit is shared as in
the following table.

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

The shares at the workload's power are the sign-off limits of the two
levels (``ir_drop_pct`` in each level's limits file). The requirement
itself is the total for every cell of every lane copy.
``scripts/ir_copies.py`` adds the top's drop at each copy's pins to the
lane's own worst drop and checks the sum (section 7.4).

The analysis is static. Each instance is a fixed current source, its
power in the window over the nominal supply, into a linear resistive grid
fed at ideal sources, so every drop scales exactly with the currents.
Sign-off therefore solves each rail once at the workload's power and
holds it to the shares at that power. The drop maps (section 9.4) and the
per-copy table (section 9.3) give that solution scaled by 1.25, which is
the drop at 1.25 times the power, against the shares and the limit at
1.25 times. ``scripts/ir_scale_check.py`` checks the scaling. It solves
one rail at 1.25 times the power and compares the result, node by node,
with the scaled map. On ``VDD`` of run T23S (98,026 nodes, 321.09 mW
solved again as 401 mW) the worst drop was 13.4210 mV solved against
13.4212 mV scaled, and no node differed by more than 0.0010 mV, the
voltage file's rounding step.

7.1 Power window
----------------

The power is taken over the busiest window of the peak workload: the
lanes' reads in an iteration that dispatches every bucket of a full cloud,
in which every lane streams a point every cycle while the bucket table and
the bound test run beside them. An average over whole iterations would
dilute the table and the bound test about five-fold. The testbench prints
this window in the workload run (``+test=workload``) as
``scan_window_from_ns`` and ``scan_window_to_ns``. It opens with the lanes'
first reads, 27 cycles after the SAMPLE word that starts the second full
iteration, and lasts the iteration's 256 word pairs (241.408 ns at
0.943 ns), from 5,799.450 to 6,040.859 ns. Both levels name these figures
in their ``[power]`` settings, so every cell's activity is counted in the
window only. ``scripts/macro_power.py`` fails unless every point memory
reads in every cycle of the window.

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
   ``fakeram_256x128``     Lane      1.000    0         1.000       2.8 mW
   ``fakeregfile_128x64``  Lane      0.500    0.488     0.988       1.9 mW
   ``fakeregfile_64x64``   Top       0.230    0.238     0.469       1.2 mW
   ======================  ========  =======  ========  ==========  ============

No memory exceeds one access a cycle, so each counts with its stated power
(for example 1.9 mW x max(1, 0.988) = 1.9 mW). Sign-off adds ``macro_mw``
to what the kit's Liberty gives the macro, which is 2.69 pJ a cycle on
every clock pin whether the memory is accessed or not. Every memory
therefore counts with more than its stated power. The power in the window
is made up as in the following table (estimates). The split into memories
and cells is read from the reports of S23 and T23S.

.. table:: Power in the window, runs S23 and T23S (estimates)

   ===============================================  =============================================
   Item                                             Power
   ===============================================  =============================================
   Lane memories, stated (run S23)                  2 x 2.8 + 4 x 1.9 = 13.2 mW
   Lane memories, Liberty (run S23)                 43.03 - 13.2 = 29.83 mW
   Lane cells (run S23)                             68.65 - 43.03 = 25.62 mW
   Lane, total (run S23)                            68.65 mW
   Four lane copies (run T23S)                      4 x 68.65 = 274.60 mW
   Table memories (run T23S)                        302.82 - 274.60 = 28.22 mW, of which
                                                    4 x 1.2 = 4.8 mW stated
   Top cells (run T23S)                             321.09 - 302.82 = 18.27 mW
   Block, total (run T23S)                          321.09 mW
   ===============================================  =============================================

The memories draw 62% of the block's power in the window (4 x 43.03 mW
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
before its ir check. Each lane copy counts with the power of the lane's
own sign-off run on the same GDS, so the lane is signed off before the
sweep, and a phase whose report does not say so fails.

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
the top's drop at each copy's pins, and compares the sum at 1.25 times the
power with 3% (2.4% at the workload's power). Given the output folder of
a sweep (``--sweep``), it takes each copy's worst pins over the sweep's
phases in place of the top run's. The script fails on a row over the
limit and on any of the following faults:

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
check, at 1.25 times the workload's power. It shows the drop of every pin
node in ``ir/NET.voltage.csv`` times 1.25, binned into cells of 2 pixels
that show the worst node in them, with the macros and hardened blocks in
the colour of their own supply node. The colour scale runs from 0 to the
larger of the worst drop and the level's share at 1.25 times (2.25% or
0.75%), and the axis runs on to the limit of 3%. Both the share and the
limit are marked, in mV and in % of the supply. The worst node is marked
on the map and named with its drop and location in the title, together
with the run name given on the command line. The die and the macro
outlines come from the run's ``layout/final.odb``. The script fails on a
missing or unparsable report or voltage file, on a node off the die, and
when the voltage file's worst drop is not the report's.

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
                                                   (the defaults), ``--sweep DIR``     both levels added, against 3% at
                                                                                       1.25 times the power
   ``scripts/ir_map.py RUN``                       ``--name NAME --out DIR``,          ``DIR/ir_LEVEL_vdd.png`` and
                                                   ``--scale 1.25 --limit 3.0``        ``DIR/ir_LEVEL_vss.png``
                                                   (the defaults)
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

The bump script's landing check (section 6) is run on the strap map of
each floorplan, and the sweep stops before any sign-off run when it fails.

9 Sign-off figures
==================

The figures below are those of top T23 on lane L27, made by the runs in
the following table (*Top T23 on the Mends of Release 1.4*, section 5).
The phase sweep figures of sections 9.2 and 9.3 come from sweeps W7 and
W8 on T21, with the lane power of run S21 in the window of release 1.3
(*Closing Runs and Release 1.3*, section 3, and *Sampler Runs*, section
2).

.. table:: Runs of the figures

   ======  ===========================================  ================================
   Run     What                                         Result
   ======  ===========================================  ================================
   L27     Lane database                                --
   T23     Top database, on L27's views                 --
   S23     Lane sign-off on L27                         PASS, 28 checks
   T23S    Top sign-off on T23, at the sign-off phase   PASS, 29 checks, levels on S23
   W7      Phase sweep on T21, 200 phases               200 of 200 phases pass
   W8      As W7, with the solver's supply              200 of 200 phases pass
   ======  ===========================================  ================================

9.1 Drop at the sign-off phase
------------------------------

The drop of each level at the sign-off phase is given in the following
table, at the workload's power and scaled to 1.25 times (section 7).

.. table:: Worst static drop at the sign-off phase (estimates)

   ======  ======  ======  ==================  ==============  ===========  ==============================
   Level   Rail    Run     At the workload's   At 1.25 times   Share at     Worst node
                           power                               1.25 times
   ======  ======  ======  ==================  ==============  ===========  ==============================
   Top     VDD     T23S    1.534% (10.7 mV)    1.917%          2.25%        Table memory 3
   Top     VSS     T23S    1.617% (11.3 mV)    2.021%          2.25%        Table memory 2
   Lane    VDD     S23     0.415% (2.91 mV)    0.519%          0.75%        Distance memory 3
   Lane    VSS     S23     0.452% (3.16 mV)    0.565%          0.75%        Leaf buffer of a gated clock
   ======  ======  ======  ==================  ==============  ===========  ==============================

9.2 Phase sweep
---------------

The worst drop of each region over the 200 phases of sweep W7 is given in
the following table. Every phase passed.

.. table:: Worst drop over the 200 phases of sweep W7 (estimates)

   ======================  =========  ============================  =========  ============================
   Region                  ``VDD``    Phase                         ``VSS``    Phase
   ======================  =========  ============================  =========  ============================
   Top, any point          1.525%     40 um, 5 um, ``VSS`` first    1.589%     5 um, 45 um, ``VDD`` first
   ``u_lane0`` pins        0.933%     25 um, 45 um, ``VDD`` first   0.543%     35 um, 45 um, ``VSS`` first
   ``u_lane1`` pins        0.926%     20 um, 35 um, ``VSS`` first   0.519%     40 um, 45 um, ``VDD`` first
   ``u_lane2`` pins        0.911%     35 um, 30 um, ``VSS`` first   0.498%     25 um, 45 um, ``VSS`` first
   ``u_lane3`` pins        0.939%     0 um, 45 um, ``VSS`` first    0.538%     40 um, 45 um, ``VDD`` first
   ======================  =========  ============================  =========  ============================

At 1.25 times the power the top's worst is 1.906% on ``VDD`` and 1.986%
on ``VSS``, against 2.25%. W7 took the lane pins' ``VDD`` figures with a
supply derived from the report's rounded drop in mV, so they overstate
the drop. Sweep W8 repeated W7 with the solver's supply and gives the
same top figures and worst phase.

9.3 Drop per lane copy
----------------------

The total drop of each lane copy at the sign-off phase is given in the
following table (``scripts/ir_copies.py`` on T23S and S23).

.. table:: Drop per lane copy, runs T23S and S23 (estimates)

   ===========  ======  ================  ================  =========  ================
   Copy         Rail    Top at the pins   Lane's own worst  Sum        Sum at 1.25
                        (T23S)            (S23)                        times
   ===========  ======  ================  ================  =========  ================
   ``u_lane0``  VDD     0.482%            0.415%            0.897%     1.121%
   ``u_lane0``  VSS     0.437%            0.452%            0.889%     1.112%
   ``u_lane1``  VDD     0.535%            0.415%            0.950%     1.187%
   ``u_lane1``  VSS     0.531%            0.452%            0.983%     1.228%
   ``u_lane2``  VDD     0.538%            0.415%            0.953%     1.191%
   ``u_lane2``  VSS     0.507%            0.452%            0.959%     1.198%
   ``u_lane3``  VDD     0.562%            0.415%            0.977%     1.222%
   ``u_lane3``  VSS     0.503%            0.452%            0.955%     1.194%
   ===========  ======  ================  ================  =========  ================

Every row is within 2.4%, or 3% at 1.25 times the power. The worst copy
is ``u_lane1`` on ``VSS`` at 0.983% (1.228% at 1.25 times).

With the worst pins of any phase of sweep W8 and the lane's own worst
drop of run S21, the worst copy was ``u_lane3`` on ``VDD`` at 1.005%
(1.256% at 1.25 times; 35 um, 45 um, ``VDD`` first), and on ``VSS``
``u_lane0`` at 0.907% (1.133% at 1.25 times).

The scripts take the supply from the solver's log (0.700 V). The report
rounds its drop in mV to three digits, and a supply taken as that figure
over the drop in percent can be off by 0.5%, which would go whole into
each copy's ``VDD`` drop.

9.4 Drop maps
-------------

The maps below show the drop at 1.25 times the workload's power, drawn by
``scripts/ir_map.py`` (section 7.5). The top's maps show the drop of each
lane copy's pin node over the copy, and the lane's maps show the lane fed
at its own pins.

.. figure:: images/ir_fps_top_vdd.png
   :width: 100%

   ``VDD`` drop of the top at 1.25 times the power, run T23S, at the
   sign-off phase.

.. figure:: images/ir_fps_top_vss.png
   :width: 100%

   ``VSS`` drop of the top at 1.25 times the power, run T23S, at the
   sign-off phase.

.. figure:: images/ir_fps_lane_vdd.png
   :width: 80%

   ``VDD`` drop of the lane at 1.25 times the power, run S23.

.. figure:: images/ir_fps_lane_vss.png
   :width: 80%

   ``VSS`` drop of the lane at 1.25 times the power, run S23.

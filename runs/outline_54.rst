.. ============================================================================
.. outline_54.rst
.. Record: lane and top at the 54% outline
.. ============================================================================

=====================================
Lane and Top at the 54% Outline
=====================================

1 Outline and reproducibility
=============================

The lane was rebuilt from synthesis at 114.156 x 142.56 um (16,274 um2),
the outline of *Lane Partition Floorplan*, section 2, with every flow
stage on seven threads (``FLOW_THREADS``). Two builds of run L15 from
commit ``322ae52`` in separate folders gave byte-identical databases at
every stage, synthesis, placement, ``4_cts.odb``, ``5_route.odb`` and
``6_final.odb`` included. A third build of the same commit through
placement on four threads gave the same netlist and the same placed
database as on seven (``3_3_place_gp.odb`` and ``3_place.odb``
identical). Routing on another thread count was not compared.

The rebuild L9r of the earlier record did not come from L9's files: the
clock tree hook ``flow/common/clock_leaves.tcl`` (130 changed lines) and
the Makefile changed between L9's build (``ae06499``) and the rebuild
(``f777a16``), and L9's thread count was not recorded.

.. table:: Lane at placement, run L15

   ====================================  ==================
   Figure                                Value
   ====================================  ==================
   Utilization (cells, taps, memories)   49.2% (7,794 um2)
   Floorplan check                       Pass, 13 items
   Same check on L13's placed lane       Fail: 53.8%, and
                                         14,880 um2 of die
   ====================================  ==================

2 Lane runs
===========

Each lane run below was built from the same placement. The changes are
those of the clock tree and the repair, in the order they were made.

.. table:: Lane runs at the 54% outline

   =====  ==============================================  ===============================================
   Run    Change                                          Sign-off result
   =====  ==============================================  ===============================================
   L15    Parent split repeated up the tree, port         S12: 25 pass. Port skew 71.5 ps (one leaf of 22
          registers balanced on the M5 clock estimate,    registers, limit 47.15), VDD drop 0.755% at a
          tree buffers spread over the straps, hold       tree buffer 2.4 um off its straps, slew
          buffers padded, margins 12 and 20 ps            0.343 ns at FF on a BUFx10 with 101 loads
   L16    L15 with the platform's clock wire estimate     Stopped during global routing and replaced by
          and 35% slew margin at global route             L17
   L17    L16 with tree buffers FIRM on their straps;     First attempt stopped at DPL-0033 (143 buffers
          early leaves delayed                            off the site grid), fixed by snapping to the
                                                          row. S13: clocks pass (port skew 43.0 ps), slew
                                                          passes, VDD 0.602%, setup -12.9 ps at SS on
                                                          ds_end[1] with nine hold buffers
   L17e   L17 with the ECO of ``eco_trim.tcl``            S14 below
   =====  ==============================================  ===============================================

On L15 the port registers of ``clkbuf_leaf_9_clk_regs`` were balanced to
within 0.5 ps of the mean on the tree step's estimate and arrived 71.5 ps
late after routing. The two tree nets above that leaf were extracted at
2.85 and 3.30 kohm, where the M5 estimate had put them near 0.6 kohm, and
the leaf's stage took 90 ps at SS. With the platform's clock wire (51
ohm/um) the same step on L17's tree found the port strip beside the clock
root 25 to 55 ps early, put delay buffers in front of 34 leaves and moved
97 registers, and the routed port skew was 43.0 ps.

The setup miss of S13 was on an input path of nine hold buffers, which
had 55.8 ps of hold to spare at FF. The pre-route hold repair counted the
port budgets from a register chosen before the leaves were delayed. The
ECO stage ``flow/fps_lane/eco_trim.tcl`` gives such buffers the LVT
flavor on every port path with less than 5 ps of setup at SS. On L17 it
swapped four buffers and left the worst setup at +2.1 ps in its own
timing:

.. code-block:: text

   Routed: setup -12.9 ps
   ds_end_q[1]$_DFF_P_/D: -12.9 ps, hold3985 to LVT
   ds_bucket_q[15]$_DFF_P_/D: -4.9 ps, hold4106 to LVT
   ds_length_q[1]$_DFF_P_/D: -3.1 ps, hold4028 to LVT
   ds_end_q[1]$_DFF_P_/D: -4.7 ps, hold7903 to LVT
   Hold buffers made faster: 4
   After swaps: setup 2.1 ps

Two earlier forms of the stage did not serve. Reading the SDC before the
parasitics chose a register 28 ps earlier than sign-off's as the budgets'
reference, and the stage read +15.5 ps where sign-off read -12.9 ps.
Removing the buffers and routing again stopped in detailed routing with a
crash after 1,119 connectivity breaks.

3 Timing views
==============

The lane's fast view made the top read hold on lane-to-top paths about
10 ps better than flat timing (T9S: -4.1 ps against -13.7 ps). The SDC's
mean-arrival step computes delays with the 10 fF port load, OpenSTA keeps
that load in each reduced output net, and ``write_timing_model`` then
counted it into every clock-to-output arc, 7.5 to 14.2 ps at FF (mean
12.4 ps) and 14.3 to 28.9 ps at SS. The view SDCs now clear the output
load and ``views.tcl`` reads the SPEF again before writing the model.
Regenerated from L13 at FF, the view and flat timing agreed within 1.6 to
3.2 ps on the worst 20 lane-to-top hold paths, the view being the more
pessimistic. The comparison is ``scripts/view_vs_flat.sh``; it fails on
the old view (+8.5 to +9.7 ps apart) and on a view with 12 ps added to
every arc. The fixed view reads lane-to-top setup 13 ps (FF) to 26 ps
(SS) optimistic, because the model has one arc per output, taken at an
ideal clock slew; that remains open.

4 Top
=====

Run T10 was built from synthesis on L15's views with a center of 96.8 um
(block 573.426 x 143.37 um, exactly 4:1) and stopped during global
routing once L17 replaced L15. Run T11 kept T10's synthesis, floorplan
and placement, which do not depend on the lane's timing views (the
synthesized netlist is byte-identical to T9's, built on L13's views), and
was built from the clock tree on L17's views. Its first global route
ended with congestion after 87 minutes:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
   [ERROR GRT-0116] Global routing finished with congestion.

The center then held 6,334 um2 of cells and 936 um2 of table memories at
placement, 52.6% of its 13,826 um2. Run T12 widened the center to 104 um,
the width that runs T7 to T9 had routed, which makes the block
580.662 x 143.37 um (4.05:1, within 2% of 4:1, 83,249 um2 against the
goal of 78,500 to 85,000 um2). It was built from synthesis on L17e's
views (the same LEF as L17). At placement the center held 6,029 um2 of
cells. Global routing with the repair took 23 minutes and ended with no
overflow: 1,398 hold buffers at a margin of 15 ps, 16.9% of the routing
resources used (M6 23.3%).

Detailed routing of T12 took 59 minutes on seven threads and ended with
no violation. The routed ECO swapped 16 cells for hold. The flow's own
final report read setup +10.1 ps.

5 Sign-off runs and own checks
==============================

The lane L17e was recorded in run S14 and the top T12 in run T12S
(``signoff/fps_top.toml --record``, bump phase 40 um, 40 um, ``VSS``
first, on T12's strap map). Their verdict lines:

.. code-block:: text

   SIGNOFF OPEN fps_lane (not signed off): 27 passed; open: ir
   SIGNOFF OPEN fps_top (not signed off): 28 passed; open: levels

.. table:: Sign-off figures, runs S14 and T12S

   ==========================  ===================  ======================
   Figure                      Lane (S14)           Top (T12S)
   ==========================  ===================  ======================
   Setup slack at SS           +2.1 ps              +10.1 ps
   Hold slack, worst corner    +9.9 ps (FF)         +1.7 ps
   Port-register skew          43.0 ps              --
   Power                       62.02 mW             292.61 mW
   Static drop VDD, VSS        0.602%, 0.439%       1.486%, 1.411%
   Cell area                   4,549.7 um2          6,653 um2
   Wire length                 228,036 um           338,680 um
   ==========================  ===================  ======================

The project's own checks ran on L17e and T12 as listed below.

.. table:: Own checks on L17e and T12

   ======================================  ============================================  =======
   Check                                   Result                                        Verdict
   ======================================  ============================================  =======
   Scan flush, lane                        4 chains, 1,896 shift cycles                  Pass
   Scan flush, top with the lanes          20 chains, 5,522 shift cycles                 Pass
   Four-state reset, RTL and gates         0 unknown values in 400 cycles                Pass
   Flat timing, every mode, SS and FF      setup +10.1 ps (SS), hold +0.9 ps (FF)        Pass
   Physical: SLVT, utilization, channels   SLVT 10.7% (lane), 10.7% (top) by count;      Pass
                                           lane 54.0%; channels 10.0 um
   Port-register clock skew, lane          +36.9 ps (SS), +41.0 ps (FF)                  Pass
   Per-copy IR at T12S's phase             worst 1.056% of 2.4% (``u_lane3`` VDD)        Pass
   ======================================  ============================================  =======

The four-state check first stopped at elaboration: the memory models'
fault injection read an instance digit with ``getc``, which Icarus lacks.
The models now index the string; the bench passed 16 of 16 again under
Verilator.

The lane's run with the release bars (``--release``) failed on its open
drop, as the bars fail every open item:

.. code-block:: text

   SIGNOFF FAIL fps_lane (not signed off): 28 passed; failed: ir

The top's first run with the release bars was stopped when the build
disk filled during the phase sweep of section 6. It was repeated as T12R
(``signoff run signoff/fps_top.toml --release``) on T12 with the bump map
at the sweep's worst phase (10 um, 45 um, ``VSS`` first):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 399 s
   SIGNOFF FAIL fps_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The ir check read 1.468% on ``VDD`` and 1.590% on ``VSS`` against 1.8%,
and the level check failed because the lane's release run S14R is FAIL.

6 Bump-phase sweep W2
=====================

``scripts/ir_sweep.py signoff/fps_top.toml --straps STRAPS --define bumps
--block fps_lane`` ran the sign-off ``power`` and ``ir`` checks on T12 for
the 200 phases of the bump grid (10 by 10 positions at 5 um, both nets
first), 10 to 14 at a time. Each phase kept about 430 MB of working files,
and the build disk filled after 143 phases; four phase reports were left
broken and those four phases were run again, with the phases' layout,
parasitic and simulation files deleted once each report was written.

Every phase passed (``sweep passed: 200 of 200 phases within the
limit``). From its ``summary.txt``:

.. code-block:: text

   worst drop over 200 phases, % of the supply, limit 1.8 %
     fps_top VDD    1.525  phase_x40_y45_vdd
     u_lane0 VDD    0.973  phase_x25_y45_vdd
     u_lane1 VDD    0.931  phase_x25_y45_vdd
     u_lane2 VDD    0.949  phase_x25_y45_vdd
     u_lane3 VDD    0.942  phase_x35_y15_vss
     fps_top VSS    1.590  phase_x10_y45_vss
     u_lane0 VSS    0.543  phase_x35_y45_vss
     u_lane1 VSS    0.514  phase_x40_y45_vdd
     u_lane2 VSS    0.499  phase_x30_y45_vss
     u_lane3 VSS    0.535  phase_x35_y45_vdd
   worst phase: phase_x10_y45_vss, 1.590 %

With the lane's own worst drop of run S14 added (0.602% ``VDD``, 0.439%
``VSS``), the worst copy is ``u_lane0`` on ``VDD`` at 1.575% against 2.4%.
The sign-off bump map is now the worst phase, 10 um, 45 um, ``VSS``
first; run T12S was made at 40 um, 40 um before the sweep, and the worst
phase's own power and ir run is W2's ``phase_x10_y45_vss``.

7 Lane ECO for the VDD drop, L17i
=================================

The lane's worst ``VDD`` drop of S14 (0.602%) sits at the register tree's
root buffer ``clkbuf_0_clk_regs``, a BUFx24 of 28 uW at the workload. The
buffer stood at x = 95.36 um, at the start of a row segment beside a
memory halo (the row's first cell is an end cap at 95.31 um), 2.5 um from
the nearest strap pair at 98.68 um. The follow-pin rails on M1 and M2
are 18 nm wide, so the buffer's current ran 2.5 um along its rail from one
side only, next to four other BUFx24 of the tree. 46 of the lane's clock
buffers stand between a row end and the first strap pair of their row in
the same way.

An analysis of the S14 database with the sign-off run's instance powers
and the pins as sources (not a sign-off run) read 4.21 mV, the same as S14.
With the buffer centred at x = 98.87 um and the cells in its way left in
place, it read 3.13 mV (0.447%), with the worst drop moved to another
tree buffer at a row end (x = 58.5 um).

An ECO stage on the routed database (``flow/fps_lane/eco_ir.tcl`` at
commit f6fddf9) centred the buffer on the strap pair and held it there,
legalized the cells in its way and routed the touched nets again. It
moved 16 cells by at most 0.648 um and routed 42 nets again. Detailed
routing then stopped twice with DRT-1231 on the scan-enable pins of two
flip-flops that the ECO had not touched (``u_reduce.best_distance[31]``
and ``gen_unit[0].u_unit.gen_axis[0].magnitude[12]``). With those two
nets routed again too, the third route ended after 64 iterations with 274
spacing violations on M1 and M2, between the rails and the wires of clock
nets that the ECO had not touched (``clknet_0_gen_stage[2]``,
``clknet_0_u_reduce.candidate_clk`` and others):

.. code-block:: text

   [INFO FLW-0876] Cells moved: 16, the farthest pushed aside by 0.648 um
   [INFO FLW-0878] Nets routed again: 42
   [INFO FLW-0884] Round 1: no access point for u_reduce.best_distance\[31\]$_DFFE_PP_/SE; net net3458 routed again.
   [INFO FLW-0884] Round 2: no access point for gen_unit\[0\].u_unit.gen_axis\[0\].magnitude\[12\]$_DFF_P_/SE; net net3449 routed again.
   [ERROR FLW-0880] The ECO's detailed route left 274 violations.

The stage was taken out of the flow, and the lane stays at L17e. This is
the fourth recorded attempt at the lane's drop. The move belongs in the
tree step, where ``clock_buffers_on_straps`` places tree buffers before
routing but skips a buffer whose nearest strap pair already holds one
within 2.16 um. The root buffer was skipped there. Letting a buffer at a
row end take the next strap pair inward would place it before the route,
and needs a lane run from the tree step and a top run on its views.

The top's stages now take the lane's LEF (synthesis), Liberty views (the
top's ECO stage) and GDS (finish) by content rather than by the date of
the lane's views, so a lane change that keeps the abstract reruns the top
from its ECO stage only. The stamps of the T12 build folder were brought
forward after the new sums were written, since those sums add only the
L17e views that T12 was built from.

8 Tree buffers on their strap pairs, L18 to L21
===============================================

The tree step of the lane now places its buffers with
``clock_buffers_on_strap_rows`` (``flow/fps_lane/clock_straps.tcl``) in
place of ``clock_buffers_on_straps``. A buffer may take a strap pair on
its own row or on another row up to 16 rows away, at a Manhattan distance
of at most 6 um, and the widest buffers choose first. A pair still takes
no second buffer within 2.16 um. The old step stays in
``flow/common/clock_leaves.tcl`` unchanged, since the top's tree stage
reads that file.

Run L18 (commit fc20871, rows up to ten away) moved 384 buffers, 283 of
them to another row, but not the root: the tree builder had put
``clkbuf_0_clk_regs`` at x = 90.36 um, inside the point memory's halo,
where no row lies, so the nearest pair over a row (98.68 um) was 7.5 um
away and the buffer was left for legalization, which put it at the row's
start again. A static analysis of L18's tree database with S14's instance
powers (not a sign-off run) read 0.67% on ``VDD`` and 0.53% on ``VSS``,
worst at the root. L18 was stopped after detailed routing.

Run L19 (commit 89d47a9) measures a buffer that stands off the rows from
the nearest end of a row segment at its height, where legalization would
put it, and allows 16 rows. The tree log of the same step on the same
placement, run in a scratch folder with added prints, reads:

.. code-block:: text

   [INFO FLW-0862] Clock buffers centred on an M5 strap pair: 398, of which 299 on another row;
       78 with no free place within 6 um.
   clkbuf_0_clk_regs 90362 55159 -> 97848 55080 (FIRM)

The same static analysis on L19's tree database read 0.41% and 0.36%.
Its sign-off run S15 (``signoff/fps_lane.toml --record``) read the same:

.. code-block:: text

   ir/VDD.log: Worstcase IR drop: 2.90e-03 V   Percentage drop  : 0.41 %
   ir/VSS.log: Worstcase IR drop: 2.51e-03 V   Percentage drop  : 0.36 %

This is the fifth attempt at the lane's drop, and the first that meets
0.6% on both rails. The worst ``VDD`` node is now at the distance
memories' pins (0.697 V at ``gen_distance_memory[3]``), not at a tree
buffer. The ir check of S15 still failed, on the pending row that
excused the old drop ("nothing fails under the pending row"); the row
was removed.

S15 failed two other checks that S14 had passed:

- Port skew: the 48 registers of ``clkbuf_leaf_31_clk_regs``, among them
  ``ds_base_q[7]`` to ``ds_base_q[18]``, were 47.6 ps late at FF against
  47.15 ps (44.0 ps at SS). The tree step had balanced them to within
  0.1 ps of the mean on placement parasitics; the routed parent
  ``clkbuf_2_0_0_clk_regs_part00`` was 5.6 ps slower at SS than in L17e.
- Signal slew: 37 pins over 0.32 ns at FF, worst 0.3517 ns, all on
  ``net3331``, a BUFx10 (``place3332``) with 101 loads over 23 um. The same
  net read 0.309 ns in L17e and 0.343 ns in L15; its wire capacitance is
  the same in L17e and L19 (18.33 and 18.35 fF), so the slew rests on the
  detailed route's layers.

S15's other figures: setup +7.9 ps (SS), hold +6.9 ps (FF), 54.16%
utilization, 62.05 mW, DRC 0.

Run L20 (commit 536f3a0) added two repairs for these:

- ``flow/fps_lane/eco_skew.tcl``, a stage on the routed database: the
  leaf buffer of a port register later than 40 ps at either corner takes
  the SLVT flavor, then its parent, each kept only if the leaf's port
  registers come nearer the mean and setup stays at or above 0 ps (or no
  lower than before). On L20 the leaf ``clkbuf_leaf_31_clk_regs`` took
  its registers from 44.9 to 41.7 ps on the stage's own reading; its
  parent would have reached 38.3 ps but took setup to -7.1 ps and was
  left as it was.
- ``set_max_fanout 80`` before the repair at global route, to split
  ``net3331``.

Its sign-off run S16 passed ir (``VDD`` 0.41%) and clocks (port skew)
and failed two others:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 162 pins over; worst _39539_/A1 0.5322 ns (at most 0.32)
   FAIL  slack       setup/func/SS: -0.001549 ns, ds_bucket[15] to ds_bucket_q[15]$_DFF_P_/D

The split at global route had put a BUFx2 (``fanout9242``) in front of
80 of the 101 loads, and that single repair pass did not size it (0.458
ns at its output). The setup miss is the cost of the skew swap: the
faster leaf captures ``ds_bucket_q[15]`` earlier, and the threshold-swap
stage, which reads the port budgets from a reference register chosen
before the parasitics, saw +11.4 ps there. The trim stage, which reads
them as sign-off does, reads -1.5 ps on the same database and, run after
the skew swap, takes the path to +7.5 ps by giving one more hold buffer
the LVT flavor (trial on L20's database, not a flow run).

Run L21 (commit 182ab94) moved both fixes:

- The nets of more than 80 loads are split in the tree stage
  (``flow/fps_lane/cts_post.tcl``), on placement parasitics, and each new
  buffer takes the smallest size that keeps its loads under 120 ps there.
  The tree log reads ``fanout3540: BUFx6f_ASAP7_75t_L, loads at 110.9 ps``
  for the buffer that L20 had left a BUFx2.
- The lane's ECO stages run trim, skew, trim again, threshold swaps. On
  L20's database (a trial, not a flow run) the second trim read the
  ds_bucket[15] path at -1.5 ps, as S16 did, and took it to +7.5 ps.

Its sign-off run S17 (``signoff/fps_lane.toml --record``) passed 26
checks, among them slack (setup +2.0 ps at SS, hold +4.8 ps at FF),
electrical (signal slew), ir (``VDD`` 0.414%, ``VSS`` 0.36%), DRC,
routing and the gate-level bench, and failed one:

.. code-block:: text

   FAIL  clocks  port_skew/func/FF/clk: 0.055178 ns (at most 0.04715),
                 ds_base_q[11]$_DFF_P_/CLK at 0.2696, mean 0.2144; 28 of 315 port registers over

The late registers are again those of ``clkbuf_leaf_31_clk_regs``, 53.0
ps late on the skew stage's own reading. The stage left the leaf buffer
as it was, since the swap would have taken setup from -1.9 to -3.6 ps on
its reading (its floor is 0 ps or the slack before). A trial on L21's
database with a floor of -10 ps swapped the leaf (49.3 ps) and still
refused the parent, which would have reached 45.7 ps at -12.2 ps of
setup; sign-off has read the port skew about 2 ps above the stage's
figure (S16: 44.0 against 41.7; S17: 55.2 against 53.0), so that would
not have been enough either.

In three runs from the same tree step (L19, L20, L21) the registers of
this one leaf were 44 to 55 ps late after routing, where the tree step,
on placement parasitics, had put them within 0.1 ps of the mean. The
clock path to ``ds_base_q[11]`` on L21 at SS, timed on L21's tree
database with placement parasitics and on its final database with the
extracted SPEF (a script run outside the flow), shows where the time
goes:

.. code-block:: text

   stage (output pin)                         placement estimate     routed
   clkbuf_0_clk_regs/Y                        1176.2 ps              1171.9 ps
   clkbuf_2_0_0_clk_regs_part00/Y  load       27.8 fF, +46.0 ps      38.7 fF, +67.4 ps
   clkbuf_leaf_31_clk_regs/Y       load       30.1 fF, +47.7 ps      30.0 fF, +72.1 ps
   ds_base_q[11]/CLK               wire       +3.2 ps                +10.9 ps
   arrival                                    1273.2 ps              1322.4 ps

The parent net routes with 11 fF more than its estimate, and the leaf
net, with the same capacitance, is slower by 24 ps in its driver and 8
ps in its wire, so its routed resistance is far above the estimate's.
The port balance would have to see these parasitics: either run again
after global route, with the moved registers and delay buffers routed
incrementally, or with the estimate's clock wire resistance set from the
routed leaf nets. Neither was tried on L21 (section 9 does the first).

S17's other figures: 34,515 placed cells, 54.11% utilization, 62.05 mW,
DRC 0, wire 229,216 um. Mutant survivors 8 and 26 of the lane's draw, as
recorded in *Mutant Survivors*.

9 Port registers balanced on the global route, L22
==================================================

Run L22 (commit f96dbe7, built by ``make lane-views`` from the tree stage)
balances the lane's port registers a second time after global route, on
the global route's estimate (``flow/fps_lane/groute_post.tcl``, *Sampler
Clock Trees*, section 2.6). On L21's global-route database the estimate
read the registers of ``clkbuf_leaf_31_clk_regs`` 32.4 to 50.3 ps late,
close to sign-off's 55.2 ps (S17), where the tree stage's placement
estimate had put them 1.2 ps early; the nearest leaves east of them
(``clkbuf_leaf_36_clk_regs``, 1.4 um away) were 23.5 to 35.7 ps early.

Two first attempts of L22 stopped in the new step with ``EST-0104
inconsistent parasitics state`` at the timing repair after the balance.
Each estimate leaves the estimator watching the database, and only a
placement estimate clears the marks that the balance's edits leave; the
step now makes one before the global-route estimate and the repair. The
global route log of L22 then reads:

.. code-block:: text

   [INFO FLW-0891] Port registers, round 0: 311 registers, -35.4 to +50.3 ps from the mean.
   [INFO FLW-0894] clkbuf_leaf_15_clk_regs: BUFx24_ASAP7_75t_L added, port registers 12.3 ps from the mean, was 35.3.
   [INFO FLW-0894] clkbuf_leaf_20_clk_regs: BUFx24_ASAP7_75t_L added, port registers 12.6 ps from the mean, was 35.5.
   [INFO FLW-0891] Port registers, round 1: 311 registers, -35.4 to +35.3 ps from the mean.
   [INFO FLW-0894] clkbuf_leaf_35_clk_regs: BUFx24_ASAP7_75t_L added, port registers 12.4 ps from the mean, was 35.4.
   [INFO FLW-0891] Port registers, round 2: 311 registers, -35.6 to +0.6 ps from the mean.
   [INFO FLW-0894] clkbuf_leaf_38_clk_regs: BUFx24_ASAP7_75t_L added, port registers 12.4 ps from the mean, was 35.6.
   [INFO FLW-0891] Port registers, round 3: 311 registers, -34.0 to +0.6 ps from the mean.
   [INFO FLW-0892] Port registers balanced: 4 clock gates and leaves delayed, 44 registers moved to another leaf.
   [INFO FLW-0913] Port registers on the global route: 311 registers, -34.0 to +0.5 ps from the mean.
   worst slack max 12.14
   worst slack min 20.02

After detailed routing the skew stage read the port registers -17.8 to
+14.2 ps from the mean on the extracted database and made no swap. The
finish stage read setup +21.9 ps and hold +0.3 ps.

Its sign-off run S18 (``signoff/fps_lane.toml -j 8 --record``) ended in
``SIGNOFF PASS fps_lane: 27 passed``. From its report:

.. code-block:: text

   clocks port_skew/func/SS/clk 0.038877 ns (at most 0.04715), gen_unit[3].u_unit.total[30]$_DFF_P_/CLK at 0.3174, mean 0.3563; 0 of 315 port registers over
   clocks port_skew/func/FF/clk 0.021208 ns (at most 0.04715), gen_unit[3].u_unit.total[30]$_DFF_P_/CLK at 0.1927, mean 0.2139; 0 of 315 port registers over
   slack setup/func/SS 0.021886 ns (at least 0), gen_unit[2].u_unit.new_distance[5]$_DFF_P_/QN to u_reduce.candidate_distance[55]$_DFF_P_/D
   slack hold/func/FF 0.004143 ns (at least 0), gen_stage[4].control[35]$_DFF_P_/QN to minimum_group[5]$_DFF_P_/SI
   ir drop/VDD 0.414 % (at most 0.6), 2.9 mV at gen_distance_memory[3].u_memory.u_macro (51.268, 124.944)
   ir drop/VSS 0.36271 % (at most 0.6), 2.54 mV at clkbuf_leaf_34_gen_stage[3].u_gate.gated_clk (96.822, 71.82)
   electrical slew/func/SS 0 pins over; worst _33608_/A1 0.2403 ns (at most 0.32)

The port skew is now set by an early register (38.9 ps at SS), where S17
had one late leaf at 55.2 ps (FF). Other figures of S18: 34,482 placed
cells, 54.11% utilization, 62.10 mW, DRC 0 (258 rules), wire 229,764 um,
LVS and the gate-level bench pass, mutants 28 of 30 (survivors 8 and 26,
as in *Mutant Survivors*).

10 Tops T15 to T18 on lane L22
==============================

The lane abstract now draws each obstruction over the lane's full height
(``flow/common/views.tcl``), so that routing near the lane's edges no
longer changes it; the abstracts of L17e and L21 are equal after that
step. Top T15 (L21's views, from synthesis) was stopped in detailed
routing and not run again.

Top T16 (commit 01a8472) was built from synthesis on L21's views and
routed; its ECO, finish and views were then run again on L22's views,
since the lane's abstract had not changed. Its run T16S failed one
check, hold at FF on a top scan path between two gated row clocks:

.. code-block:: text

   fail hold/func/FF: -0.001304 ns (at least 0), u_dispatch.buffer[276]$_DFF_P_/QN to u_dispatch.buffer[113]$_DFF_P_/SI

Flat timing of T16 with L22 read hold -5.7 ps at FF on lane-to-top paths,
worst ``u_lane1``'s ``ds_credit[0]`` to ``u_dispatch.credit_return[2]``,
which the lane's view read at +3.3 ps: the view puts the lane clock
pin's 19.5 fF directly on the driving buffer (4 ps later at the pin than
the extracted net), and its clock-to-output arc is 5 ps longer than the
flat path through the lane. A database placed and routed on L21's views
is also not what a clean build makes, so new lane timing views now rerun
the top from placement (Makefile, ``place.sum``).

Top T17 (commit a8f744f) was built from synthesis on L22's views. Its
global route stage reached hold +15.0 ps in the repair, and legalizing
its 2,746 hold buffers (moves of up to 65.6 um) left hold at -7.5 ps and
setup at -1.6 ps. Run T17S failed one check:

.. code-block:: text

   fail hold/func/FF: -0.000622 ns (at least 0), u_join.write_data[64]$_DFF_P_/QN to u_table.gen_memory[1].u_memory.u_macro/wdata_in[20]

Flat timing of T17 with L22 passed setup (+21.2 ps) and read the same
hold path at -0.6 ps; its lane-to-top paths, repaired on L22's views from
placement on, passed.

A hold-buffer ECO on the routed top was tried on T16's database
(a script outside the flow: one RVT buffer for each endpoint under 8 ps,
legalized with all other cells locked, the changed nets' wires removed,
incremental global route, then detailed routing). With every net's
guides kept, the detailed router began to route all nets again and
counted 517,000 violations at 20% of its first pass; with the guides of
the 24 changed nets only, it counted the same, and the run was stopped
at 828,000 violations and 45 GB of memory. It is not part of the flow.

Top T18 (commit dc04c9f) adds two changes to T17's flow:

- The top's global route stage repairs a second time after legalizing
  the first round (``flow/fps_top/global_route_repair.tcl``). On T18 the
  first round inserted 2,607 hold buffers, legalizing them left 14
  endpoints short, and the second round inserted 14 more.
- The flow's constraints give the 439 registers that the lanes' outputs
  reach 18 ps of hold uncertainty, against 8 ps in the mode files
  (``constraints/fps_top.flow.sdc``), for the 9 ps by which flat timing
  reads those paths worse than the views.

The global route stage ended at setup +1.2 ps and hold +3.6 ps (flow
constraints), the threshold-swap stage read the routed database at setup
+20.8 ps and hold +2.6 ps and made one swap, and the finish stage read
+20.8 ps and +5.8 ps. Its run T18S (``signoff/fps_top.toml -j 8
--record``, at the bump phase of sweep W2's worst, 10 um, 45 um, ``VSS``
first) ended in ``SIGNOFF PASS fps_top: 29 passed``. From its report:

.. code-block:: text

   slack setup/func/SS 0.019006 ns (at least 0), out_ready to u_output.out_data[47]$_SDFFE_PN0P_/D
   slack hold/func/FF 0.006185 ns (at least 0), u_scan.u_term_yz.square_sum[7]$_DFF_P_/QN to u_loader.gen_load[0].data[8]$_DFF_P_/SI
   ir drop/VDD 1.5396 % (at most 1.8), 10.8 mV at clkbuf_leaf_150_clk_regs (283.284, 43.74)
   ir drop/VSS 1.5886 % (at most 1.8), 11.1 mV at u_table.gen_memory[2].u_memory.u_macro (304.511, 87.648)
   clocks port_skew/func/SS/clk 0.019355 ns (at most 0.04715), u_mbist_ctrl.lane_start$_SDFF_PN0_/CLK at 0.6318, mean 0.6124; 0 of 112 port registers over
   levels fps_lane build/signoff/fps_lane/report.json says PASS

Other figures of T18S: 41,652 placed cells, 37,632 at synthesis, 292.94
mW with each lane copy at S18's 62.10 mW, DRC 0, LVS, equivalence and
the gate-level bench pass, mutants 29 of 30 (control 19 of 20), coverage
99.8% of lines and 98.9% of branches.

The project's own checks on T18 and L22 (``scripts/flat_timing.sh``,
``scripts/physical_checks.tcl``, ``scripts/port_clock_skew.tcl``,
``scripts/scan/four_state.py`` on the RTL and on both final netlists)
passed:

.. code-block:: text

   Mode   Corner  Setup WNS    Setup TNS   Viol   Hold WNS     Hold TNS   Viol
   func   slow          5.3          0.0      0       27.4          0.0      0
   func   fast        187.0          0.0      0        2.1          0.0      0
   shift  slow        635.2          0.0      0       27.4          0.0      0
   shift  fast        793.8          0.0      0        2.1          0.0      0
   mbist  slow          5.3          0.0      0       27.4          0.0      0
   mbist  fast        187.0          0.0      0        2.1          0.0      0
   FLAT TIMING PASS

   Level          LVT      RVT     SLVT  Other   Area um2   SLVT um2  By count   By area
   fps_lane      6016    24828     3638      0     4559.2      438.3     10.6%      9.6%
   fps_top      12186    25091     4375      0     6694.7      486.0     10.5%      7.3%
   Cells, taps and macros over core                    54.1%
   PHYSICAL CHECKS PASS

   Corner  Group  Registers        Min        Max     Spread Worst offset
   slow    data         311      338.5      370.5       32.0        -17.8
   fast    data         311      202.1      223.5       21.5        -11.9
   PORT CLOCK SKEW PASS

Flat setup (+5.3 ps) reads 13.7 ps less than the top's own run through
the views (+19.0 ps). Both worst paths are the same one, ``out_ready``
into ``u_output.out_data[47]``, and differ only in the reference pin of
the input delay. The SDC places the port budget at the mean clock
arrival of the block's registers. In T18S those are the top's own
registers, and the reference is ``u_loader.seed_id[11]``. In the flat
session the lanes' registers count too, so the reference becomes
``u_lane3/gen_unit[3].u_unit.old_difference[7]`` at 666.9 ps, and the
input's data starts 13.7 ps later against the same capture edge
(``own_checks/flat/func_slow/setup_paths.rpt`` against
``signoff/fps_top/timing/func/SS/sta.tsv``). The paths themselves time
alike. The published budgets count from the top's figure (612.4 ps at
SS, doc/integration.rst, section 4), so the flat figure is the more
pessimistic of the two.

Sweep W3 (``scripts/ir_sweep.py signoff/fps_top.toml --straps STRAPS
--define bumps --block fps_lane --fewest-bumps --phase 10 45 VSS --phase
40 45 VDD --parallel 6 -j 6``) ran the sign-off ``power`` and ``ir``
checks on T18 for 20 phases: the 18 that give some lane copy or the
center its fewest bumps of a net, and the two worst phases of W2. Each
phase took about 5.5 minutes; all 200 phases, about 80 minutes at 14 at
a time, were not run on T18. All 20 passed
(``sweep passed: 20 of 20 phases within the limit``); from its
``summary.txt`` (excerpt):

.. code-block:: text

   worst drop over 20 phases, % of the supply, limit 1.8 %
     fps_top VDD    1.675  phase_x40_y45_vdd
     u_lane3 VDD    0.992  phase_x35_y45_vdd
     fps_top VSS    1.589  phase_x10_y45_vss
     u_lane0 VSS    0.544  phase_x35_y45_vss
   worst phase: phase_x40_y45_vdd, 1.675 %

The sign-off bump map (``signoff/fps_top.bumps.toml``) was moved to that
phase, 40 um, 45 um, ``VDD`` first, for the release runs below.
``scripts/ir_copies.py`` on T18S and S18 put every lane copy within its
2.4%, the worst ``u_lane3`` on ``VDD`` at 1.133%.

The release runs were made at commit 123cae7, whose bump map is W3's
worst phase: ``signoff run signoff/fps_lane.toml --release -j 4`` (S18R)
ended in ``SIGNOFF PASS fps_lane: 29 passed``, and ``signoff run
signoff/fps_top.toml --release -j 8`` (T18R) in ``SIGNOFF PASS fps_top:
30 passed``, with its level check on S18R and its drop at 1.6754% on
``VDD`` (``clkbuf_leaf_150_clk_regs``) and 1.5639% on ``VSS`` (table
memory 2). ``scripts/ir_copies.py`` on T18R and S18 put every lane copy
within 2.4%, the worst ``u_lane3`` on ``VSS`` at 0.901% (1.126% at 1.25
times the power, against 3%). An earlier
release run of the lane, made from a checkout whose record still held
S17's figures, failed only its record check (setup 21.9 ps against the
recorded 2.0 ps) and is not counted.


11 Closing run from an empty build folder
=========================================

``make signoff NUM_CORES=14`` ran in a fresh clone of commit ``58dda32``
whose ``build`` link pointed at an empty folder. It built lane L23 from
synthesis to its views in 40 minutes and top T19 on L23's views in 95
minutes, then started ``scripts/signoff_all.sh``. Before that step began,
the clone was moved forward to commit ``68b1af0``, which adds the lane's
own bench (``tb/fps_lane_tb.sv`` and the ``[[extra_bench]]`` of
``signoff/fps_lane.toml``) and changes records and documents. No input of
either level's flow changed between the two commits, so the databases are
those that a clean build of ``68b1af0`` makes, and the sign-off runs and
own checks below ran on ``68b1af0``.

L23 and T19 are identical to L22 and T18. ``6_final.odb``, ``6_final.def``,
``6_final.v``, the LEF abstracts and the Liberty views of every corner are
byte for byte the same at both levels, as are the metrics of every stage
from synthesis to the final report. The GDS files differ only in their
library and structure dates (``BGNLIB`` and ``BGNSTR`` records) and the
SPEF files only in their ``*DATE`` line.

.. table:: Closing run, commit ``68b1af0``

   ==================  ==========================  =============================================
   Step                Run                         Result
   ==================  ==========================  =============================================
   Lane sign-off       S19 on L23                  ``SIGNOFF PASS fps_lane: 29 passed``, 377 s
   Top sign-off        T19S on T19, phase 40 um,   ``SIGNOFF PASS fps_top: 30 passed``, 1,229 s
                       45 um, ``VDD`` first
   Scan flush          lane, top with the lanes    pass: 4 of 4 and 20 of 20 chains, 23,265
                                                   flops
   Four-state reset    RTL and final netlists      pass: 0 unknown values in 400 cycles
   Flat timing         T19 with four L23 copies    pass: setup +5.3 ps (SS), hold +2.1 ps (FF),
                                                   every mode
   Physical            L23 and T19                 pass: SLVT 10.6% and 10.5% by count,
                                                   54.1% utilization, channels 10.0 um
   Port clock skew     L23                         pass: 32.0 ps spread at SS, worst -17.8 ps
   IR sweep            W5, all 200 phases on T19   pass: 200 of 200 phases, worst 1.675% on
                                                   ``VDD`` at 40 um, 45 um, ``VDD`` first
   ==================  ==========================  =============================================

The lane's run S19 reads setup +21.9 ps at SS, hold +4.1 ps at FF, port
skew 38.9 ps, drop 0.414% on ``VDD`` and 0.363% on ``VSS``, 62.10 mW,
54.11% utilization, mutants 29 of 30 (control 20 of 20) with the lane's
own bench, coverage 100% of lines and branches. The top's run T19S reads
setup +19.0 ps at SS, hold +6.2 ps at FF, drop 1.6754% on ``VDD``
(``clkbuf_leaf_150_clk_regs``) and 1.5639% on ``VSS`` (table memory 2),
292.94 mW with each lane at S19's 62.10 mW, 41,652 placed cells, and its
level check on S19. ``scripts/ir_copies.py`` on T19S and S19 puts every
lane copy within 2.4%, the worst ``u_lane3`` on ``VSS`` at 0.901% (top at
the pins 0.538% and the lane's own 0.363%), or 1.126% at 1.25 times the
power against 3%.

The driver ended with ``10 passed, 0 failed`` and exit status 0 after
4 hours 4 minutes of wall-clock time for the whole ``make signoff``, of
which the sweep W5 (14 phases at a time, beside the release run T19R for
its first half hour) took 76 minutes. W5's summary equals W4's below, phase
for phase in its worst figures.

Before the closing run, sweep W4 ran all 200 phases on T18 (the 20 of W3
with ``--resume``, and the other 180 at nine at a time). Every phase
passed, and the worst stayed at 40 um, 45 um with ``VDD`` first:

.. code-block:: text

   worst drop over 200 phases, % of the supply, limit 1.8 %
     fps_top VDD    1.675  phase_x40_y45_vdd
     u_lane0 VDD    0.948  phase_x35_y45_vdd
     u_lane1 VDD    0.899  phase_x20_y45_vdd
     u_lane2 VDD    0.937  phase_x35_y45_vdd
     u_lane3 VDD    0.992  phase_x35_y45_vdd
     fps_top VSS    1.589  phase_x10_y45_vss
     u_lane0 VSS    0.544  phase_x35_y45_vss
     u_lane1 VSS    0.519  phase_x40_y45_vdd
     u_lane2 VSS    0.499  phase_x25_y45_vss
     u_lane3 VSS    0.538  phase_x40_y45_vdd
   worst phase: phase_x40_y45_vdd, 1.675 %
   sweep passed: 200 of 200 phases within the limit

Release 1.2 was made in the same clone at commit ``68b1af0`` on the
closing run's databases: ``signoff run signoff/fps_lane.toml --release -j
4`` (S19R) ended in ``SIGNOFF PASS fps_lane: 29 passed``, with mutants 28
of 30 since the lane bench does not count at a release, and ``signoff run
signoff/fps_top.toml --release -j 4`` (T19R) in ``SIGNOFF PASS fps_top:
30 passed``, with its level check on S19R and the drop of T19S (1.6754%
on ``VDD``, 1.5639% on ``VSS``). ``scripts/ir_copies.py`` on T19R and S19R
gave the same copy table as on T19S and S19.


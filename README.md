# Voxel-Bucketed Farthest-Point Sampler

`fps_top` picks up to 1,024 samples from a lidar sector cloud of up to
4,096 points by exact farthest-point sampling. Points arrive grouped by
voxel on a 64-bit stream, four hardened lane partitions (`fps_lane`) keep
every point's distance to the samples so far, and the top level prunes
buckets by a voxel-box bound, joins the lanes' maxima and sends each sample
on a 64-bit output stream. It is built in ASAP7 at 1.06 GHz with
OpenROAD-flow-scripts and the team's own Tcl hooks.

![Routed lane partition](doc/images/fps_lane_final.png)

![Routed top level, M8 and M9 hidden](doc/images/fps_top_final.png)

Both levels are signed off at the outline of 54% lane utilization (lane
114.156 x 142.56 um, block 580.662 x 143.37 um, 4.05:1; doc/floorplan.rst,
sections 2 and 10). Release 1.4 is release 1.3 with ECO 1, the stop
distance (doc/spec.rst, section 11), made on release 1.3's routed top.
A `make signoff` from an empty build folder at commit 1bbf504 built lane
L26, the released top T22 and the ECO top E4, and ran the three sign-off
configurations and the project's own checks, all of which pass
(runs/release_14.rst, section 1). All three end in **SIGNOFF PASS**: the
lane's run S22, the top's run T22S and the ECO top's run E4S, the tops'
level checks on the lane's GDS included. The release runs S22R, T22R and
E4R pass the release bars. L26, T22 and E4 repeat the development builds
L25, T21 and E3 byte for byte in their DEF, netlists and views
(runs/release_14.rst, section 2). Release 1.3 carries lane timing views
that are no longer optimistic by tens of picoseconds: their setup and
hold values are derated tables over the port slews, each clock-to-output
arc has a late and an early table, and every input pin has a slew limit
(doc/timing.rst, section 8).

Since release 1.4 the RTL, flow and sign-off configurations carry five
mends. The sequencer waits for the SAMPLE in flight, so no output word is
lost however long `out_ready` is held low. Both levels take their power
over the lanes' reads of a full iteration, in which every lane streams a
point every cycle. The top aligns its lane clocks to the routed lane's
measured port-register insertion (349.3 ps at SS, where release 1.4
assumed 307 ps). The reset crossing's reason states synchronous assertion
and release. The BIST control takes `mbist_start` only once the lanes
have left reset, from the eighth `clk` edge after both reset ports rise,
so a start can no longer run the table's engine alone (doc/spec.rst,
section 8). The layouts since release 1.4 also fix the top's pins at the
positions of doc/integration.rst, trim the lane clocks after the
threshold swaps, and read the SPEF once for each corner in the swap stage
of both levels. Top T26 on lane L29 (runs/top_t26.rst) is the top that
the build at this commit makes; its sign-off run T26S and the lane's S25
end in **SIGNOFF PASS**, and their own checks pass (see the section "Top
T26"); so do their release runs S25R and T26R. No `make signoff` from an
empty build folder has finished since release 1.4, and no ECO top that
carries the mend has passed its sign-off (runs/top_t26.rst, section 7).

What is not done:
- No `make signoff` from an empty build folder has finished since
  release 1.4's at commit 1bbf504. Its layout (lane L26, top T22, ECO top
  E4) is the last that finished and signed off, and both of its tops,
  the delivered ECO top E4 included, lose output words when `out_ready`
  is held low: held for about three iterations, the output queue takes a
  SAMPLE while full and loses a word, and with a short sample count the
  END's STATUS is lost and the END never answered (runs/top_t23.rst,
  section 1). T26 carries the mend; no ECO top that carries it has
  passed its sign-off.
- From an empty folder the chain of stages takes more than eight hours
  on the current machine. The build at commit f27f181, whose stages are
  those of this commit, built lane L32 in 134 min and signed it off
  (S27: **SIGNOFF PASS**, with S25's figures and the four own checks
  passing), and routed top T29 globally with no overflow; T29 was in its
  detailed route when the build was stopped. Earlier builds took
  3 h 18 min for T26 and about two hours for the ECO stages on T26, and
  the ECO top's sign-off and own checks take about 45 min more. The
  folders of the two builds before it were lost with their machines
  (runs L30 and T28). The release runs S25R and T26R were made on the
  development databases L29 and T26 (runs/top_t26.rst, section 5), and no
  release run or hand-off view has been made from a build from an empty
  folder since release 1.4.
- The ECO top on T26 (E12) fails its sign-off on the clock slew at TT:
  65.96 ps at `u_loader.stop_distance[4]`, 9 of 8,668 clock pins over
  60 ps, all of them new registers, with every other check and the eight
  goals passing and the ECO's own checks passing (runs/top_t26.rst,
  section 4). The new registers had been joined to clock leaves before
  placement, bounded by sink count only, and three leaves stretched over
  up to 36 um. The scan stage now joins each placed register to the leaf
  whose span grows least, within the release's largest leaf (widest
  19.4 um on T26's database), which has been judged at global route
  only: no ECO top has been routed or signed off with it (eco/eco1/README.rst,
  section 5.9). The ECO figures below are those of E4 on T22.
- T26's setup margin at SS is 2.9 ps (T25: 18.6 ps), on a path inside
  `u_scan`.
- The 200-phase IR sweep was not run on T26; its figures are those of
  W10 on T25, which has the same grid and outline.
- The back-pressure case `o2_held_end_status` takes 4 samples. The
  reported case of 3 samples and a 3,000-cycle hold did not fail with
  release 1.4's sequencer on this bench's cloud, because the held seed and
  two queued words only just fill the output.
- On T25 the sign-off phase (10 um, 45 um, `VSS` first) is the worst of
  the 200-phase sweep W10 (1.615% on `VSS`). On T22 it was the worst to
  within 0.0004 points: W9's worst was 1.5891% on `VSS` at 5 um, 45 um
  with `VDD` first, against 1.5887% at the sign-off phase.
- The lane views still read lane boundary paths up to 10.0 ps (setup) and
  0.8 ps (hold) better than flat timing (run V4), because a lumped pin
  capacitance cannot express the lane's resistive clock input net. The
  corrections are stated in doc/integration.rst, section 2.1, and `make
  signoff` checks them.
- Three mutants of the sign-off draws survive, lane 26 and top 8 and 104,
  because no input at the block's ports can show them (runs/mutants.rst).
  On T24 to T26 the top's draw numbers the loader's point-count mutant
  103 (runs T24P, T25S and T26S). Lane mutant 8 is caught by the lane's
  own bench, which does not count at a release, so the lane's release run counts 28 of 30. The ECO's draw
  has the top's survivors 8 and 104, and none of its mutants lies in the
  logic that the ECO adds.
- The ECO top holds at FF by +3.9 ps (on `winner_zero`), less than the
  released top's +6.0 ps. The ECO's route underestimates the new loads of
  released nets at global route, and after routing only threshold swaps
  close timing, with 10 ps of setup margin (eco/eco1/README.rst,
  section 5.4).
- Release 1.3's per-copy IR figures on `VDD` (1.663% and 1.692% at
  1.25x) were computed with a supply taken from the report's rounded mV
  and overstate the drop at the pins. Release 1.4's runs use the
  corrected script (doc/power_grid.rst, section 9.3).
- The memory models are typical only, and the macro power is the stated
  figure, so the IR and power figures are estimates (doc/power_grid.rst).
  The released RTL is frozen (doc/spec.rst, section 10); ECO 1 changes a
  patched copy of it.

## Targets and results

The figures below come from the closing run of release 1.4 and the runs
named in the last column, which are listed in runs/index.rst. IR figures
at 1.25 times the power are the 1x solution scaled, which is exact for a
static solve (doc/power_grid.rst, section 7).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, 29 checks (L26) | S22 |
| Sign-off, top level | SIGNOFF PASS | PASS, 30 checks, level check included (T22 on L26) | T22S |
| Core clock at SS, 0.63 V, 100 C, lane | 943 ps | setup +21.9 ps | S22 |
| Hold at FF, lane | 0 ps | +4.1 ps | S22 |
| Core clock at SS, top level | 943 ps | setup +6.6 ps | T22S |
| Hold at FF, top level | 0 ps | +6.0 ps (worst over modes and corners) | T22S |
| Flat timing of the whole hierarchy, every mode, SS and FF | 0 ps | setup +6.6 ps, hold +2.0 ps | own check on T22 and L26 |
| Lane views against flat timing, boundary paths | no better than flat, or the stated correction | within the corrections: up to +5.7 ps (SS) and +10.0 ps (FF) on setup, +0.8 ps and +0.5 ps on hold | V4 |
| Block outline (specification goal 78,500 to 85,000 um2) | 4:1 within 2% | 580.662 x 143.37 um, 4.05:1, 83,250 um2 | T22S |
| Channels between lanes | 10 um at most | 10.0 um, east pair mirrored | own check on T22 |
| SLVT share per level | 32% | lane 10.6% by count, 9.6% by area; top 10.5% and 7.2% | own check on L26, T22 |
| Port-register clock skew, lane | 47.15 ps from the mean | 38.9 ps at SS, 21.2 ps at FF | S22 |
| Port-register clock skew, top | 47.15 ps (clk), 62.5 ps (fab_clk) | 32.5 ps and 14.2 ps at SS in func | T22S |
| Static IR drop, lane share at the workload's power | 0.6% per rail (0.75% at 1.25x) | VDD 0.414%, VSS 0.363% (0.517% and 0.453% at 1.25x) | S22 |
| Static IR drop, top share with the lanes' power | 1.8% per rail (2.25% at 1.25x) | VDD 1.465%, VSS 1.589% at the sign-off phase 10 um, 45 um, VSS first (1.832% and 1.986% at 1.25x); worst of 200 phases 1.589% on VSS (5 um, 45 um, VDD first; 1.986% at 1.25x) | T22S, W9 |
| Drop per lane copy, top and lane added | 3% per rail at 1.25x | 1.154% (u_lane3, VDD) at the sign-off phase; 1.256% (u_lane3, VDD) with the worst pins of any phase | T22S, S22, W9 |
| Scan chains, final netlists | every flip-flop on a chain, pattern flushed | lane 4 of 4 chains (3,663 flops); top with the lanes 20 of 20 chains (23,265 flops) | own check on L26 and T22 |
| No unknown control output after reset, gate level | none | 0 in 400 cycles | own check on T22 and L26 |
| Full iteration, every bucket dispatched | 600 cycles | 299 (workload), 359 (r3 and c3 clouds) | S22, T22S |
| Loop: last closing record to next sample at the lanes | 8 cycles | assertion in `fps_top` never fired | every bench run |
| Lane utilization (routed cells, taps and macros over the core) | 54% | 54.1% | S22, own check |
| Lane die area (specification goal) | 15,900 to 16,600 um2 | 16,274 um2 | S22 |
| Lane size (estimate 24,000 instances) | 48,000 cells | 27,590 cells at synthesis | S22 |
| Top size (estimate 16,000 instances) | 48,000 cells at synthesis | 37,632 cells at synthesis (table by unit in doc/spec.rst, section 9.2) | T22S |
| Power, block, busiest window | a figure, not a limit | 292.86 mW (each lane copy 62.10 mW) | T22S, S22 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20; lane 29 of 30 and 20 of 20 | T22S, S22 |
| Coverage, lines and branches | 90% | top 99.8% and 98.9%; lane 100% and 100% | T22S, S22 |

The top level synthesizes to 2.35 times its estimate of 16,000
instances. Its record queues, per-lane running best and dispatch queues
hold 3,760 of its 8,634 flip-flops (doc/spec.rst, section 9.2); nothing
was padded or cut to move the count.

## Top T26

T26 is the top that the build at this commit makes, on lane L29
(runs/top_t26.rst). S25 and T26S ran with `--record` and wrote both
levels' rows of runs/signoff.csv. The own checks ran as the steps of
`scripts/signoff_all.sh` do, on the same databases. The records of the
layouts before it, T24 with its hold miss and T25 with the first lane
clock trim, are runs/top_t24.rst and runs/top_t25.rst. Lane L32, built
from an empty folder at commit f27f181, signs off as S27 with every
figure of S25's row (runs/top_t26.rst, section 7).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, 28 checks (L29) | S25 |
| Sign-off, top level | SIGNOFF PASS | PASS, 29 checks, level check on S25 included | T26S |
| Release bars, lane and top | SIGNOFF PASS with `--release` | PASS, 29 and 30 checks, record against S25's and T26S's rows | S25R, T26R |
| Sign-off, ECO top on T26 | SIGNOFF PASS | FAIL, 29 checks pass: clock slew at TT 65.96 ps against 60 ps on 9 new registers; goals pass (637 added, 177 removed, 38 resized, 0 moved, 2,244 nets rerouted); setup +10.6 ps, hold +7.3 ps | E12S |
| Core clock at SS, hold at FF, lane | 943 ps, 0 ps | setup +21.9 ps, hold +4.1 ps | S25 |
| Core clock at SS, hold at FF, top | 943 ps, 0 ps | setup +2.9 ps, hold +7.3 ps at FF (+20.2 ps at SS) | T26S |
| Flat timing, every mode, SS and FF | 0 ps | setup +2.9 ps; hold +4.1 ps at FF, +19.3 ps at SS | own check on T26 and L29 |
| Lane clock alignment, routed, SS | 25 ps ahead to 8 ps after the top registers' mean | -13.1, -16.0, +5.1 and -14.5 ps (u_lane0 to u_lane3) | own check on T26 |
| Lane views against flat timing | the stated corrections | within them: up to +5.5 ps (SS) and +7.8 ps (FF) setup, +1.0 ps and +0.9 ps hold | own check on T26 and L29 |
| Power, busiest window (lanes streaming every cycle) | a figure, not a limit | 321.42 mW (each lane copy 68.65 mW) | T26S, S25 |
| Static IR, lane share | 0.6% per rail (0.75% at 1.25x) | VDD 0.415%, VSS 0.452% (0.519% and 0.565% at 1.25x) | S25 |
| Static IR, top share with the lanes' power | 1.8% per rail (2.25% at 1.25x) | VDD 1.530%, VSS 1.619% at the sign-off phase (1.913% and 2.024% at 1.25x) | T26S |
| Drop per lane copy, top and lane added | 3% per rail at 1.25x | 1.228% (u_lane1, VSS) at the sign-off phase | own check on T26S and S25 |
| Port-register clock skew | 47.15 ps (clk), 62.5 ps (fab_clk) | lane 32.0 ps; top 9.2 ps and 15.6 ps at SS in func | own check on L29, T26S |
| Scan chains, final netlists | every flip-flop on a chain, pattern flushed | lane 4 of 4 chains; top with the lanes 20 of 20 chains (23,266 flops) | own check on L29 and T26 |
| No unknown control output after reset | none | pass on RTL and on the final netlists | own check on T26 and L29 |
| BIST start after a reset | ignored at edges 1 to 7, a whole run from edge 8 | bench run `mbist` passes on RTL and on the synthesized and final netlists | T26S |
| SLVT share per level | 32% | lane 10.6%, top 10.5% by count | own check on L29, T26 |
| Power window, every lane reading every cycle | every point memory reads each cycle | 256 of 256 cycles | own check (`scripts/macro_power.py`) |

## Release 1.4

Release 1.4 is recorded at commit 1bbf504, on the databases of its
closing run (lane L26, top T22, ECO top E4), with the release bars. Both
tops ran at the sign-off phase of the bump map (10 um, 45 um, `VSS`
first). The ECO top is delivered beside the released top; the released
top's figures are those of release 1.3. Both tops of release 1.4, the
ECO top E4 included, lose output words when `out_ready` is held low
(runs/top_t23.rst, section 1); the mend is in the RTL since, and no
layout of the ECO top with it has been signed off.

| Level | `signoff run --release` | Figures |
|---|---|---|
| `fps_lane` | SIGNOFF PASS, 29 checks pass (run S22R) | as S22; mutants 28 of 30 without the lane bench |
| `fps_top` | SIGNOFF PASS, 30 checks pass (run T22R), level check on S22R | IR 1.465% `VDD`, 1.589% `VSS`; 1.832% and 1.986% at 1.25x against 2.25% |
| `fps_top` with ECO 1 | SIGNOFF PASS, 31 checks pass (run E4R), level check on S22, record and goals included | setup +10.5 ps, hold +3.9 ps; IR 1.467% `VDD`, 1.592% `VSS`; 587 cells added, 178 removed, 23 resized, 0 moved |

Every lane copy, with the top's drop at its pins and the lane's own worst
drop added, stays within 3% at 1.25 times the power: 1.154% at worst
(u_lane3, `VDD`) at the sign-off phase of T22S, 1.256% (u_lane3, `VDD`) with the worst pins
of the 200-phase sweep W9, and 1.154% and 1.180% on the ECO top at the two phases (runs/release_14.rst,
section 1).

## Release 1.3

Release 1.3 is recorded at commit 8f23008, on the databases of its
second closing run (lane L25, top T21), with the release bars. The top
ran at the sign-off phase of the bump map (10 um, 45 um, `VSS` first).

| Level | `signoff run --release` | Figures |
|---|---|---|
| `fps_lane` | SIGNOFF PASS, 29 checks pass (run S21R) | as S21; mutants 28 of 30 without the lane bench |
| `fps_top` | SIGNOFF PASS, 30 checks pass (run T21R), level check on S21 | IR 1.465% `VDD`, 1.589% `VSS`; 1.832% and 1.986% at 1.25x against 2.25% |

The IR maps of both levels at 1.25 times the power, with the 3% limit and
each level's share marked, are drawn from S21R and T21R
(doc/images/ir_fps_*.png, doc/power_grid.rst, section 9.4). Every lane
copy, with the top's drop at its pins and the lane's own worst drop
added, stays within 3% at 1.25 times the power: 1.663% at worst
(u_lane3, `VDD`) at the sign-off phase, and 1.692% (u_lane3, `VDD`) with the worst
pins of the 200-phase sweep W7 (runs/release_13.rst, section 3). Those
two `VDD` figures are overstated (doc/power_grid.rst, section 9.3); the
corrected script reads 1.154% and 1.256% on the same databases.

The hand-off views of both levels are built by `make views` and
described in doc/integration.rst.

The first closing run's release runs S20R and T20R (commit 68d3d95,
lane L24, top T20) passed the release bars too, but that run failed the
project's own flat timing check. Release 1.2, at commit 68b1af0 (lane
L23, top T19), passed the release
bars at both levels (S19R, T19R) with views that were later found
optimistic. Release 1.1, at commit 123cae7 (lane L22, top T18, built
stage by stage), passed them too (S18R, T18R). Release 1.0, at commit
8aae3e6 (lane L17e, top T12), failed them at both levels: the lane on a
`VDD` drop of 0.602% against 0.6% (S14R), the top on the level check
(T12R).

## ECO 1 (stop distance)

ECO 1 adds the STOP packet and the stop distance (doc/spec.rst, section
11) as a functional ECO on the routed top of release 1.3. The released
RTL, tests and scripts stay as they are, and `make` still builds release
1.3. The RTL, model and bench changes are patches in eco/eco1/, applied
to a copy of the tree; `make eco1` runs the ECO's stages on the released
top, and `make views` and `make signoff` include it (eco/eco1/README.rst,
section 5). The figures below come from release 1.4's closing run: the
ECO top E4, made by those stages on T22, and its run E4S, the ECO steps
of `make signoff` (runs/release_14.rst). E4 repeats the development run
E3 (commit ebaa457) byte for byte in its DEF, netlist and views. Earlier
runs of the same stages without the swap stage's 10 ps margin (E1, E2)
signed off at +2.1 ps of setup.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of the ECO top | SIGNOFF PASS | PASS, 31 checks, level check on the lane's S22 | E4S |
| Release bars on the ECO configuration | SIGNOFF PASS | PASS, 31 checks, level check on S22 | E4R |
| Frozen placement, pins, pin order, outline | no change but the listed removals | 0 changes; 178 removed gates listed | E4S |
| Cells added, removed, resized, moved | 650, 200, 100, 0 at most | 587, 178, 23, 0 | E4S |
| Nets rerouted | 2,500 at most | 1,894 | E4S |
| Core clock at SS, hold at FF | 943 ps, 0 ps | setup +10.5 ps, hold +3.9 ps | E4S |
| Flat timing, every mode, SS and FF | 0 ps | setup +10.5 ps, hold +2.0 ps | own check on E4 |
| Scan chains | every flip-flop on a chain, flushed | 20 of 20 chains, 23,297 flops | own check on E4 |
| Static IR, top share | 1.8% per rail | VDD 1.467%, VSS 1.592% at the sign-off phase; VDD 1.427%, VSS 1.591% at the sweep's worst phase (W9) | E4S, own check on E4 |
| Drop per lane copy, top and lane added | 3% per rail at 1.25x | 1.154% (u_lane3, VDD) at the sign-off phase; 1.180% at the sweep's worst phase | own check on E4S and S22 |
| New bench runs and seeded faults of the stop compare | all pass; each fault caught | 32 of 32 runs; 12 of 13 faults caught; the thirteenth, a STOP applied ahead of a reset, changes no port (eco/eco1/README.rst, section 4.2) | patched copy |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `lane/`, `top/`, `common/` (wrappers, synchronizers, BIST) |
| `tb/` | Testbench `fps_tb` and the simulation models of the three memory macros |
| `model/` | Bit-exact reference model |
| `tests/` | Model tests and the generated bench cases (`tests/cases/`) |
| `constraints/` | SDC of both levels by mode (`func`, `shift`, `mbist`) |
| `flow/` | ORFS configuration and hooks of each level |
| `scripts/` | Floorplan check, bump map and IR sweep, scan flush, four-state reset check, flat timing, physical checks, sign-off driver |
| `signoff/` | Sign-off configurations and locked limits |
| `doc/` | Specification, interfaces, floorplan, timing, power grid, design review |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout
and Python 3.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what
it needs. It runs the model tests, the check of the reset crossings'
reasons against the RTL, the sign-off tool's `lock`, `design`,
`bench`, `coverage` and `mutants` checks, the lane's flow through global
placement with the floorplan check, and `signoff run --early` on both
levels (the top on the placed lane's views).

`make views` builds both levels from synthesis to GDS and writes their
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC)
under `build/`. `make signoff` does the same and then runs both sign-off
configurations and the project's own checks (`scripts/signoff_all.sh`):
the power window (every lane streams a point every cycle of it), scan
flush and four-state reset simulation, flat timing of the whole
hierarchy, SLVT share, utilization and channels, port-register clock
skew, the top's lane clock alignment, the lane views against flat timing, the IR maps at 1.25 times the
power with a solve at that power and the drop of each lane copy, and the
IR sweep over all 200 bump phases (`scripts/ir_sweep.py`).
Both targets also build ECO 1 on the released top (`make eco1`, written
to `build/eco1/`), and `make signoff` then signs it off with
`signoff/fps_top_eco1.toml` and runs the own checks on it
(eco/eco1/README.rst, section 5).
Every flow stage runs on seven threads whatever `NUM_CORES` says, so that
each of these targets builds the same layout. `make -j4 signoff
NUM_CORES=8` runs each sign-off group of `scripts/signoff_all.sh` once its
databases are built, beside the flow of the next level (the lane's
sign-off beside the top's flow, the top's sign-off and the sweep beside
the ECO's stages), and the tally of all groups decides. Other targets:
`make sim` runs the bench in Verilator, `make lane-place`, `make lane-final`,
`make top-place` and `make top-final` build one level to a stage, and
`make images` draws the pictures in `doc/images`.

`build/` is where everything is built. On a development machine it is a
link to a folder under /var/cache, so that a clean checkout starts empty.

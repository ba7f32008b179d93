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

Both levels pass sign-off at the outline of 54% lane utilization (lane
114.156 x 142.56 um, block 580.662 x 143.37 um, 4.05:1; doc/floorplan.rst,
sections 2 and 10). The flow of this commit builds lane L22 and top T18
on L22's views. The lane's run S18 and the top's run T18S, full runs of
`signoff/fps_lane.toml` and `signoff/fps_top.toml` on those databases,
both end in **SIGNOFF PASS**, the top's level check on the lane's GDS
included (runs/outline_54.rst, sections 9 and 10; runs/index.rst). The
project's own checks pass on L22 and T18: flat timing of the whole
hierarchy in every mode at SS and FF, scan flush, four-state reset,
SLVT share, utilization and channels, port-register skew, and the IR
drop per lane copy.

What is not done: a clean `make signoff` from an empty build folder has
not been run (the lane was built stage by stage as its files changed,
and the top from synthesis on L22's views); the bump-phase sweep on T18
(W3) covered 20 of the 200 phases (those with the fewest bumps in some
region, and the two worst phases of the full sweep W2 on T12); the
integration notes keep some figures of the earlier L17e and T12
(doc/integration.rst, section 1); two mutants of each level's draw still
survive, lane 8 and 26 and top 8 and 104 (runs/mutants.rst). The RTL is frozen (doc/spec.rst,
section 10).

## Targets and results

The figures below come from the runs named in the last column, which are
listed in runs/index.rst and runs/outline_54.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, 27 checks (L22) | S18 |
| Sign-off, top level | SIGNOFF PASS | PASS, 29 checks, level check included (T18 on L22) | T18S |
| Core clock at SS, 0.63 V, 100 C, lane | 943 ps | setup +21.9 ps | S18 |
| Hold at FF, lane | 0 ps | +4.1 ps | S18 |
| Core clock at SS, top level | 943 ps | setup +19.0 ps | T18S |
| Hold at FF, top level | 0 ps | +6.2 ps (worst over modes and corners) | T18S |
| Flat timing of the whole hierarchy, every mode, SS and FF | 0 ps | setup +5.3 ps, hold +2.1 ps | own check on T18 and L22 |
| Block outline (specification goal 78,500 to 85,000 um2) | 4:1 within 2% | 580.662 x 143.37 um, 4.05:1, 83,250 um2 | T18S |
| Channels between lanes | 10 um at most | 10.0 um, east pair mirrored | own check on T18 |
| SLVT share per level | 32% | lane 10.6% by count, 9.6% by area; top 10.5% and 7.3% | own check on L22, T18 |
| Port-register clock skew, lane | 47.15 ps from the mean | 38.9 ps at SS, 21.2 ps at FF | S18 |
| Port-register clock skew, top | 47.15 ps (clk), 62.5 ps (fab_clk) | 19.4 ps and 15.7 ps at SS | T18S |
| Static IR drop, lane share at the workload's power | 0.6% per rail | VDD 0.414%, VSS 0.363% | S18 |
| Static IR drop, top share with the lanes' power | 1.8% per rail | VDD 1.540%, VSS 1.589% at phase 10 um, 45 um (T18S); worst of 20 phases VDD 1.675% (40 um, 45 um) | T18S, W3 |
| Drop per lane copy, top and lane added | 2.4% per rail | at most 1.133% (u_lane3, VDD) at T18S's phase; 1.126% (u_lane3, VSS) at W3's worst phase | T18S and T18R with S18 |
| Scan chains, final netlists | every flip-flop on a chain, pattern flushed | lane 4 of 4 chains (3,663 flops); top with the lanes 20 of 20 chains (23,265 flops) | own check on L22 and T18 |
| No unknown control output after reset, gate level | none | 0 in 400 cycles | own check on T18 and L22 |
| Full iteration, every bucket dispatched | 600 cycles | 299 (workload), 359 (r3 and c3 clouds) | S18, T18S |
| Loop: last closing record to next sample at the lanes | 8 cycles | assertion in `fps_top` never fired | every bench run |
| Lane utilization (routed cells, taps and macros over the core) | 54% | 54.1% | S18, own check |
| Lane die area (specification goal) | 15,900 to 16,600 um2 | 16,274 um2 | S18 |
| Lane size (estimate 24,000 instances) | 48,000 cells | 27,590 cells at synthesis | S18 |
| Top size (estimate 16,000 instances) | 48,000 cells at synthesis | 37,632 cells at synthesis (table by unit in doc/spec.rst, section 9.2) | T18S |
| Power, block, busiest window | a figure, not a limit | 292.94 mW (each lane copy 62.10 mW) | T18S, S18 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20; lane 28 of 30 and 20 of 20 | T18S, S18 |
| Coverage, lines and branches | 90% | top 99.8% and 98.9%; lane 100% and 100% | T18S, S18 |

The top level synthesizes to 2.35 times its estimate of 16,000
instances. Its record queues, per-lane running best and dispatch queues
hold 3,760 of its 8,632 flip-flops (doc/spec.rst, section 9.2); nothing
was padded or cut to move the count.

## Release 1.1

Release 1.1 is recorded at commit 123cae7. Lane L22 was built by `make`
from the flow of commit f96dbe7 and top T18 from that of commit dc04c9f.
No later commit up to 123cae7 changes an input of the lane's flow after
f96dbe7 or of the top's after dc04c9f: they change records, documents,
the IR sweep script, the pending list and the sign-off bump map. Both levels
were run with the release bars at 123cae7, the top at the worst phase of
sweep W3 (40 um, 45 um, `VDD` first):

| Level | `signoff run --release` | Figures |
|---|---|---|
| `fps_lane` | SIGNOFF PASS, 29 checks pass (run S18R) | as S18 |
| `fps_top` | SIGNOFF PASS, 30 checks pass (run T18R), level check on S18R | IR 1.675% `VDD`, 1.564% `VSS`; lane copies at most 1.126% with the lane's own drop added |

A `make signoff` from a clean checkout (empty build folder) was not run,
so the release rests on builds made stage by stage. The hand-off views
of both levels are built by `make views` and described in
doc/integration.rst.

Release 1.0, at commit 8aae3e6 (lane L17e, top T12), failed the release
bars at both levels: the lane on a `VDD` drop of 0.602% against 0.6%
(S14R), the top on the level check (T12R).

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
it needs. It runs the model tests, the sign-off tool's `lock`, `design`,
`bench`, `coverage` and `mutants` checks, the lane's flow through global
placement with the floorplan check, and `signoff run --early` on both
levels (the top on the placed lane's views).

`make views` builds both levels from synthesis to GDS and writes their
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC)
under `build/`. `make signoff` does the same and then runs both sign-off
configurations and the project's own checks (`scripts/signoff_all.sh`):
scan flush and four-state reset simulation, flat timing of the whole
hierarchy, SLVT share, utilization and channels, port-register clock
skew, and the IR sweep over all 200 bump phases (`scripts/ir_sweep.py`).
Every flow stage runs on seven threads whatever `NUM_CORES` says, so that
each of these targets builds the same layout. Other targets:
`make sim` runs the bench in Verilator, `make lane-place`, `make lane-final`,
`make top-place` and `make top-final` build one level to a stage, and
`make images` draws the pictures in `doc/images`.

`build/` is where everything is built. On a development machine it is a
link to a folder under /var/cache, so that a clean checkout starts empty.

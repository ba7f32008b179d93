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
sections 2 and 10). A `make signoff` from an empty build folder built lane
L23 and top T19 on L23's views and ran both sign-off configurations and
the project's own checks (runs/outline_54.rst, section 11). Both levels end
in **SIGNOFF PASS**: the lane's run S19 and the top's run T19S, the top's
level check on the lane's GDS included. Every own check passes: flat
timing of the whole hierarchy in every mode at SS and FF, scan flush,
four-state reset, SLVT share, utilization and channels, port-register
skew, and the IR sweep over all 200 bump phases (W5). L23 and T19 are
byte-identical to the stage-by-stage builds L22 and T18 (GDS and SPEF
apart from their date stamps).

The closing run's databases come from the flow of commit 58dda32. Its
sign-off steps ran at commit 68b1af0, which adds the lane's own bench and
changes no input of either flow. Release 1.2 was made from those
databases at that commit (below).

What is not done: three mutants of the sign-off draws survive, lane 26
and top 8 and 104, because no input at the block's ports can show them
(runs/mutants.rst). Lane mutant 8 is caught by the lane's own bench
(`tb/fps_lane_tb.sv`), which counts for the sign-off's mutant check but
not for a release's, so the lane's release run still counts 28 of 30. The
lane bench does not run at gate level. The memory models are typical
only, and the macro power is the stated figure, so the IR and power
figures are estimates (doc/power_grid.rst). The RTL is frozen
(doc/spec.rst, section 10).

## Targets and results

The figures below come from the closing run and the runs named in the
last column, which are listed in runs/index.rst and runs/outline_54.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, lane | SIGNOFF PASS | PASS, 29 checks (L23) | S19 |
| Sign-off, top level | SIGNOFF PASS | PASS, 30 checks, level check included (T19 on L23) | T19S |
| Core clock at SS, 0.63 V, 100 C, lane | 943 ps | setup +21.9 ps | S19 |
| Hold at FF, lane | 0 ps | +4.1 ps | S19 |
| Core clock at SS, top level | 943 ps | setup +19.0 ps | T19S |
| Hold at FF, top level | 0 ps | +6.2 ps (worst over modes and corners) | T19S |
| Flat timing of the whole hierarchy, every mode, SS and FF | 0 ps | setup +5.3 ps, hold +2.1 ps | own check on T19 and L23 |
| Block outline (specification goal 78,500 to 85,000 um2) | 4:1 within 2% | 580.662 x 143.37 um, 4.05:1, 83,250 um2 | T19S |
| Channels between lanes | 10 um at most | 10.0 um, east pair mirrored | own check on T19 |
| SLVT share per level | 32% | lane 10.6% by count, 9.6% by area; top 10.5% and 7.3% | own check on L23, T19 |
| Port-register clock skew, lane | 47.15 ps from the mean | 38.9 ps at SS, 21.2 ps at FF | S19 |
| Port-register clock skew, top | 47.15 ps (clk), 62.5 ps (fab_clk) | 19.4 ps and 15.7 ps at SS in func (shift: 30.0 ps against 500 ps) | T19S |
| Static IR drop, lane share at the workload's power | 0.6% per rail | VDD 0.414%, VSS 0.363% | S19 |
| Static IR drop, top share with the lanes' power | 1.8% per rail | VDD 1.675%, VSS 1.564% at the worst of 200 phases (40 um, 45 um, VDD first); worst VSS of any phase 1.589% | T19S, W5 |
| Drop per lane copy, top and lane added | 2.4% per rail | 0.901% (u_lane3, VSS) at the sign-off phase; 1.406% (u_lane3, VDD) with the worst pins of any phase | T19S, W5, S19 |
| Scan chains, final netlists | every flip-flop on a chain, pattern flushed | lane 4 of 4 chains (3,663 flops); top with the lanes 20 of 20 chains (23,265 flops) | own check on L23 and T19 |
| No unknown control output after reset, gate level | none | 0 in 400 cycles | own check on T19 and L23 |
| Full iteration, every bucket dispatched | 600 cycles | 299 (workload), 359 (r3 and c3 clouds) | S19, T19S |
| Loop: last closing record to next sample at the lanes | 8 cycles | assertion in `fps_top` never fired | every bench run |
| Lane utilization (routed cells, taps and macros over the core) | 54% | 54.1% | S19, own check |
| Lane die area (specification goal) | 15,900 to 16,600 um2 | 16,274 um2 | S19 |
| Lane size (estimate 24,000 instances) | 48,000 cells | 27,590 cells at synthesis | S19 |
| Top size (estimate 16,000 instances) | 48,000 cells at synthesis | 37,632 cells at synthesis (table by unit in doc/spec.rst, section 9.2) | T19S |
| Power, block, busiest window | a figure, not a limit | 292.94 mW (each lane copy 62.10 mW) | T19S, S19 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20; lane 29 of 30 and 20 of 20 | T19S, S19 |
| Coverage, lines and branches | 90% | top 99.8% and 98.9%; lane 100% and 100% | T19S, S19 |

The top level synthesizes to 2.35 times its estimate of 16,000
instances. Its record queues, per-lane running best and dispatch queues
hold 3,760 of its 8,632 flip-flops (doc/spec.rst, section 9.2); nothing
was padded or cut to move the count.

## Release 1.2

Release 1.2 is recorded at commit 68b1af0, on the databases of the
closing run (lane L23, top T19), with the release bars. The top ran at
the worst of the 200 bump phases (40 um, 45 um, `VDD` first).

| Level | `signoff run --release` | Figures |
|---|---|---|
| `fps_lane` | SIGNOFF PASS, 29 checks pass (run S19R) | as S19; mutants 28 of 30 without the lane bench |
| `fps_top` | SIGNOFF PASS, 30 checks pass (run T19R), level check on S19R | IR 1.675% `VDD`, 1.564% `VSS`; lane copies at most 0.901% with the lane's own drop added |

The hand-off views of both levels are built by `make views` and
described in doc/integration.rst.

Release 1.1, at commit 123cae7 (lane L22, top T18, built stage by stage),
passed the release bars at both levels (S18R, T18R). Release 1.0, at
commit 8aae3e6 (lane L17e, top T12), failed them at both levels: the lane
on a `VDD` drop of 0.602% against 0.6% (S14R), the top on the level check
(T12R).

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

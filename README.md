# Voxel-Bucketed Farthest-Point Sampler

`fps_top` picks up to 1,024 samples from a lidar sector cloud of up to
4,096 points by exact farthest-point sampling. Points arrive grouped by
voxel on a 64-bit stream, four hardened lane partitions (`fps_lane`) keep
every point's distance to the samples so far, and the top level prunes
buckets by a voxel-box bound, joins the lanes' maxima and sends each sample
on a 64-bit output stream. It is built in ASAP7 at 1.06 GHz with
OpenROAD-flow-scripts and the team's own Tcl hooks.

![Routed lane partition](doc/images/fps_lane_final.png)

![Routed top level, run T7, M8 and M9 hidden](doc/images/fps_top_final.png)

The design is **not signed off**. Both levels are routed to GDS at full
size and have had full sign-off runs in every mode (runs/index.rst,
runs/signoff_l9_t7.rst). The lane of run L9 (sign-off run S5) passes 24
checks, among them LVS, DRC, routing, equivalence, IR drop and the
gate-level bench; hold (-8.8 ps at FF), clock-pin slew (95 ps at TT) and
signal slew (0.342 ns at FF) stay open in `signoff/pending`. The top of run
T7b, built on L9's views with its lanes fed apart from its own clock tree
(doc/clock_tree.rst), passes 25 checks (run T7bS), among them DRC, LVS,
electrical, clocks, the gate-level bench and the RTL comparison. IR drop
fails once the lanes' own power is counted (3.27% and 5.82% against
1.8%), hold misses by 0.2 ps on one lane-to-top path, and the level check
waits for the lane. The RTL is frozen (doc/spec.rst, section 10).

## Targets and results

The figures below come from the runs named in the last column, which are
listed in runs/index.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, lane | 943 ps | setup +1.6 ps | S5 |
| Hold at FF, lane | 0 ps | -8.8 ps on 6 scan shift endpoints | S5 |
| Core clock at SS, top level | 943 ps | setup +3.9 ps; hold -0.2 ps at FF on 1 endpoint; flat timing of the whole hierarchy on T7: setup +2.1 ps, hold -14.8 ps | T7bS, own check on T7 |
| Full iteration, every bucket dispatched | 600 cycles | 299 (workload), 359 (r3 and c3 clouds) | F2, S1 |
| Loop: last closing record to next sample at the lanes | 8 cycles | assertion in `fps_top` never fired | every bench run |
| SLVT share per level | 32% | lane 10.6% by count, 9.7% by area; top 10.5% and 7.2% | own check on L9, T7 |
| Lane utilization | 54% | 59.0% of the core with macros after routing (43.7% outside the macros) | own check on L9 |
| Channels between lanes | 10 um at most | 10.0 um, east pair mirrored | own check on T7 |
| Far-lane signals over a near lane on M6 | no overflow | 308 nets, 18.8% of free M6 tracks, overflow 0 | T1 |
| Static IR drop, lane share at the workload's power | 0.6% per rail | VDD 0.45%, VSS 0.59% | S5 |
| Static IR drop, top share | 1.8% per rail | with the lanes' power: VDD 3.27%, VSS 5.82% at the lanes; without it 1.56% and 1.32% at the table memories; the phase sweep has not been run | T7bS, T7S |
| Lane size (estimate 24,000 instances) | 48,000 cells | 27,590 cells at synthesis | S1 |
| Top size (estimate 16,000 instances) | 48,000 cells at synthesis | 37,746 cells at synthesis | T2 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | passed | S5, T7bS |
| Coverage, lines and branches | 90% | passed | S5, T7bS |
| Scan chains, final netlists | every flip-flop on a chain, pattern flushed | lane 4 of 4 chains; top 20 of 20, 23,265 flip-flops | own check on L9, T7 |
| Port-register clock skew, lane | 47.15 ps from the mean | worst -44.0 ps at FF | own check on L9, S5 |
| No unknown control output after reset, gate level | none | 0 in 400 cycles | own check on T7 |

The top level is 2.4 times its estimate of 16,000 instances. Its record
queues, per-lane running best and dispatch queues hold about 8,400
flip-flops; nothing was padded or cut to move the count.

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
hierarchy, SLVT share, utilization and channels, and port-register clock
skew. The bump-phase IR sweep is `scripts/ir_sweep.py`. Other targets:
`make sim` runs the bench in Verilator, `make lane-place`, `make lane-final`,
`make top-place` and `make top-final` build one level to a stage, and
`make images` draws the pictures in `doc/images`.

`build/` is where everything is built. On a development machine it is a
link to a folder under /var/cache, so that a clean checkout starts empty.

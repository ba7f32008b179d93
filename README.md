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

The design is **not signed off**. Both levels are routed to GDS at full
size and have had full sign-off runs in every mode (runs/index.rst,
runs/rebuild_t8.rst). The lane of run L13 (sign-off run S10) passes 24
checks, among them setup (+0.3 ps), hold (+0.9 ps), clock-pin slew and
port skew, LVS, DRC, routing, equivalence and the gate-level bench; signal
slew on four clock-buffer inputs (0.350 ns at FF) and the lane's VSS drop
at one cluster of buffers (0.97% against 0.6%) stay open in
`signoff/pending`. The top of run T9, built on L13's views with the
lane's supply pins in pieces (doc/power_grid.rst, section 3.1), passes 26
checks in its full runs T9S and T9S2 (OPEN), among them DRC, LVS, IR drop with the lanes'
power counted (1.69% and 1.60% against 1.8%) and setup (+4.9 ps); hold
misses by 4.1 ps at FF on four lane-to-top paths, and the level check
waits for the lane to pass. The top of run T8, on the rebuilt lane L9r,
had passed hold (+4.6 ps) in its run T8S. Over the 40 bump phases with the
fewest bumps per region (run W1, on T8) the top's worst drop was 1.72%.
The RTL is frozen
(doc/spec.rst, section 10).

## Targets and results

The figures below come from the runs named in the last column, which are
listed in runs/index.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, lane | 943 ps | setup +0.3 ps | S10 (L13) |
| Hold at FF, lane | 0 ps | +0.9 ps | S10 (L13) |
| Core clock at SS, top level | 943 ps | setup +4.9 ps; hold -4.1 ps at FF on 4 lane-to-top endpoints (open); flat timing of the whole hierarchy: setup +0.3 ps, hold -13.7 ps at FF | T9S, own check on T9 |
| Full iteration, every bucket dispatched | 600 cycles | 299 (workload), 359 (r3 and c3 clouds) | F2, S1 |
| Loop: last closing record to next sample at the lanes | 8 cycles | assertion in `fps_top` never fired | every bench run |
| SLVT share per level | 32% | lane 10.4% by count, 9.5% by area; top 10.5% and 7.2% | own check on L13, T9 |
| Lane utilization | 54% | 59.1% of the core with macros after routing (43.9% outside the macros) | own check on L13 |
| Channels between lanes | 10 um at most | 10.0 um, east pair mirrored | own check on T9 |
| Far-lane signals over a near lane on M6 | no overflow | 308 nets, 18.8% of free M6 tracks, overflow 0 | T1 |
| Static IR drop, lane share at the workload's power | 0.6% per rail | VDD 0.60%, VSS 0.97% at a cluster of hold and clock buffers (open) | S10 (L13) |
| Static IR drop, top share | 1.8% per rail | with the lanes' power, at the sign-off phase: VDD 1.69%, VSS 1.60% (T9S); over 40 phases with the fewest bumps on T8: VDD 1.72%, VSS 1.56%, lane pins at most 0.99% (W1) | T9S, W1 |
| Lane size (estimate 24,000 instances) | 48,000 cells | 27,590 cells at synthesis | S1 |
| Top size (estimate 16,000 instances) | 48,000 cells at synthesis | 37,746 cells at synthesis | T2 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | passed | S10, T9S |
| Coverage, lines and branches | 90% | passed | S10, T9S |
| Scan chains, final netlists | every flip-flop on a chain, pattern flushed | lane 4 of 4 chains; top 20 of 20, 23,265 flip-flops | own check on L13, T9 |
| Port-register clock skew, lane | 47.15 ps from the mean | worst +45.8 ps at SS | own check on L13, S10 |
| No unknown control output after reset, gate level | none | 0 in 400 cycles | own check on T9 |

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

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

The design is **not signed off**. Both levels were rebuilt at the outline
of 54% lane utilization (lane 114.156 x 142.56 um, block 580.662 x
143.37 um, 4.05:1; doc/floorplan.rst, sections 2 and 10) and routed to GDS,
with full sign-off runs in every mode (runs/outline_54.rst,
runs/index.rst).

The flow of this commit builds lane L21. Its sign-off run S17 passes 26
checks, among them setup (+2.0 ps), hold (+4.8 ps), signal and clock-pin
slew, the static drop (VDD 0.414%, VSS 0.36% against the lane's share of
0.6%), LVS, DRC, routing, equivalence and the gate-level bench. It fails
one: the port registers of one clock leaf are 55.2 ps from the mean
clock arrival at FF against 47.15 ps (runs/outline_54.rst, section 8).
The drop that kept the earlier lane L17e (run S14) open, 0.602% on VDD
at the clock root buffer, was closed in the tree step, which now places
that buffer on its strap pair (L19 to L21).

The top has not been rebuilt on L21. Its latest run, T12, was built on
L17e's views by the flow of commit 8aae3e6 and passes 28 checks of its
full run T12S (OPEN), among them setup (+10.1 ps), hold (+1.7 ps), IR
drop with the lanes' power counted (1.49% and 1.41% against 1.8%), DRC,
LVS, electrical, clocks, rtl and the gate-level bench. Only the level
check is open, because the lane's own run is not PASS. Flat timing of
the whole hierarchy on T12 and L17e passes in every mode at SS and FF
(setup +10.1 ps, hold +0.9 ps).
The RTL is frozen (doc/spec.rst, section 10).

## Targets and results

The figures below come from the runs named in the last column, which are
listed in runs/index.rst and runs/outline_54.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, lane | 943 ps | setup +2.0 ps (L21); +2.1 ps (L17e) | S17, S14 |
| Hold at FF, lane | 0 ps | +4.8 ps (L21); +9.9 ps (L17e) | S17, S14 |
| Core clock at SS, top level | 943 ps | +10.1 ps | T12S (T12) |
| Hold at FF, top level | 0 ps | +1.7 ps (worst over modes and corners) | T12S (T12) |
| Flat timing of the whole hierarchy, every mode, SS and FF | 0 ps | setup +10.1 ps, hold +0.9 ps | own check on T12 and L17e |
| Block outline (specification goal 78,500 to 85,000 um2) | 4:1 within 2% | 580.662 x 143.37 um, 4.05:1, 83,249 um2 | T12 |
| Channels between lanes | 10 um at most | 10.0 um, east pair mirrored | own check on T12 |
| SLVT share per level | 32% | lane 10.7% by count, 9.7% by area; top 10.7% and 7.3% | own check on L17e, T12 |
| Static IR drop, top share with the lanes' power | 1.8% per rail | VDD 1.49%, VSS 1.41% at phase 40 um, 40 um (T12S); worst over all 200 phases VDD 1.525%, VSS 1.590%; lane copies with the lane's own drop at most 1.575% of 2.4% | T12S, W2 |
| Scan chains, top | every flip-flop on a chain, pattern flushed | 20 of 20 chains | own check on T12 |
| No unknown control output after reset, gate level | none | 0 in 400 cycles | own check on T12 |
| Full iteration, every bucket dispatched | 600 cycles | 299 (workload), 359 (r3 and c3 clouds) | S14 |
| Loop: last closing record to next sample at the lanes | 8 cycles | assertion in `fps_top` never fired | every bench run |
| Lane utilization (routed cells, taps and macros over the core) | 54% | 54.1% (L21); 54.0% (L17e) | S17, S14 |
| Lane die area (specification goal) | 15,900 to 16,600 um2 | 16,274 um2 | S14 |
| Port-register clock skew, lane | 47.15 ps from the mean | L21: 55.2 ps at FF, fails (one leaf); L17e: worst +43.0 ps at SS, +41.0 ps at FF | S17; S14, own check on L17e |
| Static IR drop, lane share at the workload's power | 0.6% per rail | L21: VDD 0.414%, VSS 0.36%; L17e: VDD 0.602% (open), VSS 0.439% | S17, S14 |
| Lane size (estimate 24,000 instances) | 48,000 cells | 27,590 cells at synthesis | S14 |
| Top size (estimate 16,000 instances) | 48,000 cells at synthesis | 37,640 cells at synthesis (table by unit in doc/spec.rst, section 9.2) | T11 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20; lane 28 of 30 and 20 of 20 | bench record in runs/mutants.rst |
| Coverage, lines and branches | 90% | passed | S14 |
| Scan chains, final netlists | every flip-flop on a chain, pattern flushed | lane 4 of 4 chains | own check on L17e |

The top level synthesizes to 2.35 times its estimate of 16,000
instances. Its record queues, per-lane running best and dispatch queues
hold 3,760 of its 8,632 flip-flops (doc/spec.rst, section 9.2); nothing
was padded or cut to move the count.

## Release 1.0

Release 1.0 was recorded at commit 8aae3e6. Lane L17e and top T12 were
built by `make` from that commit's files, stage by stage as the files
changed (runs/outline_54.rst). The lane's tree and ECO stages have
changed since (lane L21 above), so this commit's `make` builds another
lane, and a top on it that has not been run. A
`make signoff` from a clean checkout was not run. Both levels were run
with the release bars, which fail every open item:

| Level | `signoff run --release` | Open item |
|---|---|---|
| `fps_lane` | FAIL, 28 checks pass (run S14R) | VDD drop 0.602% against 0.6% |
| `fps_top` | FAIL, 29 checks pass (run T12R, at the worst bump phase) | the level check, which waits for the lane |

The design is not signed off. The hand-off views of both levels are
built by `make views` and described in doc/integration.rst.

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

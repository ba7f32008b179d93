.. ============================================================================
.. index.rst
.. Table of implementation and verification runs
.. ============================================================================

====================
Sampler Runs
====================

1 Implementation runs
=====================

Each row below is one flow run, at the slow corner (SS, 0.63 V, 100 C)
with the project's SDC. Slack is as the flow's own report gives it after
the stage reached, with ideal clocks before the clock tree. A dash means
that the stage does not give the figure.

.. table:: Flow runs

   ====  =========  ==========================  ===========  ======  ======  ======  =========  =====  =============
   Run   Level      Change                      Stage        WNS     TNS     Hold    Overflow   DRC    Cell area
   ====  =========  ==========================  ===========  ======  ======  ======  =========  =====  =============
   L1    fps_lane   2 units, 98.28 x 126.36,    Detailed     0 ps    0 ps    --      2,610      --     6,173 um2
                    setback 25 um               placement                            (trial)           (synthesis)
   L2    fps_lane   as L1, setback 20 um        Detailed     0 ps    0 ps    --      0 (trial)  --     6,173 um2
                                                placement
   L3    fps_lane   4 units, 117.67 x 126.36    Detailed     0 ps    0 ps    -7 ps   0 (trial)  --     7,389 um2
                                                placement                    (FF)                      (synthesis)
   L4    fps_lane   4 units, 108.49 x 137.16    Detailed     0 ps    0 ps    --      --         --     7,798 um2
                    (4:1 block)                 placement                                              (placed)
   L5    fps_lane   clock tree on L4            Clock tree   --      --      -363    --         --     --
                                                (stopped)                    ps
   L6    fps_lane   L4, constraints read after  Finish       -121    --      --      0          0      59%
                    the tree, memories on       (GDS)        ps                                        (util.)
                    register leaves
   L7    fps_lane   own memory clock buffers,   Finish and   +1.3    0 ps    -16.9   0          0      60%
                    flow SDC, threshold swaps   repair       ps              ps FF                     (util.)
                    after routing
   T1    fps_top    stand-in lane abstract,     Global       --      --      --      0          --     65,873 um2
                    4 lanes, 10 um channels     route                                                  (placed)
   T2    fps_top    lane views from L4          Detailed     -1,691  -687    --      --         --     65,952 um2
                    (placed, no clock tree)     placement    ps      ns                                (placed)
   T3    fps_top    lane views from L7          Detailed     0 ps    0 ps    --      --         --     --
                    (routed), scan chains,      placement
                    lane clock alignment        (+16.2 ps)
                                                Global       +4.3    --      not     0          --     87%
                                                route        ps              fixed                     (util.)
   L8    fps_lane   leaves split at 30 um,      Finish and   +0.1    0 ps    -8.2    0          0      58.4%
                    chains by clock leaf,       repair       ps              ps FF                     (util.)
                    scan-out buffers, slew
                    margin 20%
   L9    fps_lane   leaves split at 20 um,      Finish and   0.0     0 ps    -1.6    0          0      --
                    tree buffers on the M5      repair       ps              ps FF
                    straps, hold swaps of the
                    launching register
   T4    fps_top    T3 placement, lanes off     Global       +15.5   0 ps    -8.4    0          --     --
                    the tree, chains by leaf,   route        ps              ps
                    hold repair                 Detailed     --      --      --      --         0      43,176
                                                route                                                  cells
   T5    fps_top    synthesis on L8 views,      Global       --      --      --      0          --     --
                    alignment in rounds         route
                                                (stopped in
                                                routing)
   T6    fps_top    T5 placement, scan port     Global       -3.1    --      -8.8    0          --     43,851
                    buffers, slew margin 35%    route        ps              ps                        cells
                                                Routed,      +13.3   0 ps    -12.2   --         --     --
                                                before ECO   ps              ps
                                                After ECO    -735.1  --      -3.1    --         --     GDS
                                                (finish)     ps              ps
                                                (ECO
                                                session)
   T7    fps_top    synthesis on L9 views,      Routed,      +3.9    0 ps    -3.0    0          0      41,620
                    M5 and M7 at 2.7 um, table  before ECO   ps              ps                        cells (GRT)
                    M5 at 1.35 um, tree nets    After ECO    +3.9    0 ps    +0.1    --         --     GDS
                    split at 16 loads           (finish)     ps              ps
   T7b   fps_top    T7 routed, ECO hold swaps   After ECO    +3.9    0 ps    +3.9    --         --     GDS
                    up to 5 ps of slack (48)    (finish)     ps              ps
   T7c   fps_top    T7b without register        ECO          +3.9    --      -3.0    --         --     --
                    swaps (1 swap)              (stopped)    ps              ps
   L10   fps_lane   L9 with tree nets split at  Global       --      --      --      965        --     --
                    16 loads, slew margin 30%   route (cut)
                    same, slew margin 20%,      Finish and   0.0     0 ps    -6.1    0          0      4,506 um2
                    fanout limit 64             repair       ps              ps FF                     (cells)
   L9r   fps_lane   L9's flow rebuilt from      Finish       +1.5    0 ps    -40.4   0          0      4,514 um2
                    synthesis, seven threads                 ps              ps                        (cells, S6)
   L11   fps_lane   L9r placement, tree nets    Finish       +4.3    0 ps    -3.0    0          0      4,425 um2
                    split at 8 loads                         ps              ps                        (cells, S7)
   L12   fps_lane   L11, split originals        Finish       +1.1    0 ps    -16.5   0          0      4,602 um2
                    centred on their part                    ps              ps                        (cells, S8)
   L13   fps_lane   L11, every tree buffer      Finish       +0.3    0 ps    met     0          0      --
                    centred on its loads
   T8    fps_top    synthesis on L9r views,     Global       +2.0    0 ps    --      0          --     2,259 hold
                    lane pins in pieces         route        ps                                        buffers
                                                After ECO    +9.4    0 ps    -3.4    --         --     GDS
                                                (session)    ps              ps
   T9    fps_top    synthesis on L13 views      Global       -63.8   -1,642  --      0          --     1,296 hold
                                                route        ps      ps                                buffers
                                                After ECO    +4.9    0 ps    --      --         --     GDS
                                                (finish)     ps
   L15   fps_lane   114.156 x 142.56 um,        Finish       +4.3    0 ps    +1.8    0          0      4,406 um2
                    repeated parent split,                   ps              ps                        (cells, S12)
                    port balance, margins
                    12/20 ps, seven threads
   L16   fps_lane   L15, platform clock wire    Global       --      --      --      --         --     stopped
                    estimate                    route
   L17   fps_lane   L16, tree buffers FIRM on   Finish       +15.5   0 ps    +1.5    0          0      4,550 um2
                    straps, early leaves                     ps              ps                        (cells, S13)
                    delayed
   L17e  fps_lane   L17, ECO trim (4 hold       ECO          +2.1    --      --      --         --     same
                    buffers to LVT)             (session)    ps
   L17i  fps_lane   L17, root buffer moved      ECO          --      --      --      --         274    stopped
                    onto its strap pair, 42     (session)
                    nets routed again
   L18   fps_lane   L17, tree buffers onto      Detailed     --      --      --      0          --     stopped
                    strap pairs on other rows   route
                    too, widest first
   L19   fps_lane   L18, buffers over a halo    Finish       +14.8   0 ps    +0.5    0          0      4,567 um2
                    measured from the row end,               ps              ps                        (cells, S15)
                    16 rows
   L20   fps_lane   L19, skew ECO, nets over    Finish       +11.4   0 ps    --      0          0      4,568 um2
                    80 loads split at global                 ps                                        (cells, S16)
                    route
   L21   fps_lane   L19, nets over 80 loads     Finish       +12.6   0 ps    --      0          0      4,560 um2
                    split and sized in the                   ps                                        (cells, S17)
                    tree stage; ECO trim,
                    skew, trim, swaps
   L22   fps_lane   L21, port registers         Finish       +21.9   0 ps    +0.3    0          0      4,559 um2
                    balanced again on the                    ps              ps                        (cells, S18)
                    global route's estimate
   T10   fps_top    L15 views, center 96.8 um   Global       --      --      --      --         --     stopped
                                                route
   T11   fps_top    T10 placement, L17 views    Global       --      --      --      congested  --     GRT-0116
                                                route                                (87 min)
   T12   fps_top    L17e views, center 104 um   Global       --      --      --      0          --     1,398 hold
                    (4.05:1)                    route                                                  buffers
                                                Finish       +10.1   0 ps    --      --         0      6,653 um2
                                                             ps                                        (cells, T12S)
   T15   fps_top    L21 views, from synthesis   Detailed     --      --      --      0          --     cut off by
                                                route                                                  the stop
   T16   fps_top    L21 views (abstract with    Global       -7.7    --      -3.9    0          --     2,730 hold
                    full-height obstructions);  route        ps              ps                        buffers
                    ECO and finish again on     Finish       +14.3   0 ps    +2.1    --         0      6,638 um2
                    L22's views                              ps              ps                        (cells, T16S)
   T17   fps_top    L22 views, from synthesis   Global       -1.6    --      -7.5    0          --     2,746 hold
                    (commit a8f744f)            route        ps              ps                        buffers
                                                Finish       +7.9    0 ps    -0.1    --         0      --
                                                             ps              ps
   T18   fps_top    T17, second repair round    Global       +1.2    --      +3.6    0          --     2,621 hold
                    after legalizing, 18 ps     route        ps              ps                        buffers
                    hold uncertainty on lane    Finish       +20.8   0 ps    +5.8    --         0      6,695 um2
                    captures (commit dc04c9f)                ps              ps                        (cells, T18S)
   L23   fps_lane   clean build of 58dda32      Finish       +21.9   0 ps    +0.3    0          0      4,559 um2
                    (make signoff, empty                     ps              ps                        (cells, S19)
                    folder); identical to L22
   T19   fps_top    clean build on L23's        Finish       +20.8   0 ps    +5.8    --         0      6,695 um2
                    views; identical to T18                  ps              ps                        (cells, T19S)
   L24   fps_lane   clean build, release 1.3    Finish       +21.9   0 ps    +0.3    0          0      4,559 um2
                    (make signoff, empty                     ps              ps                        (cells, S20)
                    folder); identical to L23
   T20   fps_top    clean build on L24's        Finish       +4.8    0 ps    +5.3    --         0      6,737 um2
                    corrected views (first                   ps              ps                        (cells, T20S)
                    closing run of 1.3)
   L25   fps_lane   clean build of 8f23008      Finish       +21.9   0 ps    +0.3    0          0      4,559 um2
                    (make signoff, empty                     ps              ps                        (cells, S21)
                    folder); DEF, netlist and
                    views equal L24's
   T21   fps_top    clean build on L25's        Finish       +2.8    0 ps    +5.3    --         0      6,728 um2
                    views, out_ready budget                  ps              ps                        (cells, T21S)
                    20 ps longer in the flow
                    (release 1.3)
   E0    fps_top    ECO 1 on T21, every signal  Swap         +2.1    0 ps    +5.3    --         0      --
                    net laid again (trial,                   ps              ps
                    commit 61472b7 with
                    32767df's swap stage)
   E1    fps_top    ECO 1 on T21, touched nets  Views        +1.5    0 ps    +3.4    --         0      6,781 um2
                    laid again (make eco1,                   ps              ps                        (cells, E1S)
                    commit 32767df)
   E2    fps_top    as E1 in the repository's   Views        +1.5    0 ps    +3.4    --         0      6,781 um2
                    build folder, 8 threads                  ps              ps                        (cells, E2S)
                    (commit 32767df scripts);
                    equal to E1
   E3    fps_top    E2 with 10 ps of setup      Views        +10.5   0 ps    +5.7    --         0      6,781 um2
                    margin in the swap stage                 ps              ps                        (cells, E3S)
                    (commit ebaa457)
   L26   fps_lane   clean build of 1bbf504      Finish       +21.9   0 ps    +0.3    0          0      4,559 um2
                    (make signoff, empty                     ps              ps                        (cells, S22)
                    folder, release 1.4); DEF,
                    netlist and views equal
                    L25's
   T22   fps_top    clean build on L26's        Finish       +2.8    0 ps    +5.3    --         0      6,728 um2
                    views (release 1.4); DEF,                ps              ps                        (cells, T22S)
                    netlist and views equal
                    T21's
   E4    fps_top    ECO 1 by make eco1 on T22   Views        +10.5   0 ps    +5.7    --         0      6,781 um2
                    (release 1.4); DEF,                      ps              ps                        (cells, E4S)
                    netlist and views equal
                    E3's
   L27   fps_lane   clean build of 7cab3c2,     Finish       +21.9   0 ps    +0.3    0          0      4,559 um2
                    no lane input changed                    ps              ps                        (cells, S23)
                    since L26
   T23   fps_top    mended RTL on L27's views,  Finish       +7.4    0 ps    +2.7    --         0      6,848 um2
                    lane clocks aligned to the               ps              ps                        (cells, T23S)
                    measured insertion of
                    349.3 ps (commit 29fdd31)
   L28   fps_lane   clean build of 93d6ed4;     Finish       +21.9   0 ps    +0.3    0          0      4,559 um2
                    DEF equal to L27's                       ps              ps                        (cells, S24)
   T24   fps_top    fixed pins, lane clocks     Finish       +18.6   0 ps    -5.0    --         0      6,826 um2
                    measured at SS in a                      ps              ps                        (cells, own
                    session of their own, on                                                           check)
                    L28's views (commits
                    5bce7ec to 9d9e7bc)
   T25   fps_top    T24 with the lane clock     Finish       +18.6   0 ps    +2.0    --         0      6,826 um2
                    trim after the threshold                 ps              ps FF                     (cells, own
                    swaps (commit 503f275)                                   (flat)                    check)
   L29   fps_lane   L28 with the swap stage     Finish       +21.9   0 ps    +0.8    0          0      4,559 um2
                    reading the SPEF for each                ps              ps                        (cells, S25)
                    corner (commit fc7657d)
   T26   fps_top    BIST start after the        Finish       +2.9    0 ps    +4.1    --         0      6,826 um2
                    lanes' reset, swap stage                 ps              ps FF                     (cells, own
                    per corner, on L29's views                               (flat)                    check)
                    (commit fc7657d)
   ====  =========  ==========================  ===========  ======  ======  ======  =========  =====  =============

Run L9's first sign-off run (S3) was cut off before its end and is not
recorded. By then its gate-level runs on the final netlist had stopped at
an assertion of ``fps_dispatch`` (12 of 24 failed, all with the random
start of seed 1, where S2 on L8 passed all 24). The cause was in the
assertion enable of the top's RTL, not in the netlist: a random start of
the reset delay line gave a short reset pulse that loaded the enable's
key while the checked registers were still random. With the enable fixed
(spec, section 10) the same netlist passed 24 of 24 (``--only gatesim``),
and run S5 repeated S3 in full.

Run L10 was a trial on the lane that was not taken on. Its first global
route, with a slew margin of 30%, ended with 965 overflowing cells in the
corridor between the memories after hold repair. Its second, with the
margin back at 20% and a fanout limit of 64, routed, but the fanout repair
hung 64 loads on a ``BUFx2``, and its sign-off run S4 read 225 pins at
381 ps against 320 at SS. The lane flow is therefore kept as it built L9,
and the top T7 was built on L9's views.

The ECO figures of T6 and T7 after the swaps are from a new timing
session (the finish stage); the ECO session's own figure after a register
swap is not reliable (runs/top_route.rst, run T6).

The worst setup slack was +12.5 ps (L1), +29.2 ps (L2), +12.2 ps (L3) and
+24.5 ps (L4). Hold is repaired after the clock tree, which no run has
reached yet. The trial global routes of L1 to L3 used M2 to M5 with 30
congestion iterations outside the flow.

2 Verification runs
===================

The runs below are runs of the sign-off tool, its function checks on the top level (F) and full runs (S).

.. table:: Function runs

   ====  ==========================================  ===========================================================
   Run   Command                                     Result
   ====  ==========================================  ===========================================================
   F1    ``--only lock,design,bench``                bench 15 of 16: r8_errors differed in two status words
   F2    ``--only lock,design,bench``                16 of 16, full_iteration_cycles 299, mbist_cycles 2,567
   F3    ``--only mutants,coverage``                 coverage pass; mutants 27 of 30 and 18 of 20 caught
   F4    ``--only mutants`` after c4_tight_bounds    29 of 30 and 18 of 20 caught
   S1    ``signoff/fps_lane.toml``, full run         23 checks pass; ir, slack, clocks, electrical fail, each
                                                     listed in ``signoff/pending``
   S2    ``signoff/fps_lane.toml``, full run on L8   23 checks pass, electrical slew, port buffers and
                                                     output setup among them; hold -6.7 ps (FF, 7
                                                     endpoints), clock slew 108 ps (41 pins), ir 0.74% fail
   T4S   ``--only`` on T4, no drc, function checks   14 checks pass; structure, crossings, electrical,
         or gatesim                                  slack (hold -4.7 ps), ir (3.25%), levels fail
   S4    ``signoff/fps_lane.toml``, full run on L10  23 checks pass; electrical slew (225 pins, 381 ps at
                                                     SS), clocks (port skew 48.4 ps, slew 91 ps) fail
   S5    ``signoff/fps_lane.toml``, full run on L9   OPEN: 24 checks pass, ir and gatesim among them; hold
                                                     -8.8 ps (FF, 6), clock slew 95 ps (22 pins), signal
                                                     slew 0.342 ns (FF, 31 pins) open under pending rows
   T7S   ``signoff/fps_top.toml``, full run on T7    25 checks pass, drc, lvs, electrical, clocks and ir
                                                     (1.56%, 1.32%) among them; gatesim, rtl, slack (hold
                                                     -2.7 ps, 2 endpoints) and levels fail
   T7bS  ``signoff/fps_top.toml``, full run on T7b   gatesim (bench change) and rtl pass; hold -0.2 ps (1
                                                     endpoint) open; ir fails with the lanes' power
                                                     counted (3.27%, 5.82%); levels fails
   S6    ``signoff/fps_lane.toml``, full run on L9r  24 checks pass, ir among them; hold -45.1 ps (FF, 27),
                                                     clock slew 103 ps (26 pins) fail
   S7    ``signoff/fps_lane.toml``, full run on L11  hold -2.5 ps (FF, 3), clock slew 104.6 ps (18 pins), ir
                                                     VSS 1.06% fail; signal slew passes
   S8    ``signoff/fps_lane.toml``, full run on L12  hold -18.6 ps (FF, 63), clock slew 142.9 ps, port skew
                                                     49.1 ps, ir VSS 0.68% fail
   S9    ``signoff/fps_lane.toml``, full run on L13  hold, clock slew and port skew pass; signal slew
                                                     0.350 ns (FF, 4 pins) and ir VSS 0.97% fail
   S10   ``signoff/fps_lane.toml --record`` on L13   OPEN: 24 checks pass; setup +0.3 ps, hold +0.9 ps;
                                                     signal slew (0.350 ns, 4 pins) and ir (VSS 0.97%) open
   S11   ``signoff/fps_lane.toml``, full run on L14  hold and signal slew pass; port skew 57.9 ps (SS, 61
         (trial, parent split repeated)              registers) and ir (VSS 1.10%, VDD 0.61%) fail
   T8I   ``--only power,ir`` on T8                   292 mW with the lanes counted; VDD 1.69%, VSS 1.42%: pass
   T8S   ``signoff/fps_top.toml``, full run on T8    28 checks pass, ir and drc among them; setup +9.4 ps, hold
                                                     +4.6 ps; a stale pending row fails slack; levels open
   T9S   ``signoff/fps_top.toml``, full run on T9    26 checks pass, ir (1.69%, 1.60%) and drc among them;
                                                     hold -4.1 ps (FF, 4 lane-to-top endpoints); levels open
   T9S2  T9S again, ``--record``, hold row pending   OPEN: 26 checks pass; slack (hold) and levels open
   W1    ``scripts/ir_sweep.py --fewest-bumps`` on   40 phases: top VDD 1.720%, VSS 1.562% at worst, lane
         T8                                          pins 0.99% and 0.69%; every phase failed on the stale
                                                     pending ir row
   S12   ``signoff/fps_lane.toml``, full run on L15  25 checks pass; port skew 71.5 ps (one leaf) fails;
                                                     VDD 0.755% and signal slew 0.343 ns (FF) open
   S13   ``signoff/fps_lane.toml``, full run on L17  24 checks pass, clocks (port skew 43.0 ps) among them;
                                                     setup -12.9 ps (SS, 3 input paths) fails; VDD 0.602%
                                                     open; signal slew passes (stale pending row fails)
   S14   ``signoff/fps_lane.toml --record`` on L17e  OPEN: 27 checks pass; setup +2.1 ps, hold +9.9 ps,
                                                     port skew 43.0 ps; ir (VDD 0.602%) open
   S14R  ``signoff/fps_lane.toml --release`` on      FAIL: 28 checks pass; ir (VDD 0.602%) fails under the
         L17e                                        release bars
   T12S  ``signoff/fps_top.toml --record`` on T12    OPEN: 28 checks pass; setup +10.1 ps, hold +1.7 ps, ir
                                                     1.49%/1.41%, drc and lvs among them; levels open
   W2    ``scripts/ir_sweep.py``, all 200 phases on  all pass: top VDD 1.525%, VSS 1.590% at worst; lane
         T12                                         pins at most 0.973% (VDD) and 0.543% (VSS)
   T12R  ``signoff/fps_top.toml --release`` on T12,  FAIL: 29 checks pass, ir 1.468%/1.590% among them;
         worst bump phase (10, 45, VSS first)        levels fails (the lane's release run S14R is FAIL)
   S15   ``signoff/fps_lane.toml --record`` on L19   FAIL: 24 checks pass, ir (VDD 0.414%, VSS 0.36%) met
                                                     (a stale pending row fails it); port skew 47.6 ps (FF)
                                                     and signal slew 0.352 ns (FF, one net of 101 loads)
                                                     fail; setup +7.9 ps, hold +6.9 ps
   S16   ``signoff/fps_lane.toml --record`` on L20   FAIL: 25 checks pass, ir and clocks among them; signal
                                                     slew 0.532 ns (SS, an unsized fanout buffer) and setup
                                                     -1.5 ps (SS, ds_bucket[15]) fail; hold +6.8 ps
   S17   ``signoff/fps_lane.toml --record`` on L21   FAIL: 26 checks pass, slack (setup +2.0 ps, hold +4.8
                                                     ps), electrical and ir (0.414%, 0.36%) among them; port
                                                     skew 55.2 ps (FF, one leaf) fails
   S18   ``signoff/fps_lane.toml --record`` on L22   PASS: 27 checks pass; setup +21.9 ps, hold +4.1 ps,
                                                     port skew 38.9 ps (SS), ir 0.414%/0.363%
   T16S  ``signoff/fps_top.toml`` on T16 (placed     FAIL: 27 checks pass; hold -1.3 ps (FF, scan path
         and routed on L21's views, ECO and finish   u_dispatch.buffer[276] to buffer[113]/SI) fails; levels
         on L22's)                                   open (stale pending row); lane power from Liberty only
                                                     (the lane run in that build folder was S17 on L21)
   T17S  ``signoff/fps_top.toml --record`` on T17    FAIL: slack fails on hold -0.6 ps (FF, u_join.write_data[64]
                                                     to a table memory's wdata_in[20], one endpoint)
   T18S  ``signoff/fps_top.toml -j 8 --record`` on   PASS: 29 checks pass, levels included; setup +19.0 ps,
         T18, phase 10 um, 45 um, VSS first          hold +6.2 ps, ir 1.540%/1.589%, 292.94 mW
   W3    ``scripts/ir_sweep.py``, 20 phases on T18   all pass: top VDD 1.675% (40 um, 45 um, VDD first), VSS
         (fewest bumps, and W2's two worst)          1.589%; lane pins at most 0.992% (VDD) and 0.544% (VSS)
   S18R  ``signoff/fps_lane.toml --release`` on      PASS: 29 checks pass
         L22, commit 123cae7
   T18R  ``signoff/fps_top.toml --release`` on T18,  PASS: 30 checks pass, levels on S18R; ir 1.675%/1.564%;
         commit 123cae7, phase 40 um, 45 um, VDD     lane copies at most 0.901% with the lane's own drop
         first
   W4    ``scripts/ir_sweep.py --resume``, all 200   all pass: top VDD 1.675% (40 um, 45 um, VDD first), VSS
         phases on T18 (W3's 20 and 180 more)        1.589%; lane pins at most 0.992% (VDD) and 0.544% (VSS)
   F5    lane, ``--only lock,design,bench,coverage,  all pass; lane mutants 29 of 30 (8 caught by the lane
         mutants`` with the lane bench               bench), control 20 of 20; coverage 100%
         ``fps_lane_tb``
   S19   ``signoff/fps_lane.toml`` on L23, closing   PASS: 29 checks pass; setup +21.9 ps, hold +4.1 ps,
         run (commit 68b1af0)                        port skew 38.9 ps, ir 0.414%/0.363%, mutants 29 of 30
   T19S  ``signoff/fps_top.toml`` on T19, closing    PASS: 30 checks pass, levels on S19; setup +19.0 ps,
         run, phase 40 um, 45 um, VDD first          hold +6.2 ps, ir 1.675%/1.564%, 292.94 mW
   W5    ``scripts/ir_sweep.py``, all 200 phases on  all pass, as W4: top VDD 1.675% (40 um, 45 um, VDD first),
         T19, closing run                            VSS 1.589%; lane pins at most 0.992% (VDD), 0.544% (VSS)
   S19R  ``signoff/fps_lane.toml --release`` on      PASS: 29 checks pass
         L23, commit 68b1af0
   T19R  ``signoff/fps_top.toml --release`` on T19,  PASS: 30 checks pass, levels on S19R; ir 1.675%/1.564%;
         commit 68b1af0                              lane copies at most 0.901% with the lane's own drop
   V0    ``scripts/view_vs_flat.sh``, SS and FF,     view minus flat up to +86.5 ps (SS setup into the lanes),
         both directions, L23's views from           +30.8 ps (SS hold into the lanes), +30.2 ps (SS setup
         ``write_timing_model`` alone, with T19      out of the lanes)
   V1    as V0 with the corrected views (commit      view minus flat up to +12.9 ps (SS setup into u_lane1),
         68d3d95) on L23, with T19                   +6.7 ps (FF hold out of u_lane1); top-to-lane hold 9 ps
                                                     pessimistic
   S20   ``signoff/fps_lane.toml`` on L24, closing   PASS: 29 checks pass; as S19
         run of release 1.3 (commit 68d3d95)
   T20S  ``signoff/fps_top.toml`` on T20, closing    PASS: 30 checks pass, levels on S20; setup +3.8 ps,
         run, phase 40 um, 45 um, VDD first          hold +8.5 ps, ir 1.527%/1.566%, 293.02 mW
   V2    as V1 on L24 with T20, in the closing run   pass within the stated corrections: up to +5.2 ps (SS)
                                                     and +9.7 ps (FF) setup, +0.8 ps and +7.4 ps hold
   W6    ``scripts/ir_sweep.py``, all 200 phases on  all pass: worst top VSS 1.590% (10 um, 45 um, VSS
         T20, closing run                            first), VDD 1.527% (40 um, 45 um, VDD first); lane
                                                     pins at most 0.969% (VDD) and 0.544% (VSS)
   S20R  ``signoff/fps_lane.toml --release`` on      PASS: 29 checks pass
         L24, commit 68d3d95
   T20R  ``signoff/fps_top.toml --release`` on T20,  PASS: 30 checks pass, levels on S20; ir 1.527%/1.566%;
         commit 68d3d95                              lane copies at most 1.030% with the lane's own drop
   S21   ``signoff/fps_lane.toml`` on L25, second    PASS: 29 checks pass; as S20
         closing run of release 1.3 (8f23008)
   T21S  ``signoff/fps_top.toml`` on T21, second     PASS: 30 checks pass, levels on S21; setup +6.6 ps,
         closing run, phase 10 um, 45 um, VSS first  hold +6.0 ps, ir 1.465%/1.589%, 292.86 mW
   V3    as V2 on L25 with T21, in the second        pass within the stated corrections: up to +5.7 ps (SS)
         closing run                                 and +10.0 ps (FF) setup, +0.8 ps and +0.5 ps hold
   W7    ``scripts/ir_sweep.py``, all 200 phases on  all pass: worst top VSS 1.589% (5 um, 45 um, VDD first;
         T21, second closing run                     1.5891% against 1.5887% at the sign-off phase), VDD
                                                     1.525% (40 um, 5 um, VSS first); lane pins at most
                                                     0.939% (VDD) and 0.543% (VSS)
   S21R  ``signoff/fps_lane.toml --release`` on      PASS: 29 checks pass
         L25, commit 8f23008
   T21R  ``signoff/fps_top.toml --release`` on T21,  PASS: 30 checks pass, levels on S21; ir 1.465%/1.589%;
         commit 8f23008                              lane copies at most 1.330% with the lane's own drop
   W8    ``scripts/ir_sweep.py``, all 200 phases on  all pass: worst phase and top figures as W7; worst copy
         T21 with the solver's supply (commit         with the worst pins of any phase u_lane3 VDD 1.005%
         39878df)                                     (1.256% at 1.25x), u_lane0 VSS 0.907%
   E0S   ``signoff/fps_top_eco1.toml`` on E0 before  FAIL: setup -57.2 ps (winner_id, winner_zero), one M3
         its swap stage                              corner spacing at 297.0, 28.4 um (routing, drc); 27 pass
   E1S   ``signoff/fps_top_eco1.toml --record`` on   PASS: 30 checks pass, levels on S21; setup +2.1 ps,
         E1 (ECO 1, commit 32767df)                  hold +3.9 ps, ir 1.467%/1.592%, 292.95 mW; frozen:
                                                     587 added, 178 removed, 42 resized, 0 moved, 1,894
                                                     nets rerouted
   E2S   ``scripts/signoff_all.sh``, ECO steps, on   9 of 9 pass; ``signoff/fps_top_eco1.toml`` PASS, 31
         E2 (commit 5c7a7ac)                         checks (record and the 8 goals included), figures as
                                                     E1S; own checks as on E1
   E2R   ``signoff/fps_top_eco1.toml --release`` on  PASS: 31 checks pass, levels on S21, record and goals
         E2 (commit fcb81de)                         included; figures as E1S. A check of the release bars on
                                                     the development run, not release 1.4
   E3S   ``scripts/signoff_all.sh``, ECO steps, on   9 of 9 pass; ``signoff/fps_top_eco1.toml`` PASS, 31
         E3 (commit ebaa457)                         checks; setup +10.5 ps, hold +3.9 ps, ir 1.467%/1.592%,
                                                     292.95 mW; frozen: 587 added, 178 removed, 23 resized,
                                                     0 moved, 1,894 nets rerouted; flat timing +10.5 ps and
                                                     +2.0 ps
   E3R   ``signoff/fps_top_eco1.toml --record`` on   PASS: 30 checks pass, figures as E3S, written to
         E3 (commit c918f73)                         ``runs/signoff.csv`` in place of E1S's
   S22   ``signoff/fps_lane.toml`` on L26, closing   PASS: 29 checks pass; as S21
         run of release 1.4 (1bbf504)
   T22S  ``signoff/fps_top.toml`` on T22, closing    PASS: 30 checks pass, levels on S22; as T21S: setup
         run of release 1.4, phase 10 um, 45 um,     +6.6 ps, hold +6.0 ps, ir 1.465%/1.589%, 292.86 mW;
         VSS first                                   lane copies at most 1.154% at 1.25x
   V4    as V3 on L26 with T22, closing run of       pass within the stated corrections, as V3: up to
         release 1.4                                 +5.7 ps (SS) and +10.0 ps (FF) setup, +0.8 ps and
                                                     +0.5 ps hold
   W9    ``scripts/ir_sweep.py``, all 200 phases on  all pass, as W8: worst top VSS 1.589% (5 um, 45 um, VDD
         T22, closing run of release 1.4             first), VDD 1.525% (40 um, 5 um, VSS first); worst copy
                                                     with the worst pins of any phase u_lane3 VDD 1.005%
                                                     (1.256% at 1.25x)
   E4S   ``scripts/signoff_all.sh``, ECO steps, on   9 of 9 pass; ``signoff/fps_top_eco1.toml`` PASS, 31
         E4, closing run of release 1.4              checks, levels on S22; as E3S: setup +10.5 ps, hold
                                                     +3.9 ps, ir 1.467%/1.592%, 292.95 mW; frozen: 587
                                                     added, 178 removed, 23 resized, 0 moved, 1,894 nets
                                                     rerouted; flat timing +10.5 ps and +2.0 ps
   S22R  ``signoff/fps_lane.toml --release`` on      PASS: 29 checks pass
         L26, commit 1bbf504
   T22R  ``signoff/fps_top.toml --release`` on T22,  PASS: 30 checks pass, levels on S22R; ir 1.465%/1.589%
         commit 1bbf504
   E4R   ``signoff/fps_top_eco1.toml --release`` on  PASS: 31 checks pass, levels on S22, record and goals
         E4, commit 1bbf504                          included; setup +10.5 ps, hold +3.9 ps, ir 1.467%/1.592%,
                                                     292.95 mW; frozen: 587 added, 178 removed, 23 resized,
                                                     0 moved, 1,894 nets rerouted
   S23   ``signoff/fps_lane.toml --record`` on L27,  PASS: 28 checks pass; setup +21.9 ps, hold +4.1 ps,
         power window over the lanes' reads          ir 0.415%/0.452%, 68.65 mW
   T23S  ``signoff/fps_top.toml --record`` on T23,   PASS: 29 checks pass, levels on S23; setup +7.4 ps,
         phase 10 um, 45 um, VSS first               hold +3.1 ps, ir 1.534%/1.617%, 321.09 mW; lane copies
                                                     at most 1.228% at 1.25x
   V5    as V4 on L27 with T23                       pass within the stated corrections: up to +2.4 ps (SS)
                                                     and +9.9 ps (FF) setup, +1.6 ps and +1.0 ps hold
   S24   ``signoff/fps_lane.toml --record`` on L28   PASS: 28 checks pass; as S23
   T24S  ``signoff/fps_top.toml --record`` on T24    fail, stopped after 22 checks: slack, hold -5.0 ps at
                                                     FF (-4.3 ps at SS) from ``u_lane0/rt_data[89]`` to
                                                     ``u_join.record_key[85]``, 4 endpoints in every mode;
                                                     setup +18.6 ps; no record kept
   T24P  ``signoff/fps_top.toml`` on T24             FAIL: 29 checks pass, slack fails as in T24S; levels on
                                                     S24, DRC pass; 321.25 mW, ir 1.524%/1.615%; lane
                                                     copies at most 1.228% at 1.25x
   T25S  ``signoff/fps_top.toml --record`` on T25    PASS: 29 checks pass, levels on S24; setup +18.6 ps,
                                                     hold +2.1 ps, ir 1.524%/1.615%, 321.24 mW; lane copies
                                                     at most 1.228% at 1.25x
   W10   ``scripts/ir_sweep.py``, all 200 phases on  all pass: worst top VSS 1.615% at the sign-off phase
         T25, resumed, last 109 min at 14 a time     (10 um, 45 um, VSS first), VDD 1.581% (40 um, 45 um,
                                                     VDD first); worst copy with the worst pins of any phase
                                                     u_lane3 VDD 1.068% (1.335% at 1.25x)
   E7    ``make eco1`` on T25                        stopped: DRT-1231 in the third detailed-route iteration
                                                     of each of three tries, at three different pins; the
                                                     fourth try was stopped; no ECO top
   S25   ``signoff/fps_lane.toml --record`` on L29   PASS: 28 checks pass; setup +21.9 ps, hold +4.1 ps,
                                                     ir 0.415%/0.452%, 68.65 mW
   T26S  ``signoff/fps_top.toml --record`` on T26    PASS: 29 checks pass, levels on S25; setup +2.9 ps,
                                                     hold +7.3 ps, ir 1.530%/1.619%, 321.42 mW; lane copies
                                                     at most 1.228% at 1.25x
   E8    ECO 1 route and detailed route on E7's      0 violations after 21 iterations, no DRT-1231, 132 min
         database, released nets off their access    at 7 threads; 86 such nets; pin access in the global
         points rerouted, pin access computed in     route's session gave 14,410 violations after iteration
         the global route's session                  0 and 24,585 nets rerouted
   E9    as E8 with pin access in a session of its   6,301 violations after iteration 0, 1,311 after 2, no
         own (the access stage)                      DRT-1231; killed by the kernel for memory at 80% of
                                                     iteration 3 (458 violations)
   E10   ``make eco1`` on T26                        105 released nets off their access points, 1,247 nets
                                                     to reroute; 7,282 violations after iteration 0;
                                                     stopped in iteration 1; no ECO top
   E11   ``make eco1`` on T26, detailed route        0 violations (7,282 after iteration 0, 85.2 min); 636
         restarted                                   cells added, 177 removed, 6 resized, 2 moved; 2,088
                                                     nets rerouted
   E11S  ``signoff/fps_top_eco1.toml --record`` on   FAIL: 29 checks pass, goals fail on cells_moved (2, at
         E11                                         most 0); setup +10.6 ps, hold +7.3 ps; row not kept
   E12   ``make eco1`` on T26 from the global        released cells made wider returned to their width (2);
         route, released cells kept in place         0 violations after 8 iterations (67.3 min); 637 cells
                                                     added, 177 removed, 6 resized, 0 moved
   E12S  ``signoff/fps_top_eco1.toml --record`` on   FAIL: 29 checks pass, clocks fail on the clock slew
         E12                                         at TT (65.96 ps against 60 ps, 9 new registers);
                                                     goals pass; setup +10.6 ps, hold +7.3 ps, ir
                                                     1.533%/1.622%; row not kept
   E13   E12's scan, access and global route         32 new registers on other leaves; widest leaf with a
         stages with the leaf choice after           new register 19.4 um; setup +1.8 ps, hold +7.1 ps
         placement                                   (mixed parasitics); not routed in detail
   S25R  ``signoff/fps_lane.toml --release`` on L29  PASS: 29 checks pass, record against S25's row
   T26R  ``signoff/fps_top.toml --release`` on T26   PASS: 30 checks pass, levels on S25, record against
                                                     T26S's row
   L30   ``make signoff NUM_CORES=4`` from an empty  lane and top T27 built from synthesis, equal to L29
         build folder in a fresh clone at            and T26 in DEF, netlist, database, LEF and Liberty
         ``3ef2e28``, its checkout moved to          views (SPEF but its date line, GDS but its BGNLIB
         ``174d46d`` before any ECO stage            and BGNSTR dates); stopped in its ECO stages; the
                                                     folder was lost with the machine, and the run was
                                                     not resumed
   L31   ``make -j4 signoff NUM_CORES=8`` from an    lane built from synthesis in 80 min; the figures of
         empty build folder in a fresh clone at      its sign-off run S26 equal S25's row of
         ``84843c3``                                 ``runs/signoff.csv`` in every figure
   S26   ``signoff/fps_lane.toml`` on L31, group     PASS: 29 checks pass; setup +21.9 ps, hold +4.1 ps,
         ``lane`` of ``make signoff``                ir 0.415%/0.452%, 68.65 mW; the group's own checks
                                                     pass (power window, scan flush, four-state RTL,
                                                     port-register skew)
   S26R  ``signoff/fps_lane.toml --release`` on L31  PASS: 29 checks pass, record against S25's row
   ====  ==========================================  ===========================================================

Run T1 routed the top globally on M2 to M7 with a stand-in lane abstract
of the real outline and pins. M6 was used to 24.6% and M7 to 0.2%, with no
overflow. Over each near lane, 307 to 308 nets ran on M6, 18.8% of its free
tracks, against the plan's 14% (the plan counted one descriptor a cycle).
Run T2 placed the top with the lane views of L4. Every path into a lane
failed by about 1.6 ns, since the placed lane has no clock tree and its
timing model carries the unbuffered clock net's 1,586 ps as the lane's
clock tree delay. A first lane clock tree (run L5) was stopped in hold
repair: 5,258 endpoints failed hold, with -362.8 ps at ``ds_base_q[17]``
unchanged after 2,870 iterations, because the flow does not yet source the
lane's constraints again after the tree, so the port delays still count
from an ideal clock. Views after the tree wait for that fix.

3 Records
=========

The runs that decided something have a short record each:

- ``dist_units.rst``: the choice of four distance units (spec, section 9).
- ``lane_setback.rst``: L1 and L2, the setback of the center-side point
  memory.
- ``lane_outline.rst``: L3 and L4, the lane outline for a 4:1 block.
- ``mutants.rst``: F3 to F5, the survivors and the tests that caught them.
- ``lane_route.rst``: L6 and L7, the lane's clock tree, routing and last
  repairs.
- ``lane_signoff.rst``: S1, the lane's first full sign-off run.
- ``top_route.rst``: T3, the top on the routed lane's views, its scan
  chains and the lane clock alignment; T4 to T6, the lanes fed apart from
  the top's tree, the first routed top and its first sign-off run.
- ``signoff_l9_t7.rst``: S4, S5 and T7S, the sign-off runs of lanes L10 and
  L9 and of top T7, and the project's own checks on T7 and L9.
- ``rebuild_t8.rst``: L9 rebuilt (L9r, S6), the lane clock trials L11 to
  L13 (S7 to S9), the top T8 with the lane pins in pieces, its IR run
  (T8I), full run (T8S) and bump-phase sweep (W1).
- ``outline_54.rst``: the 54% outline, the reproducibility of the flow,
  lanes L15 to L17e (S12 to S14), the views' output load, tops T10
  to T12 with their sign-off and IR sweep, the lane ECO L17i for the
  ``VDD`` drop, the tree step that placed the root buffer on its
  strap pair (L18 to L21), the port balance after global route (L22,
  S18), the tops T15 to T18 with the signed-off T18 (T18S, W3, S18R,
  T18R), and the closing run from an empty build folder (L23, T19, S19,
  T19S, W4, W5, S19R, T19R).
- ``lane_views.rst``: V0 and V1, the lane's timing views against flat
  timing before and after the corrected tables.
- ``release_13.rst``: the two closing runs of release 1.3, the first
  (L24, T20, S20, T20S, V2, W6, S20R, T20R) with its flat-timing miss,
  and the second (L25, T21, S21, T21S, V3, W7) with the release runs
  S21R and T21R.
- ``release_14.rst``: the closing run of release 1.4 (L26, T22, E4,
  S22, T22S, V4, W9, E4S) with the release runs S22R, T22R and E4R.
- ``top_t24.rst``: T24, the top with fixed pins and lane clocks measured
  at SS, and its hold miss (T24S, T24P).
- ``top_t25.rst``: T25, the lane clock trim after the threshold swaps
  (T25S, W10, E7).
- ``top_t26.rst``: L29 and T26, the BIST start after the lanes' reset and
  the swap stage per corner (S25, T26S, E8 to E10), the ECO top on T26
  (E11, E11S, E12, E12S, E13) and the release runs S25R and T26R.
- ``grid_history.rst``: the top grid trials on T4 and T7b, the lane pins
  in pieces (T8I), the bump-phase sweeps W1 to W5, the per-copy drop of
  the runs before the release, and the grid on the earlier outline.

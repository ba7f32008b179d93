.. ============================================================================
.. test.rst
.. Scan flush, four-state reset and reset test coverage
.. ============================================================================

====================================
Scan Flush and Reset Checks
====================================

1 Design
========

Two checks complement the functional testbench. The scan flush traces every
scan chain of a gate-level netlist and shifts a pattern through all chains
at once. The four-state reset check runs ``fps_top`` in Icarus Verilog from
power-up through reset and looks for unknown values on the control outputs
of the top and of each lane. Both run from the project root, print a verdict
as the last line and exit with a non-zero status on failure.

The commands are listed below. Build output goes to ``build/scan_check/``.

.. table:: Commands

   =============================================================  ===============================================
   Command                                                        Check
   =============================================================  ===============================================
   ``python3 scripts/scan/scan_flush.py NETLIST... --top TOP``    Scan flush, last line ``SCAN FLUSH PASS`` or
                                                                  ``SCAN FLUSH FAIL``
   ``python3 scripts/scan/four_state.py``                         Reset check of the RTL, last line
                                                                  ``FOUR STATE PASS`` or ``FOUR STATE FAIL``
   ``python3 scripts/scan/four_state.py --netlist TOP.v LANE.v``  The same on gate-level netlists
   ``python3 scripts/scan/four_state.py --generic LANE.v``        The same on the top RTL mapped to generic gates
   =============================================================  ===============================================

The flush takes Verilog netlists, the top first, or a lane database
(``.odb``), which it writes out as Verilog with
``scripts/scan/dump_netlist.tcl`` in OpenROAD. It uses Verilator by default
and Icarus with ``--simulator icarus``.

2 Cell models
=============

Gate-level runs use cell models generated at run time by
``scripts/scan/cell_models.py``. Yosys reads the typical Liberty files of
the AO, INVBUF, OA, SEQ and SIMPLE groups in the L, R and SL flavors with
``read_liberty -ignore_miss_func`` and writes them as Verilog. The clock
gates are described by a state table, which Yosys skips, so the model of
``ICGx1_ASAP7_75t_L`` in ``tb/models/asap7_cells.sv`` is used instead. Taps,
fillers and decaps have supply pins only and get empty modules, taken from
the cell LEF files. The memory macros use the models in ``tb/models/``.
No kit file is copied into the repository.

3 Scan flush
============

3.1 Trace
---------

The number of chains is the width of the top's ``scan_in`` port. Chain
``j`` is followed from ``scan_in[j]`` through buffers and inverters (``BUF``,
``HB``, ``INV`` and ``CKINV`` cells) to the ``SI`` pin of the next scan
flip-flop, and from its ``QN`` onwards. A chain that reaches a submodule's
``scan_in`` port continues inside it and comes back at the matching
``scan_out`` port, so the top is traced through its lanes. A two-input
``AND`` cell passes the chain when its other input comes, through buffers
only, from the ``scan_en`` or ``test_mode`` port: the top gates the chain
ends into its lanes with ``scan_en``. A chain passes
the trace when it ends at ``scan_out[j]``, and the design passes when every
``SDFH`` and ``SDFL`` flip-flop is on exactly one chain. A net that reaches
no scan input, or more than one, stops the chain with an error.

3.2 Shift
---------

The netlist is wrapped so that its clocks take one 10 ns bench clock, its
resets one bench reset, and every other input is tied low. The reset is
held for 24 cycles and released, and 8 cycles later ``test_mode`` and
``scan_en`` rise. After 8 more cycles every chain shifts for twice the
longest chain plus 64 cycles (1,896 cycles for the lane). The scan outputs
are sampled at each falling edge, before the next bit goes in.

Chain ``j`` receives 0011 repeated, advanced by ``j`` bits, with one bit
flipped at cycles ``3j + k(k+1)/2`` for k = 0, 1, 2 and so on. The gaps
between flipped bits grow by one each time, so a response matches the
pattern at one delay only, and the offsets keep the chains apart.

A chain passes when its trace is complete and its response, from the cycle
given by its traced length onwards, equals the pattern delayed by that
length and inverted when the count of flip-flops and inverters on the chain
is odd. The report also gives the delay and inversion at which the
response matches, found by search, to help locate a fault.

3.3 Results
-----------

The lane was checked on the placed database and after the clock tree. The
results are given in the following table, with the wall time of the
command including the Verilator build.

.. table:: Flush of the lane

   ==============================  ===============  ==========  ===========  ======  ========
   Netlist                         Chain lengths    Buffers     Inverting    Result  Time
   ==============================  ===============  ==========  ===========  ======  ========
   ``3_place.odb``, Verilator      915, 916 (x3)    0           chain 0      pass    36 s
   ``3_place.odb``, Icarus         915, 916 (x3)    0           chain 0      pass    55 s
   ``4_cts.odb``, Verilator        915, 916 (x3)    520, 520,   chain 0      pass    35 s
                                                    598, 313
   ``6_final.v`` of L9, Verilator  915, 916 (x3)    307, 388,   chain 0      pass    37 s
                                                    384, 201
   ==============================  ===============  ==========  ===========  ======  ========

The routed top of run T7 with the lane of L9 (``6_final.v`` of both)
passed all 20 chains and all 23,265 scan flip-flops in 170 s: chains 0 to
15 run through the lanes (915 or 916 flip-flops each), chains 16 to 18 on
``clk`` hold 2,728 to 2,729 and chain 19 on ``fab_clk`` 427.

All 3,663 scan flip-flops are on a chain. Chain 0 holds an odd number of
flip-flops, so its data come back inverted. The buffers are those that the
clock-tree stage added on the chain nets. None of them inverts. To cover
that case, a trial copy of the placed lane in ``build/scan_check/`` got an
inverter in front of the ``SI`` pin of one flip-flop of chain 1. It passed
in Icarus, with chain 1 traced and measured as inverting.

The synthesized top in the build (``1_2_yosys.v``) fails, as expected. It
was synthesized from RTL that tied ``scan_out`` low and left the lanes'
scan outputs open, so with the lane after the clock tree every chain stops,
chains 0 to 15 at the lane's ``scan_out`` and chains 16 to 19 at the top's
``scan_in``. Chain ``4k+j`` must reach ``scan_out[4k+j]`` from lane ``k``
chain ``j``, and chains 16 to 19 must be stitched in the top flow. A copy of
that netlist in ``build/scan_check/`` with the lane outputs wired to
``scan_out[15:0]`` passed chains 0 to 15 in 119 s and failed chains 16 to 19.

4 Four-state reset
==================

4.1 Sequence
------------

Both reset ports are low from time 0 for 20 ns, the minimum of the
specification, while ``clk`` runs at 0.943 ns and ``fab_clk`` at 1.25 ns
with a 0.31 ns offset. Every other input is held at 0, with ``test_mode``
and ``scan_en`` low. Every flip-flop starts unknown. After the release, the
outputs are sampled at each falling edge of ``clk`` for 400 cycles, with
``out_ready`` low for the first 200 and high for the rest. Holding
``out_ready`` low first keeps a word taken at the port from clearing a
register that the reset left unknown.

The outputs checked at every sample are listed below.

.. table:: Outputs checked

   ====================================================  ==================================
   Output                                                Rule
   ====================================================  ==================================
   ``in_ready``, ``out_valid``                           Never unknown
   ``mbist_done``, ``mbist_fail``                        Never unknown
   ``out_data``                                          Unknown only while ``out_valid``
                                                         is 0
   ``ds_credit``, ``rt_valid``, ``rt_close``,            Never unknown, in each of
   ``mbist_done``, ``mbist_fail`` of each lane           ``u_lane0`` to ``u_lane3``
   ====================================================  ==================================

``scan_out`` is not checked. In functional mode each bit follows the last
flip-flop of a chain, which can be a data register without reset.

4.2 Levels and results
----------------------

The RTL run reads the files of ``design.json``. The gate-level run takes
the netlists of the top and the lane. The generic run maps the top RTL to
Yosys generic gates with the lanes, the table memories and the clock gates
as black boxes, and uses a gate-level lane. In the generic and gate-level
runs a multiplexer with an unknown select gives an unknown output, where
an RTL ``if`` with an unknown condition takes its ``else`` branch.

The results are given in the following table.

.. table:: Reset check results

   ==========  ==============================================  ======  ======
   Level       Netlists                                        Result  Time
   ==========  ==============================================  ======  ======
   RTL         ``design.json``                                 pass    1 s
   Generic     Top RTL, lane ``3_place.odb``                   pass    63 s
   Gate        Top ``1_2_yosys.v``, lane ``3_place.odb``       pass    40 s
   Gate        Top ``1_2_yosys.v``, lane ``4_cts.odb``         pass    34 s
   Gate        Top T7 ``6_final.v``, lane L9 ``6_final.v``     pass    37 s
   ==========  ==============================================  ======  ======

In the RTL run Icarus warns five times that the unique case of
``fps_sequencer.sv`` line 145 has an unhandled value. All five fall in the
first five edges of ``clk``, before the reset reaches the sequencer.

5 Reset runs of the testbench
=============================

The reset tests that the block needs are covered by runs of the functional
testbench (``tb/fps_tb.sv``). Every case of that bench starts with both
reset ports low for 20 ns, the minimum length of section 5.2 of the
specification, so every run also exercises the reset of both ports
together. The reset runs reset one or both ports in the middle of the
workload case's traffic and then check ``r2_word_merge`` word by word, with
the port checks of the testbench README (closing within three edges,
reopening no earlier than the specification allows, no output before an
accepted input). The required tests are listed in the following table with
the runs that cover them.

.. table:: Reset tests and runs

   ===================================  =========================  ==================================================
   Test                                 Run                        Coverage
   ===================================  =========================  ==================================================
   Core reset alone                     ``reset_core``             ``rst_n`` low for 20 ns with ``fab_rst_n`` high,
                                                                   while loading, while sampling, when idle and at
                                                                   31 points of an input word's crossing
   Fabric reset alone                   ``reset_fab``              As ``reset_core`` with ``fab_rst_n``
   Reset in mid-traffic                 ``reset_core``,            Loading: an input word accepted on the latest
                                        ``reset_fab``,             ``fab_clk`` edge and a STATUS word held at the
                                        ``reset_both``             output. Sampling: a SAMPLE word held with an input
                                                                   word offered. ``reset_both`` resets once while
                                                                   sampling.
   Access in the first cycle after      every run; the three       The first word of the case is offered through the
   each reset ends                      reset runs for each port   reset and in the first ``fab_clk`` cycle after the
                                        alone and both             release, and ``out_ready`` is high. ``in_ready``
                                                                   must stay low then, and the word must be taken
                                                                   later.
   Minimum length, each port alone      ``reset_core``,            Each port low for exactly 20 ns
                                        ``reset_fab``
   Minimum length, both together        ``reset_both`` and the     Both ports low for exactly 20 ns
                                        start of every run
   From a random start state            every run, in the          The sign-off's gate-level check runs each bench
                                        sign-off's gate-level      run on the synthesized and the final netlist from
                                        check                      three random starts and from all ones, and each
                                                                   run begins with both ports at 20 ns.
   Each cycle of a transfer between     ``reset_both``,            The reset falls 0.05 to 6.05 ns (31 steps of
   the clocks                           ``reset_core``,            0.2 ns) after the first word of the case is
                                        ``reset_fab``              accepted, with both ports, ``rst_n`` alone and
                                                                   ``fab_rst_n`` alone
   ===================================  =========================  ==================================================

The crossing of an input word starts at the ``fab_clk`` edge that writes it
into the FIFO. Its write pointer then passes two synchronizer stages into
``clk`` before the word is read, and the read pointer passes two stages
back into ``fab_clk``. With ``clk`` at 0.943 ns and ``fab_clk`` at 1.25 ns
the word is read about 3 ns after its write and the read pointer reaches
``fab_clk`` about 2.5 ns later. The steps of 0.2 ns place four or more
reset falls in every cycle of either clock up to 6.05 ns, which reaches
about the end of the read pointer's return, and the 20 ns reset places
the release at the same 31 phases. These delays are estimated from the
stage counts and were not measured in the runs.

The following points are not covered:

- the random start in the RTL runs, which start from the simulator's
  initial values (Verilator is two-state); the random start is covered at
  gate level only, and the four-state check of section 4 covers unknown
  power-up values without traffic,
- ``mbist_start`` in the first cycle after a reset, because the BIST runs
  start 20 cycles after the release,
- a reset shorter than 20 ns, or with a clock stopped, which the
  specification does not allow,
- the two ports released at different times, since each reset run releases
  both ports together.

5.1 Memory BIST at gate level
-----------------------------

Two runs of the testbench exercise the memory BIST through the test ports.
``mbist`` starts the BIST with every memory intact and expects
``mbist_done`` high with ``mbist_fail`` low. ``mbist_fault`` repeats the
BIST once for each of the 28 memories, with the memory models holding bit
0 of address 3 of that memory only stuck at 0, and expects ``mbist_fail`` high at ``mbist_done`` in
each of those runs and low in a last run without a fault. The lane's
memory engines report through ``fps_lane``'s ``mbist_fail`` port and the
top's table memories through the top's engine, so each faulted run checks
the compare of one engine.

The sign-off's gate-level check runs both tests on the synthesized and on
the final netlists of each level, from three random start states and from
all ones. The following table gives the results of the recorded runs.

.. table:: Memory BIST runs at gate level

   ========  =====================  ============================  ========
   Level     Sign-off run           Netlist                       Result
   ========  =====================  ============================  ========
   Lane      S14 (lane L17e)        synthesized and final         pass
   Top       T12S (top T12, L17e)   synthesized and final         pass
   ========  =====================  ============================  ========

Both levels ran the same two tests, ``test=mbist`` and
``test=mbist_fault +mbist_fault``, as items of the check ``gatesim``.

6 Bad inputs
============

Each check was run on inputs with a known fault. The scripts in
``tests/cases/scan/`` write the faulty copies into ``build/scan_check/``.
``break_chain.py`` changes one scan flip-flop of a netlist, and
``drop_reset.py`` removes one register from the reset of an RTL file. The
results are given in the following table.

.. table:: Results on bad inputs

   ===========================================  ==============================================  ======
   Fault                                        Report                                          Result
   ===========================================  ==============================================  ======
   ``SI`` of flop 400 of lane chain 2 moved     Chain 2 stops after 400 flip-flops, 516 scan    fail
   to the flop's own ``D`` net                  flip-flops on no chain, no delay matches
   ``SE`` of flop 600 of lane chain 1 tied      Trace complete, response matches at 782         fail
   low (``--fault scan_enable``)                inverted against 916 traced, 73 of 980
                                                cycles differ
   ``mbist_done`` out of reset in               ``unknown mbist_done`` from the first sample,   fail
   ``fps_mbist_ctrl.sv``, RTL                   400 unknown values
   ``out_valid`` out of reset in                No unknown value                                pass
   ``fps_out_stream.sv``, RTL
   The same, generic                            ``unknown out_valid`` for the 200 cycles with   fail
                                                ``out_ready`` low
   Enable of the ``AND`` at the start of top    Chain 0 reaches no scan input, 915 flip-flops   fail
   chain 0 moved to its data net, T7            on no chain, chains 1 to 19 pass
   (``--fault gate_enable``)
   ===========================================  ==============================================  ======

The ``out_valid`` fault escapes the RTL run. At power-up the core's
logic reset is still unknown for three edges after the output port has
closed. Icarus takes ``if (!rst_n)`` as false while ``rst_n`` is unknown,
so the port-close branch clears ``out_valid``. In silicon the same three
delay flip-flops can power up low, so ``out_valid`` would keep its
power-up value. The generic run sees the unknown select and catches the
fault. A reset change in the top should therefore also be run at the
generic or gate level.

7 Limitations
=============

The following points are not covered by these checks:

- shift timing, since both simulations have zero delay,
- capture, since only shift is simulated,
- chain 19 on ``fab_clk`` as a separate clock, because the bench drives
  every clock port from one clock,
- unknown values in the scan response under Verilator, which has two
  states, although the Icarus run of the placed lane matched on every
  compared cycle,
- the reset check with traffic, a second reset or ``mbist_start``, and
  inputs other than 0.

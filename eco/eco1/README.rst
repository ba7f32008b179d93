.. ============================================================================
.. README.rst
.. ECO 1 stop distance, RTL and model patches
.. ============================================================================

=====================================
ECO 1: Stop Distance (Release 1.4)
=====================================

1 Change
========

ECO 1 adds the STOP packet (kind 8) and the stop rule of the specification,
section 11, to the top level. The released RTL, model, testbench and tests
stay as they are. The change is kept as patches that are applied to a copy
of the tree, in this order:

.. table:: Patches

   ===============  ===========================  ==============================================
   Patch            Files                        Content
   ===============  ===========================  ==============================================
   ``rtl.patch``    ``rtl/top/fps_loader.sv``,   STOP decode, the stop distance register, the
                    ``fps_sequencer.sv``,        stop compare on the three candidates and the
                    ``fps_top.sv``               port between loader and sequencer
   ``model.patch``  ``model/fps_model.py``       STOP packet, stop distance per cloud, stop
                                                 rule in both sampling functions
   ``bench.patch``  ``tb/``, ``tests/cases/``    ECO testbench runs and their cases, applied
                                                 when present
   ===============  ===========================  ==============================================

The lane partition (``rtl/lane``, ``rtl/common``) is not touched.

1.1 Loader
----------

Kind 8 joins ORIGIN, PITCH and RUN in ``is_config``, so a STOP waits for a
free status slot, is applied only outside a cloud and is answered by one
STATUS packet whose answered kind is 8, through the released configuration
path. Bits [31:0] of the word load ``stop_distance`` (32 bits) in a block of
its own, reset by the loader's ``rst_n`` (the combined core reset) like the
other configuration registers. A reset of either port therefore clears it.

1.2 Sequencer
-------------

Each registered candidate (``pair_key[0]``, ``pair_key[1]`` and
``untouched_key``) is compared with ``stop_distance`` as
``key[43:12] <= stop_distance``, unsigned, in place of the released zero
test. The three results (``pair_stop[1:0]``, ``untouched_stop``) go through
the released select by ``low_wins`` and ``untouched_wins`` into the one-bit
winner register, which keeps its name ``winner_zero`` so that the routed
database's flip-flop still matches the RTL. The ``DECIDE`` state and the
seed handling are unchanged. At a stop distance of 0 the compare is the
zero test, so the released rule is kept exactly.

The compares start from registers (the candidates and the configuration
register) and run beside the 44-bit compares of the select, which are
deeper, so the stop bit reaches the winner register no later than the
select does and no cycle is added to the loop. In a generic two-input gate
mapping of the sequencer (Yosys ``abc -g``) the input of ``winner_zero``
is 21 levels deep and that of ``winner_id`` 22, against 19 and 21 in the
release. The three compares must still be timed as single-cycle paths at
the ECO's sign-off.

1.3 Registers
-------------

The ECO adds 32 flip-flops, all of them ``stop_distance``. Synthesis of the
top with the lanes as black boxes (``read_slang``, ``synth -top fps_top
-hieropt``) gives 8,632 flip-flops for the release and 8,664 with the
ECO, with no other register added or removed.

The registers whose next-state function changes are listed in the following
table. They were found by a Yosys equivalence check of the released and the
patched ``fps_loader`` and ``fps_sequencer``, each flattened with its clock
gates, every flip-flop cut into an input and an output, and only ports
compared (``expose -evert-dff``, ``equiv_make``, ``equiv_simple``). Every
other register of the two modules was proven unchanged.

.. table:: Registers with a changed fan-in cone

   ===================================  ======  ==============================================
   Register                             Bits    Change in its fan-in
   ===================================  ======  ==============================================
   ``u_loader.stop_distance``           32      New: ``word_data[31:0]``, kind 8, ``accept``,
                                                ``in_cloud``, ``rst_n``
   ``u_loader.status_push``             1       Kind 8 in ``is_config``
   ``u_loader.status_end``              1       Kind 8 in ``is_config``
   ``u_loader.status_kind``             4       Kind 8 in ``is_config``
   ``u_loader.status_unknown``          1       Kind 8 in ``is_config``
   ``u_loader.unknown_pending``         1       Kind 8 in ``is_config``, no longer unknown
   ``u_sequencer.winner_zero``          1       Stop compares on ``pair_key[0]``,
                                                ``pair_key[1]`` and ``untouched_key`` against
                                                ``stop_distance``, in place of the zero tests
   ===================================  ======  ==============================================

The loader's output ``word_ready`` (``accept``) also changes, because a STOP
now waits for a free status slot. It feeds the read side of the input FIFO
(``u_input_fifo.read_binary``, ``read_gray``, ``word_valid`` and the enable
of ``word_data``), whose own logic is unchanged, so those registers change
only through that one net. ``status_kind[3]`` exists in the routed release
(``u_loader.status_kind[3]``), so no flip-flop has to be restored.

2 Applying
==========

``apply.sh DEST`` copies ``rtl``, ``model``, ``tb``, ``tests``, ``scripts``,
``constraints``, ``design.json`` and the ``Makefile`` from the working tree
into ``DEST``, which must be empty or absent, and applies the patches of
section 1 with ``patch -p1 --forward --no-backup-if-mismatch --fuzz=0``.
It stops with an error when a patch is missing or touches files outside
its own folders (``rtl/top`` for ``rtl.patch``, ``model`` for
``model.patch``), both checked before anything is copied, and when a hunk
fails, needs fuzz or is already applied. It prints each patch applied with
the start of its SHA-256 and its files. ``DEST/build/sim`` is created, so
that ``make sim`` and ``make model-test`` run in ``DEST`` as in the
repository.

::

   eco/eco1/apply.sh /path/to/copy
   make -C /path/to/copy sim model-test NUM_CORES=2

3 Verification
==============

3.1 Lint and simulation
-----------------------

The following checks were run on a copy made by ``apply.sh`` from
``rtl.patch`` and ``model.patch`` alone, with the released testbench and
cases.

.. table:: Checks on the patched copy

   ===============================================  ===============================================
   Check                                            Result
   ===============================================  ===============================================
   ``verilator --lint-only -Wall`` of the design    5 warnings, the same 5 as the release (3 in the
   files with the cell and memory models            memory models, unused ``in_data[59:48]`` and
                                                    ``scan_in[19:16]``), none new
   Bench build as ``make sim`` (Verilator 5.046)    36 warnings, the same as the release build
   The 12 runs of ``design.json`` bench plusargs    12 of 12 BENCH PASS, no assertion fired,
                                                    ``full_iteration_cycles`` 299 (workload) and
                                                    359 (throughput) as released
   Loop counter at every next sample (a probe       5 at every sample in all 10 sampling runs,
   bound into ``fps_top``)                          for example 314 samples of ``sparse``
   ``tests/test_model.py``                          19 passed, 0 failed
   Model on the 17 released case inputs             All 17 outputs equal the released files
   ``tests/cases/gen_cases.py`` with the patched    Every released ``.hex`` file rebuilt
   model                                            identically
   ===============================================  ===============================================

The loop assertion is live in this build: with ``LOOP_LIMIT`` set to 4 in
a scratch copy, the workload run stopped at the assertion in
``fps_top.sv``.

3.2 Directed checks
-------------------

Directed runs sent STOP packets with clouds through the patched RTL and
compared every output word with the patched model. They are not kept in
the repository. The runs used the testbench with kind 8 counted as a
configuration packet in its STATUS check and are listed in the following
table.

.. table:: Directed runs

   ==========================  ========================================================  ==========
   Case                        Content                                                   Result
   ==========================  ========================================================  ==========
   Stop at a winner            Winners 900, 400 and 100 at stops 99 to 901: 4, 3, 3, 3,  Matched
                               2, 2, 2, 1 and 1 samples (design review E1), then a core
                               reset only and a released case, which sends in full
   Largest stop                Design review E2, E3 and E17, then a fabric reset only    Matched
                               and a released case
   Placement                   STOP inside a cloud behind a kind-9 word, behind an END,  Matched,
                               between RUN and HEADER, behind unknown kinds with         also under
                               reserved bits set, tie at the stop (E4, E9 to E12, E19)   back-pressure
   Untouched winners           ``r4_sparse`` stopped at the winners of iterations 30,    Matched
                               61, 121, 201 and 299, each from a bucket not dispatched
   Random                      12 random clouds, stops at a winner's distance or one     Matched
                               either side, 30% input gaps and 35% output stalls
   ==========================  ========================================================  ==========

The loop counter read 5 at all 1,047 samples of these runs. Each of the
following changes to the patched RTL made the directed runs fail: ``<`` in
place of ``<=``, the untouched candidate's stop bit taken from
``pair_key[0]``, a signed compare, no reset of ``stop_distance``, and a
STOP applied inside a cloud. A compare registered in a cycle of its own
(design review E7) passed the testbench and the loop assertion but read 6
on the counter probe at every sample.

3.3 Bad inputs of the patch script
----------------------------------

Each of the following inputs was given to ``apply.sh`` in a scratch copy of
the tree, and each ended with an error and exit status 1.

.. table:: Bad inputs of apply.sh

   ==========================================================  ==============================================
   Input                                                       Result
   ==========================================================  ==============================================
   A context line of ``rtl.patch`` changed                     Hunk 3 of ``fps_loader.sv`` failed
   A released line next to a hunk changed, which plain         Hunk 2 of ``fps_loader.sv`` failed
   ``patch`` applies with fuzz 1
   ``DEST`` not empty                                          Stopped before copying
   ``rtl.patch`` given again as ``bench.patch``                Reversed or applied patch detected, failed
   ``rtl.patch`` pointed at ``rtl/lane/fps_lane.sv``           Stopped before copying
   ``model.patch`` missing                                     Stopped before copying
   ==========================================================  ==============================================

3.4 Not checked
---------------

No gate-level simulation, timing or sign-off run was made on the patched
design. The compares' timing and the routed database's ECO are checked at
the ECO's sign-off.

4 Testbench runs
================

``bench.patch`` adds the tests of the stop distance to the testbench and
the generated cases. The testbench's STATUS check takes STOP (kind 8) as a
configuration packet. Each row of the design review's ECO 1 table (*Design
Review of the Sampler Plan*, section 5) has a run ``eco1_NAME``, which runs
alone with ``+test=NAME``. The sign-off bench takes twelve runs at most and
``design.json`` already lists twelve, so the ``review`` run runs all twenty
after its own cases and ``design.json`` is unchanged. The runs are listed
in *Sampler Testbench*, section 3.

The 22 ``eco1_`` cases are written by ``tests/cases/gen_cases.py`` from the
patched model and committed with it, as the released cases are, with the
outcome of every cloud checked against its description (*Sampler Test
Cases*, section 6). The check ``Loop cycles`` of ``eco1_loop_cycles`` holds
the gaps between the output words of one layout to those of release 1.3,
106 cycles an iteration, 109 from the last SAMPLE to the STATUS of an early
stop and 3 after the sample count, measured on the released RTL. Its bad
input is ``+iteration_cycles_skew=1``.

4.1 Results
-----------

On a copy made by ``apply.sh`` with all three patches, the 12 runs of
``design.json`` and the 20 ``eco1_`` runs passed, 32 of 32. The 12 runs
took 10 s together, of which 3.7 s for ``review``. ``gen_cases.py`` rebuilt
every case file, released and new, identically, and ``tests/test_model.py``
passed 19 of 19.

4.2 Seeded faults
-----------------

Each fault below was made alone in a copy of the patched RTL outside the
repository, and all 32 runs were repeated on it. The following table gives
the ``eco1_`` runs that failed, without their prefix. The ``review`` run
failed with every fault that an ``eco1_`` run caught.

.. table:: Seeded faults

   ==============================  ===============  ========================================================
   Fault                           Place            Failing runs
   ==============================  ===============  ========================================================
   ``<`` for ``<=``                three compares   15 of 20, every run but unsigned_compare,
                                                    stop_at_reset_fall, counts_at_largest_stop,
                                                    kind8_status and stop_status_fields
   Zero test on ``untouched_key``  one compare      stop_at_winner, unsigned_compare, stop_untouched_winner,
                                                    reset_same_iteration
   Zero test on ``pair_key[0]``    one compare      stop_at_winner, largest_stop, unsigned_compare,
                                                    tie_at_stop, loop_cycles, stop_behind_end,
                                                    stop_at_reset_release, first_iteration_after_reset,
                                                    counts_at_largest_stop, unknown_kinds
   Zero test on ``pair_key[1]``    one compare      stop_at_winner, largest_stop, unsigned_compare,
                                                    stop_inside_cloud, stop_behind_end, stop_before_header,
                                                    first_iteration_after_reset, held_across_clouds,
                                                    reset_clears_stop, unknown_kinds
   Bits [30:0] only                three compares   unsigned_compare
   Signed compare                  three compares   largest_stop, unsigned_compare,
                                                    first_iteration_after_reset, counts_at_largest_stop,
                                                    zero_stop_regression
   Bit 17 of STOP dropped          stop register    stop_at_winner, largest_stop, unsigned_compare,
                                                    stop_untouched_winner, loop_cycles
   No reset                        stop register    stop_behind_end, stop_at_reset_fall,
                                                    reset_same_iteration, first_iteration_after_reset,
                                                    reset_clears_stop
   STOP applied inside a cloud     stop register    stop_inside_cloud, stop_status_fields
   STOP apply ahead of reset       stop register    none
   Kind 8 not in ``is_config``     loader decode    19 of 20, every run but stop_at_reset_fall
   Seed decided on a stale stop    winner register  16 of 20, every run but stop_at_reset_fall,
   bit                                              counts_at_largest_stop, kind8_status and
                                                    stop_status_fields
   One cycle added ahead of        sequencer        loop_cycles
   ``DECIDE``
   ==============================  ===============  ========================================================

The added cycle passed every released run, because their iteration time
check allows 64 cycles of slack, and only the loop cycles check found it
(``word 4 came 107 cycles after word 3, expected 106``). The ``<`` compare,
the signed compare and the stale stop bit also failed released runs
(``sparse``, ``random`` or ``edges``), because they act at a stop distance
of 0 as well.

No run caught the STOP applied ahead of the reset, and no run at the ports
can. The input FIFO's ``word_valid`` is cleared by the same core reset as
the loader, so a STOP reaches the loader in the first cycle of its reset at
the latest, and the reset, at least 21 cycles long, clears the register in
the cycles after.

4.3 Not tested
--------------

The bench reads the ports only, so the loop cycles check shows a cycle
added to an iteration but not where, and only on its one layout with
pruning off. Each bit of the stop compare alone is tested on winners of
both lane pairs, but on an untouched winner only at the distances of
``eco1_stop_untouched_winner`` and ``eco1_cut_traffic``. The reset sweeps
move the reset in steps of 0.2 ns or one cycle, so they reach a STOP that
meets the reset in one exact cycle only as far as those steps do.

5 Database ECO
==============

``make eco1`` (``eco/eco1/eco1.mk``, scripts in ``eco/eco1/flow/``) takes
the release's routed top (``ECO1_START``) through the stages below, each
saving a database and a content-hash stamp in ``build/eco1``. The
released flow and its scripts are not changed. The stages were first
run on a copy of top T19 (release 1.2), before release 1.3's top existed,
and then through detailed routing on T20, the top of release 1.3's first
closing run (section 5.1). They have not been run on T21, the released
top.

.. table:: Stages and the development run on T19

   ======  ==========================================  ==================================================
   Stage   Work                                        Result on the copy of T19
   ======  ==========================================  ==================================================
   synth   Top synthesis of the patched copy with the  38,336 cells against 37,640
           released configuration
   cones   Register-by-register comparison with the    19,089 end points compared, 69 changed and 4,056
           released netlist; changed cones copied in,  proved unchanged; 864 cells added (32 scan flops),
           dead gates removed                          182 removed
   place   Legalization of new cells, every released   mean move 3.9 um, largest 18.0 um, no released cell
           cell locked                                 moved
   scan    Each new flop stitched ahead of the         chains 17 and 18 longer by 23 and 9; no chain end
           nearest chain flop on its clock leaf        changed
   groute  Repair of setup and hold on the new paths,  setup +3.8 ps, hold +5.8 ps after 48 buffers, 2 hold
           incremental global route                    buffers and 23 resized cells (mixed parasitics)
   droute  Detailed route, fill, frozen exceptions     not completed on T19 (memory); on T20 see
                                                       section 5.1
   final   GDS merge, extraction                       not run
   views   Hand-off views                              not run
   ======  ==========================================  ==================================================

``signoff/fps_top_eco1.toml`` is the ECO's sign-off configuration: the
locked top limits, ``files.synth`` as the patched synthesis, and a
``[frozen]`` table against the release's routed top (placement, pins, pin
order, outline) whose exceptions the droute stage writes. It cannot be
validated until that stage has run. On the globally routed database of
the development run, ``--only frozen`` passed (914 cells added, 182
removed, 9 resized, 2 moved, 760 nets rerouted).

5.1 Detailed route on T20
-------------------------

The stages through global route were run again on T20 (development build,
``ECO1_WORK`` outside the repository's build folder). The cones stage
added 864 cells (32 registers) and removed 180 dead gates, and chains 17
and 18 grew by 12 and 20 flops. Repair added 54 buffers. Setup read
-15.2 ps at the global route on the ``out_ready`` paths, because the flow
constraints now hold ``out_ready`` to a budget 20 ps shorter than the one
T20 was built to (*Closing Runs and Release 1.3*, section 3); T21 was
built to it.

The detailed route was tried first incrementally, with the released
wires kept, as in the following table. Each attempt needed about 21 GB.

.. table:: Detailed route attempts on T20

   =======================================  ============================  ==========================================
   Nets rerouted                            Guides of the other nets      Result
   =======================================  ============================  ==========================================
   1,476 touched                            cleared                       11,421 violations after iteration 0,
                                                                          8,135 at 60% of iteration 1; stopped
   1,476 touched                            kept                          10,110 after iteration 0; stopped
   3,858: touched, and released nets with   kept                          11,300 after iteration 0, 4,271 after
   M1 or M2 wiring within 0.2 um of a new                                 iteration 1; stopped in iteration 2 by
   or resized cell                                                        DRT-1231
   8,210: touched, and released nets with   cleared                       12,846 after iteration 0, 4,179 after
   any wiring within 2 um of a new or                                     iteration 1; stopped in iteration 2 by
   resized cell                                                           DRT-1231
   all 43,165 signal nets                   global route's, all nets      22,341, 7,027, 6,341, 4,356 and 4,222
                                                                          after iterations 0 to 4; stopped
   all signal nets, new cells placed with   global route's, all nets      21,797 and 5,746 after iterations 0
   two free sites each side                                               and 1; stopped
   =======================================  ============================  ==========================================

About four fifths of the violations after iteration 0 lay in the 40 x 60
um around the loop's new compares, where 556 of the new cells stand, and
DRT-1231 (a released cell's pin without access point) stopped the last
two. The stage therefore routes every signal net again in detail along
the incremental global route's guides, which is what the release's own
route does. The placement stays incremental (only new and resized cells
move), so the frozen check's placement item is unaffected, but the count
of nets rerouted is every signal net.

That full reroute did not converge either. The release's own route of
T21 went from 15,904 violations after iteration 0 to 32 after iteration 3
and 0 at the end, while the ECO's stayed above 4,000 after iteration 4.
The cause is therefore most likely the placement of the new cells rather
than the incremental route. The cones stage copies whole cones (864 cells) and the
legalizer packs them into the free sites next to the loop's registers,
where the released route already used the tracks. The next step is to
spread the new cells over more free sites (placement padding or a
density limit for them alone) and to read the global route's congestion
there before another detailed route. Two free sites on each side of
every new cell (mean move 5.8 um instead of 3.9 um) took iteration 1 from
7,027 to 5,746 violations, against 2,019 in the release's route, so more
spreading is needed. ``eco/eco1/flow/place.tcl`` keeps that padding.

Open: the ECO has not been run on T21, the released top; the stages from
``final`` on, the ECO's sign-off, its own checks and release 1.4 are not
done, nor the ECO sections of the specification's companion documents
(interfaces and integration notes). ``scripts/signoff_all.sh`` does not
yet sign the ECO off, so ``make signoff`` does not cover it. The scan
flush has not been run on an ECO netlist, so the three new clock leaf
loads and the chains' new lengths and parity are unchecked.

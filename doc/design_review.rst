.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

=====================================
Design Review of the Sampler Plan
=====================================

1 Scope
=======

The plan was reviewed twice before the RTL was written. Each finding below
is a concrete case that failed on the plan, with its severity, the fix that
the specification now carries and the test or run that covers it. Test
names are the testbench runs (``+test=NAME``) and the generated cases
(tests/cases/NAME). A fix that changed the architecture is listed in
section 4 with the case that led to it.

2 First review
==============

The findings of the first review are listed in the following table.

.. table:: First review

   ====  ==============================================================  ========  =====================================================  ==================================================
   Item  Failing case                                                    Severity  Fix                                                    Covered by
   ====  ==============================================================  ========  =====================================================  ==================================================
   R1    A second cloud reuses table rows of the first; a zero-count      High      Every table row is written for every cloud; absent     ``review``: r1_stale_rows; gate simulation from
         header is folded as untouched with the maximum distance                    and empty buckets have length 0 and are never          random starts
                                                                                    dispatched or folded
   R2    Buckets of 3, 1 and 12 points: a word shared by two              High      Distance writes are masked to the descriptor's         ``review``: r2_word_merge
         dispatched buckets is read twice and the second write-back                 slots, and the lane takes two descriptors at once
         restores an old distance                                                   so each word is visited once
   R3    56 large and 200 four-point buckets: one record a cycle          High      Two records a cycle, descriptors only to lanes that    ``throughput``: r3_small_buckets,
         takes about 640 cycles                                                     hold the bucket, coordinates once in the closing       ``full_iteration_cycles``
                                                                                    record
   R4    A late sparse iteration: the untouched winner's coordinates      High      End marker with the untouched candidate's fetch;       ``sparse``: r4_sparse, with the loop assertion in
         arrive about 57 cycles after the last return                               the loop is counted from the last closing record       ``fps_top``
   R5    Clouds of 5 and 4,093 points: a half-filled last word is never   High      The lane keeps the even half and writes the whole      ``review``: r5_partial_words
         written                                                                    word at every half-word
   R6    Ports complete transfers while a reset is asserted               High      Synchronized reset closes each port on its own         ``reset_core``, ``reset_fab``, ``reset_both``
                                                                                    clock before the logic behind it is reset (changed
                                                                                    again by S4)
   R7    Origin moved inside a cloud: pruning skips a bucket and the      Medium    Configuration is rejected inside a cloud and           ``review``: r7_config_inside
         same sample is sent every iteration                                        reported
   R8    Seed beyond the point count, an empty cloud, a 4,097th point     Medium    Fatal errors at the END, clamped sample count          ``review``: r8_errors
   R9    The crossing budget counted half the far-lane signals, and the   Medium    Every far-lane port budgeted on M6; the center-side    First top-level global route; the floorplan check
         pins fit in 42 um of the edge                                              point memory set back from the pin edge                in CI (pin side); global route of run T19 at the
                                                                                                                                           54% outline (M6 22.5% used, no overflow)
   R10   Averaging power over whole iterations dilutes the table's        Medium    Power window is the scan phase of a full iteration;    ``workload`` prints the window; lane power and IR
         IR load five-fold                                                          macro power never below the stated figure              in run S19; the top's with the lanes counted in
                                                                                                                                           run T19S
   R11   One bump phase misses the worst case of some copies              Medium    Phase sweep in 5 um steps with both VDD and VSS        ``scripts/ir_sweep.py``, all 200 phases on the
                                                                                    assignments; sign-off at the worst phase               routed top T19 (run W5)
   ====  ==============================================================  ========  =====================================================  ==================================================

3 Second review
===============

The second review worked four further cases through the plan. Each held
for the plan and is fixed in the specification as listed.

.. table:: Second review

   ====  ==============================================================  ========  =====================================================  ==================================================
   Item  Failing case                                                    Severity  Fix                                                    Covered by
   ====  ==============================================================  ========  =====================================================  ==================================================
   S1    The next cloud's configuration follows its predecessor's END     High      The input stalls from an END until its STATUS is       ``review``: c1_config_after_end, sent back to back
         directly and is rejected, so the next cloud is sampled with                sent; configuration is rejected only between a
         the old grid                                                               cloud's first HEADER or POINT and its END
   S2    256 points in one voxel: the 8-bit length wraps to 0 and none    High      A 13-bit running base for every bucket; length is      ``review``: c2_big_voxel
         of them can be chosen                                                      the difference of consecutive bases, so a bucket
                                                                                    may hold up to 4,096 points
   S3    240 four-point buckets before 16 large ones: one descriptor a    High      Two descriptors a cycle on ``ds_``, taken together     ``throughput``: c3_small_first,
         cycle gives 658 cycles                                                     by the lane                                            ``full_iteration_cycles``
   S4    A reset of one domain clears a handshake output asynchronously   High      Reset assertion is synchronized into each clock;       ``reset_core``, ``reset_fab``, ``reset_both``;
         to the running clock of the neighbour, inside its setup window             ``in_ready`` and ``out_valid`` fall on their own       the crossing check
                                                                                    clock edges, and the logic resets three edges later
   ====  ==============================================================  ========  =====================================================  ==================================================

4 Changes to the architecture
=============================

The fixes above changed the plan's lane boundary and reset scheme. The
changes are listed here with the case that led to each, so that they can be
reviewed like the plan.

.. table:: Architecture changes

   ========================================================  ==============  ===================================================================
   Change                                                    Led to by       Effect
   ========================================================  ==============  ===================================================================
   ``ds_`` carries two descriptors a cycle (71 bits)         S3              The M6 crossing count grows by about 38 signals per far lane
   ``ds_length`` and the table base widened to 13 bits       S2              Table word holds max, ID and base; length is derived in the scan
   ``rt_stall`` input holds a lane when the top's record     R3, S3          The top's record queues stay at 12 entries per lane; without it
   queue is nearly full                                                      a lane that runs ahead of another on shared buckets could
                                                                             overfill them
   Masked distance writes                                    R2              A second visit of a word is harmless, so the walker never stalls
                                                                             to merge
   No asynchronously cleared port flip-flops                 S4              Every flip-flop is on a scan chain; ``in_ready`` and ``out_valid``
                                                                             close two or three edges after the reset port falls
   ========================================================  ==============  ===================================================================

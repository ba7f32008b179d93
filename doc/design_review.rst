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
         pins fit in 42 um of the edge                                              point memory set back from the pin edge                in CI (pin side); global route of runs T19 to T21
                                                                                                                                           at the 54% outline (T19: M6 22.5% used)
   R10   Averaging power over whole iterations dilutes the table's       Medium    Power window is the lanes' reads in a full             ``workload`` prints the window and
         IR load five-fold                                                         iteration, every lane streaming a point a cycle        ``scripts/macro_power.py`` checks the lanes' reads
                                                                                   beside the scan; macro power never below the           in it; lane power and IR in the lane's sign-off,
                                                                                   stated figure                                          the top's with the lanes counted
   R11   One bump phase misses the worst case of some copies              Medium    Phase sweep in 5 um steps with both VDD and VSS        ``scripts/ir_sweep.py``, all 200 phases on the
                                                                                    assignments; sign-off at the worst phase               routed tops T19 (W5), T20 (W6) and T21 (W7);
                                                                                                                                           sign-off run T21S at W6's worst phase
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

5 ECO 1
=======

The changed specification of ECO 1 (the specification, section 11) was
worked through with the cases below before the RTL patch was written. The
cases were run through a copy of the reference model with the stop rule,
and the loop counter of ``fps_top`` was read in the testbench runs
workload, throughput, review and sparse on the frozen RTL.

The cases are listed in the following table with their severity, the fix
that section 11 of the specification now carries, or "No change" where it
held, and the run of the ECO testbench (``eco1_NAME``) that must cover each.

.. table:: ECO 1

   ====  ==============================================================  ========  =====================================================  ==================================================
   Item  Case                                                            Severity  Fix                                                    Covered by
   ====  ==============================================================  ========  =====================================================  ==================================================
   E1    Winners at 900, 400 and 100 in a cloud of 4 points with count   None      No change                                              eco1_stop_at_winner
         4, at stops 99, 100, 101, 399, 400, 401, 899, 900 and 901: 4,
         3, 3, 3, 2, 2, 2, 1 and 1 samples, with ``early_stop`` from
         stop 100 on, also in the last iteration of the count
   E2    A saturated winner (exact 12,884,508,675) at stops 0xFFFF_FFFE  None      No change                                              eco1_largest_stop
         and 0xFFFF_FFFF, and a winner at exactly 0xFFFF_FFFE (the sum
         of 65,535^2, 362^2 and 5^2) at stops 0xFFFF_FFFD and
         0xFFFF_FFFE: 2, 1, 2 and 1 samples. 0xFFFF_FFFF is not a sum
         of three squares, so a stored 0xFFFF_FFFF is always saturated
   E3    A winner at 0xFFFE_0001 against a stop of 0x8000_0000 is sent,  None      No change (section 11.3 compares unsigned)             eco1_unsigned_compare
         and the next winner, at 32,767^2, ends sampling. A signed
         compare would never stop
   E4    Three points at 900 from the seed in lanes 1, 2 and 3: stop     None      No change                                              eco1_tie_at_stop
         900 sends the seed alone, 899 sends IDs 0, 1, 2 and 3. Tied
         candidates carry the same stop bit, so the choice by ID cannot
         change the decision
   E5    r4_sparse with the stop at the winner of iteration 30, 61,      None      No change (``untouched_key`` is one of the three       eco1_stop_untouched_winner
         121, 201 or 299, each from a bucket that was not dispatched:              compared candidates)
         sampling ends there, and pruned and exact sampling agree, also
         on 150 random clouds
   E6    Compare on the selected winner: a 32-bit compare in series      None      No change (section 11.6 puts the compare on each       Sign-off timing of the ECO
         with the 44-bit compares ``low_wins`` and ``untouched_wins``              candidate ahead of the select, as the zero test)
         into the winner register
   E7    A compare registered in a cycle of its own adds a cycle to      Medium    Section 11.6: the counter must still read 5 at every   eco1_loop_cycles
         every iteration and still passes the loop check: the counter              sample, since up to three added cycles pass the
         reads 5 at the next sample (workload, throughput, review and              assertion
         sparse) and fires only at 8 without a sample, and
         ``full_iteration_cycles`` (299 and 359) is far below 600
   E8    The stop distance register is constant while a cloud is         Low       Section 11.6: single-cycle paths, and no timing        Sign-off timing of the ECO
         sampled, which invites a multicycle or false path on the three            exception on the stop distance register
         compares
   E9    STOP 900 after two points of a cloud: its STATUS carries        None      No change                                              eco1_stop_inside_cloud
         answered kind 8, ``config_rejected`` and point count 2, and
         that cloud and the next send 4 samples on the old value 0
   E10   A word of kind 9 inside a cloud, then a STOP: its STATUS        Low       Section 11.2, inside a cloud: ``config_rejected``, a   eco1_stop_inside_cloud
         carries ``config_rejected`` and ``unknown_kind``, but the                 pending ``unknown_kind`` and the points loaded so far
         table named ``config_rejected`` only
   E11   STOP 900 sent directly behind an END: held until the END's      None      No change                                              eco1_stop_behind_end
         STATUS is taken. The closed cloud sends 4 samples, the STOP's
         STATUS follows the END's, and the next cloud sends the seed
         alone with ``early_stop``
   E12   STOP between RUN and the first HEADER, or ahead of the first    Low       Section 11.2: the row reads "Outside a cloud" and      eco1_stop_before_header
         cloud after a reset: applied by section 3.3, but the table's              names both places
         row read "Between clouds"
   E13   STOP offered in the reset's last cycle or the first cycle       Medium    Section 11.2: a row of its own for a STOP offered      eco1_stop_at_reset_release
         after the release, as the testbench offers the first word of              while ``in_ready`` is low, applied and answered after
         every case: it waits at the closed port, is taken when                    the release
         ``in_ready`` rises and is applied with its STATUS. The table
         gave a stop distance of 0 after every release and no sure
         STATUS
   E14   STOP accepted in the cycle a reset port falls, or before        None      No change (kept as a row of its own)                   eco1_stop_at_reset_fall
         ``in_ready`` falls: discarded, the reset wins over an apply in
         the same cycle, and the stop distance is 0 after the release
   E15   Core reset reaching the sequencer in the DECIDE cycle of a      Low       Section 11.2: the cloud is discarded as in section     eco1_reset_same_iteration
         winner at or below the stop distance: section 11 named no                 5.1, no packet of it follows the release, and the
         outcome for the cloud                                                     stop distance and ``early_stop`` are 0
   E16   First iteration after a reset: the winner register has no       None      No change (the stop bit replaces ``winner_zero`` and   eco1_first_iteration_after_reset
         reset and may hold the stop bit of a cloud cut by the reset.              is loaded at every CLOSE)
         The seed's CLOSE loads 0 and DECIDE ignores the bit for the
         seed, so the first iteration decides on its own winner
   E17   Stop 0xFFFF_FFFF with counts 0 and 1, a seed at or above the    None      No change                                              eco1_counts_at_largest_stop
         point count, an empty cloud and count 2,047 in 4 points: 0, 1,
         0, 0 and 1 samples, with ``early_stop`` on the last only
   E18   STOP 400, then three clouds: each sends 2 samples with          None      No change                                              eco1_held_across_clouds, eco1_reset_clears_stop
         ``early_stop``. After a reset of either port alone the same
         cloud sends 4
   E19   Words of kinds 0, 7 and 9 to 15 ahead of a STOP between         None      No change                                              eco1_unknown_kinds
         clouds, and a STOP with bits [59:32] set: the words are
         dropped, the STOP's STATUS carries ``unknown_kind``, and the
         reserved bits change nothing
   E20   Kinds in the released inputs: the 17 case files (33,445 words)  None      No change                                              eco1_zero_stop_regression
         and the 8,667 words that tests/test_model.py feeds the model
         hold kinds 0 to 7 and 15, and no word of kind 8
   E21   Stop 0 on every released case: the model with the stop rule     None      No change                                              eco1_zero_stop_regression
         gives each released output file word for word
   E22   A release 1.3 input with a word of kind 8 (r2_word_merge with   Low       Section 11: unchanged for every input stream without   eco1_kind8_status
         one ahead of its HEADER): 20 output words become 21 and                   a word of kind 8
         ``unknown_kind`` is no longer set, against "every output
         stream of release 1.3 is unchanged"
   E23   The reference model takes kind 8 as an unknown kind and stops   Medium    Section 11: the reference model takes the STOP packet  Every eco1 case, expected streams from the model
         only at 0, so every expected stream with a STOP would be wrong            and the stop rule
   E24   The testbench's STATUS check counts kinds 1 to 3 as             Medium    No change to the specification, which answers every    eco1_stop_status_fields
         configuration packets, so the STATUS of a STOP is reported as             STOP; the check takes kind 8 as a configuration
         answering no input packet                                                 packet
   ====  ==============================================================  ========  =====================================================  ==================================================

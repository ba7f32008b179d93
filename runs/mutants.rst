.. ============================================================================
.. mutants.rst
.. Record: mutant survivors and the tests added
.. ============================================================================

============================
Mutant Survivors
============================

The first mutant run (F3) passed its bars with 27 of 30 mutants caught over
all modules and 18 of 20 in control logic. Two survivors changed a result
that a better input could show, and the case ``c4_tight_bounds`` was added
to the ``sparse`` run for them (F4).

.. table:: Survivors

   ========  ===============================================  ===============================================
   Mutant    Change                                           Outcome
   ========  ===============================================  ===============================================
   13        Bit 16 of an x-axis bound term stuck at 0        Caught in F4: a wrongly dispatched 4,000-point
                                                              bucket makes iteration 2 take 294 cycles
                                                              against the bench's limit of 157
   22        Bit 1 of the saturated bound stuck at 1          Caught in F4: bucket 3 is wrongly pruned and a
                                                              sample is sent twice
   8         A lane's record bucket bit stuck at 1            Survives. The top takes the bucket from its own
                                                              dispatch queue and never reads the field
   104       The loader's point count cleared one state       Survives. The END status is captured on the
             early                                            same edge, and nothing reads the count then
   108       A lane's distance BIST stops reading early       Survives. Every memory model carries the same
                                                              stuck bit, so the other engines still fail
   ========  ===============================================  ===============================================

Survivor 8 shows that the record's bucket field carries no information the
top uses, and survivor 108 that the fault run could not tell which engine
found the fault.

Checks added for survivors 8, 104 and 108
=========================================

The bench gained three checks, and a lane monitor was written beside it. The memory models now fault one memory in each BIST run, and the
``mbist_fault`` run makes 28 runs, each with bit 0 of address 3 stuck at 0
in one of the 28 memories and the others good, then one run with none.
Each run must end with ``mbist_fail`` high (low in the last) after 2,567
cycles. A STATUS check compares every STATUS packet's answered kind, point
count and samples sent with the two streams. The lane monitor
(``tb/fps_lane_monitor.sv``), bound to ``fps_lane``, checks every record and
closing record at the lane's ``rt_`` port against the descriptors and a
model of the lane, bucket field included, and checks that a lane fails its
BIST exactly in the runs that fault one of its own memories. A trial of the
lane's sign-off with the monitor in its bench files failed the design check
(``bench/inside: tb/fps_lane_monitor.sv:229 bind fps_lane``), since the lane
is tested through ``fps_top`` there, so the monitor stays out of both
sign-off benches and is built in by hand (testbench README, section 5).
In that trial the lane's draw caught its survivors 8
(``u_walker.read_bucket_a[5]`` stuck at 1, by the record check in
``workload``) and 98 (``u_distance_bist.step`` stuck at 1, in
``mbist_fault``), and only 26 survived, but the result does not count. The reset runs ``reset_core`` and ``reset_fab`` also
sweep their port across an input word's crossing. The bench runs take
7.6 s together (sum of the run logs below), against 5.6 s before.

The top's mutant run was

.. code-block:: sh

   signoff run signoff/fps_top.toml --only lock,design,bench,coverage,mutants -j 2

and reported:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 422 s
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   108,control,caught,"test=mbist_fault,mbist_fault", ... u_lane1.u_distance_bist.last_step stuck at 0 ...

Mutant 108 stops the lane 1 distance engine's reads after the first March
element, so the runs that fault a distance memory of lane 1 end with
``mbist_fail`` low. Mutants 8 and 104 still survive, and no bench of
``fps_top`` can catch them, because neither changes a port of ``fps_top``
in any cycle:

- Mutant 8 changes only bits [7:0] of a lane record, and ``fps_join`` takes
  only the distance and ID of each record. The mutant runs of the top
  flatten the design, so the lane port does not exist there, and the bench
  reaches ``fps_top`` through its ports only. The lane monitor catches the
  same kind of fault outside the sign-off.
- Mutant 104 makes ``end_status_sent`` clear the point count in any loader
  state, not only in ``WAIT_SENT``. ``end_status_sent`` is the transfer of
  an END's STATUS at the port, which is pushed in ``REPORT`` as the loader
  enters ``WAIT_SENT``, and the loader leaves ``WAIT_SENT`` only on that
  transfer or a reset. The signal is therefore never high in another state,
  and the mutant is equivalent on every reachable state. A copy of the RTL
  outside the repository with a probe on that signal saw 157 END
  transfers over the 12 runs, none outside ``WAIT_SENT``. The STATUS check
  does not catch the mutant for that reason, and the END's point count,
  already compared word by word, stays correct.

The lane's own mutant run, with the same options on
``signoff/fps_lane.toml``, reported:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 183 s
   all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   98,control,caught,"test=mbist_fault,mbist_fault",rtl/common/fps_mbist.sv:61: u_distance_bist.step stuck at 1

The lane's survivor 98 is now caught by the fault runs. Its survivors 8
(a record's bucket bit) and 26 (the fetch point taken outside the fetch
phase) remain, for the reasons given above for the top's mutant 8 and
because the extra fetch read changes no port of ``fps_top``.

The survivors of both draws are compared in the following table.

.. table:: Survivors before and after

   ==========  ================================  ================================  ================================
   Mutant      Before                            After                             With the lane bench
   ==========  ================================  ================================  ================================
   Top 8       Survived                          Survived, no effect at the top's  Not rerun, and the lane bench is
                                                 ports                             not part of the top's sign-off
   Top 104     Survived                          Survived, equivalent on           Not rerun
                                                 reachable states
   Top 108     Survived                          Caught by ``mbist_fault``         Not rerun
   Top bars    29 of 30 all, 18 of 20 control    29 of 30 all, 19 of 20 control    Not rerun
   Lane 8      Survived                          Survived                          Caught by the lane bench
   Lane 26     Survived                          Survived                          Survived, no effect at the
                                                                                   lane's ports
   Lane 98     Survived                          Caught by ``mbist_fault``         Caught by ``mbist_fault``
   Lane bars   28 of 30 all, 19 of 20 control    28 of 30 all, 20 of 20 control    29 of 30 all, 20 of 20 control
   ==========  ================================  ================================  ================================

Not run for this change: the gate-level runs of the bench (the sign-off's
gatesim check), in which the memory models must find their place from the
netlists' instance names and count BIST runs from a random start.

The iteration-time check that catches mutant 13 allows 156 cycles plus the
busiest lane's word pairs. The 156 cycles are the specification's steps
(8 + 65 + 11 + 8) plus a 64-cycle margin chosen for the bench, so this
bound rests on a margin and not on a stated number.

Lane bench in the lane's mutant run
===================================

The lane's sign-off gained a bench of its own, ``fps_lane_tb``, which drives
the lane's ports directly and checks them with the lane monitor (testbench
README, section 6). It is the ``[[extra_bench]]`` of
``signoff/fps_lane.toml``, so it counts for the coverage and mutant checks
but not at a release, where the top-level bench alone still gives 28 of 30.
Its four runs take 0.05 s together. The lane's mutant run was repeated
(run F5) with

.. code-block:: sh

   signoff run signoff/fps_lane.toml --only lock,design,bench,coverage,mutants -j 2

and reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  bench        15 of 15 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 190 s
   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   8,all,caught,fps_lane_tb.test=mbist,"rtl/lane/fps_lane_walker.sv:245: u_walker.read_bucket_a[5] stuck at 1 (Yosys's $dff, pin Q, bit 5 of 8)"
   26,all,survived,,"rtl/lane/fps_lane_walker.sv:307: 'phase == PHASE_FETCH' stuck at 1, in the logic of u_walker.close_fetch_point"

Mutant 8 is caught by the lane monitor's record check in the ``mbist`` run of
the lane bench, at the first record of the cloud after the BIST run:

.. code-block:: text

   lane 3: record 0 is bucket 182, distance 2904354, ID 47 for the descriptor of
   bucket 150 (base 0, length 64), expected bucket 150, distance 2904354, ID 47

Coverage stays at 100% of lines and branches, as with the top-level bench
alone.

Mutant 26 lets ``close_fetch_point`` load in every cycle without ``hold``
instead of only in ``PHASE_FETCH``. It survives because no input at the
lane's ports can show it. The register is read only by ``close_load`` in
``PHASE_CLOSE`` (``fps_lane_reduce.sv``, line 260), and it then holds what was
loaded on the edge that entered ``PHASE_CLOSE``, since the phase moves and
the register loads only on edges without ``hold`` (``fps_lane_walker.sv``,
lines 295 to 313). From ``PHASE_FETCH`` that edge is the one on which the
original also loads. From ``PHASE_DRAIN`` the mutant loads from the point
memory's read data, which still holds the fetched word. The end marker
heads the queue and stops the word walk, so the only point read in that
phase is ``best_read`` (lines 282 and 356), which needs ``!busy`` and is
therefore issued on the edge that leaves ``PHASE_DRAIN``. Outside BIST a
memory's read data changes only on a read (``fakeram_256x128.sv``, lines 78
to 83). The loads after entering ``PHASE_CLOSE`` and in ``PHASE_IDLE`` are
overwritten in ``PHASE_FETCH`` before the next closing record. A copy of the
RTL outside the repository with this change passed all four runs of the lane
bench and seeds 1 to 500 of its random run. The mutant is therefore
equivalent on every reachable state. The check's proof cuts instances out,
the point memories among them, so it cannot use the held read data, and the
mutant stays a survivor.

Not run for this change: the gate-level runs (the extra bench is not part
of the sign-off's gatesim check) and a BIST run of the lane bench that
finds a fault.

The closing run's lane sign-off S19 drew the same mutants with the lane
bench and caught 29 of 30 (control 20 of 20), mutant 26 the survivor.
The lane's release run S19R, which leaves the extra bench out, caught 28
of 30 (control 20 of 20), with survivors 8 and 26.

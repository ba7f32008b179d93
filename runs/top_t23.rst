.. ============================================================================
.. top_t23.rst
.. Top T23 on the mends of release 1.4
.. ============================================================================

====================================
Top T23 on the Mends of Release 1.4
====================================

Run T23 is the first layout of the top with four faults of release 1.4
mended: a lost output word when ``out_ready`` is held low, an IR load
below the stated peak workload, a lane clock alignment on a stale lane
insertion, and a reset crossing reason that did not describe the RTL.
E5 is ECO 1 tried again on T23. Sections 1 to 4 give each fault and its
mend, section 5 the build and its checks, and section 6 what T23 leaves
open. T23 is not a release.

1 Output queue overrun
======================

With ``out_ready`` held low for about three iterations, the output queue
of ``fps_out_stream`` took a push while full, lost a word and wrapped its
two-bit count. The block then sent a SAMPLE of a later iteration in place
of the next one, or lost the END's STATUS and never answered the END.
State ``ITERATE`` of ``fps_sequencer`` started the next iteration on
``out_space``, which did not yet count the SAMPLE that ``DECIDE`` pushed in
that same cycle. The loader already kept its own pushes apart this way
(``status_free``), and the ECO patch left ``ITERATE`` as it was, so both
tops of release 1.4 failed.

``ITERATE`` now also waits while ``sample_push`` is high. This adds one
cycle to every iteration (``full_iteration_cycles`` 299 to 300 in the
workload run), and the ECO bench's loop gaps of ``eco1_loop_cycles``
follow (106 to 107 cycles an iteration, 109 to 110 to an early stop's
STATUS). The bench's new run ``backpressure`` holds the output low for
600 and 3,000 cycles from the first SAMPLE and takes one word in 121
cycles. Built with the sequencer of release 1.4, each of its three cases
stopped on the output queue's assertion (at 641 ns, 641 ns and 2,415 ns).
With the mend all three pass, on the released and on the patched RTL.

.. table:: Back-pressure cases against the sequencer of release 1.4 and the mend

   ========================  ==================================  ===========
   Case                      Release 1.4 sequencer               Mended
   ========================  ==================================  ===========
   ``o1_held_samples``       assertion at 641 ns; with the stop  pass
                             off, mismatches from word 2 and a
                             stall at word 10 of 14
   ``o2_held_end_status``    assertion at 641 ns; stall at word  pass
                             2 of 6
   ``o3_slow_consumer``      assertion at 2,415 ns; mismatches   pass
                             from word 16
   ========================  ==================================  ===========

The case with a sample count of 3 and a 3,000-cycle hold passed on the
release 1.4 sequencer in this bench's cloud, because the held seed and
two queued words just fill the output. ``o2_held_end_status`` therefore
takes 4 samples, the fewest that overfill the queue there.

2 Power window
==============

Both levels took their power in a window of 65 cycles that opened 8
cycles after the SAMPLE word of the second full iteration. The lanes
read for only 47 of its cycles, so the lanes' cells counted at about
three quarters of the stated peak load. The window now spans the
iteration's lane reads, 256 cycles from the first read, in which every
lane reads a point every cycle. ``scripts/macro_power.py`` checks that and
runs as a step of ``make signoff``. Given the old window it failed every
point memory (``47 reads in 65 cycles``). The memories' accesses a cycle
in the new window (1.000 for a point memory, 0.988 for a distance memory,
0.469 for a table memory) leave the stated macro power as it was.

The new window raised the power of both levels and the drop with it, as
the following table gives. Every figure stays within its limit.

.. table:: Power and static drop before and after the new window

   ==============================  ======================  ======================
   Figure                          Release 1.4 (S22,       T23 (S23, T23S)
                                   T22S)
   ==============================  ======================  ======================
   Lane power                      62.10 mW                68.65 mW
   Lane drop, VDD and VSS          0.414%, 0.363%          0.415%, 0.452%
   Top power, lanes counted        292.86 mW               321.09 mW
   Top drop, VDD and VSS           1.465%, 1.589%          1.534%, 1.617%
   Top drop at 1.25 times          1.832%, 1.986%          1.917%, 2.021%
   Worst lane copy at 1.25 times   1.154% (u_lane3, VDD)   1.228% (u_lane1, VSS)
   ==============================  ======================  ======================

The top's figures also hold T23's own layout, so they do not isolate the
window. The lane's layout did not change, and the lane's drop on ``VSS``
rose from 0.363% to 0.452% with the power of its cells.

3 Lane clock alignment
======================

The top aligned its lane clock pins to a lane port-register insertion of
307 ps, taken from lane run L15. The lane of release 1.4 has its
data-port registers at a mean of 349.3 ps at SS, so every lane's port
registers came about 42 ps after the top's registers' mean instead of
within 8 ps. A new stage of the Makefile measures the insertion on the
routed lane with ``scripts/port_clock_skew.tcl`` and writes it beside the
lane's views, and the top's clock tree stage reads it.

The insertion stage read 349.3 ps on L27, 42.3 ps above the figure of
L15. The clock tree stage of T23 then added 13 root buffers and 2 to 7
delay cells a lane, and reported every lane's port registers within
-1.9 to +3.0 ps of the registers' mean of 676.9 ps. The routed database
does not agree. ``scripts/lane_clock_alignment.tcl``, which times the
routed top at SS with its SPEF and the same insertion, reads the following.

.. table:: Lane clock alignment of T23 at SS

   =============  ===================  ==================  =====================
   Lane           Stage report         Fresh session,      Routed, extracted
                  (placement)          placement           parasitics
   =============  ===================  ==================  =====================
   ``u_lane0``    +1.6 ps              +11.7 ps            -54.7 ps
   ``u_lane1``    -1.9 ps              +8.2 ps             +1.1 ps
   ``u_lane2``    +0.9 ps              +31.2 ps            -3.1 ps
   ``u_lane3``    +3.0 ps              +33.4 ps            -44.4 ps
   Mean           676.9 ps             719.8 ps            661.5 ps
   =============  ===================  ==================  =====================

Two things stand between the stage's figures and the routed block, as
sessions on T23's databases after the build showed. The placement
estimate of the far lanes' feed wires, which cross the near lane, is
about 90 ps, where the routed wires take 32.1 ps (``u_lane0``) and
47.7 ps (``u_lane3``). And the lane insertion is the midpoint of the
lane's early and late arrivals, where the stage compared late arrivals,
so it read the lanes about 20 ps earlier than they were. The check
therefore fails on T23: taken midway between early and late, the routed
lanes' port registers sit -28.9, +24.3, +20.3 and -19.2 ps from the
mean. The "fresh session" column came from a session with the
platform's default clock wire resistance (51 ohm/um). A session with the
stage's setting (``set_wire_rc -clock -layer M5``) reads the routed
database's clock tree as the stage reported it (676.9 ps), so the stage's
own figures were not stale.

At FF, taken midway and against the lane's FF insertion of 210.5 ps, the
routed lanes' port registers sit -15.2, -3.2, -1.4 and +0.6 ps from the
mean. The global-route repair still placed 1,127 hold buffers on the
lanes' return buses (``u_join.return_data`` and ``u_join.record_key``),
272 and 855 in its two rounds: the lanes and the top share only the clock
port, so the 5% derates apply to about 450 ps of clock path on each side,
and those capture registers sit on leaves after the top's mean. The
global-route stage took 40 minutes and the detailed route 82 minutes,
with 7 iterations to reach 0 violations (16,188 after the first).

4 Reset crossing reason
=======================

The reason of the reset crossing in both tops' sign-off configurations
said "asynchronous assertion, synchronized release". Each reset port
reaches only the first stage of a two-flop synchronizer without reset,
and both assertion and release are taken on clock edges. The reason now
says so, with the condition that both clocks must run while a reset is
low.

5 Build and checks
==================

The build ran in a fresh clone with ``build`` linked to an empty folder.
``make lane-views NUM_CORES=14`` at commit ``7cab3c2`` built L27 (no lane
input changed since), and at commit ``29fdd31``, which the later commits
up to ``bce4fe2`` leave as it is for every stage, ``make views`` built the
insertion stage and T23, then ``make top-views`` and ``make eco1`` ran
side by side from T23's final stage. The sign-off runs ran with
``--record`` (S23 after L27's views, T23S after T23's), and the own checks
of ``scripts/signoff_all.sh`` ran as its steps, three at a time, on the
same databases. ``scripts/signoff_all.sh`` itself, and so ``make
signoff``, did not run to the end.

.. table:: Checks on L27 and T23

   ====================  ==============================  ==================================================
   Step                  Run                             Result
   ====================  ==============================  ==================================================
   Lane sign-off         S23 on L27, ``--record``        ``SIGNOFF PASS fps_lane: 28 passed``
   Top sign-off          T23S on T23, ``--record``       ``SIGNOFF PASS fps_top: 29 passed``, level check
                                                         on S23; setup +7.4 ps, hold +3.1 ps
   Power window          RTL, workload run               pass: every point memory reads 256 of 256 cycles
   Scan flush            lane, top with the lanes        pass: 4 of 4 and 20 of 20 chains, 23,265 flops
   Four-state reset      RTL and final netlists          pass
   Flat timing           T23 with four L27 copies        **fail**: hold -3.9 ps at FF (func, mbist) and
                                                         -2.9 ps (shift); setup +7.4 ps at SS
   Physical              L27 and T23                     pass: SLVT 10.6% and 11.1% by count
   Port clock skew       L27                             pass: 32.0 ps spread at SS
   Lane clock alignment  T23                             **fail**: -54.7 ps (u_lane0) and -44.4 ps
                                                         (u_lane3) from the mean
   View against flat     V5, SS and FF, both directions  pass within the stated corrections: up to +2.4 ps
                                                         (SS) and +9.9 ps (FF) setup, +1.6 ps and +1.0 ps
                                                         hold
   IR maps at 1.25x      S23 and T23S                    worst 0.565% (lane, ``VSS``) and 2.021% (top,
                                                         ``VSS``) against the shares 0.75% and 2.25%
   IR scale check        T23S, ``VDD``                   pass
   Drop per lane copy    T23S and S23                    pass: worst 1.228% at 1.25 times (``u_lane1``,
                                                         ``VSS``), 0.983% at 1 x
   ====================  ==============================  ==================================================

The flat timing miss is the input ``mbist_start`` into
``u_mbist_ctrl.lane_start`` at FF. Flat timing takes the input budget from
the mean arrival over every register of ``clk``, the lanes' included, and
its reference pin is a register of ``u_lane2`` at 351.8 ps, against the
top register's capture clock near 460 ps, so the hold buffers on the
input fall 3.9 ps short. T23S times the same input from a top register
and meets hold by 3.1 ps.

The IR sweep W10 over the 200 bump phases of T23 started after T23S
with 8 phases at a time beside the ECO's detailed route. It was stopped
after 8 phases (x = 0 um, y = 0 to 15 um, both assignments), all within
1.8%: the worst read 1.625% on ``VDD`` at 0 um, 15 um, ``VDD`` first,
above the sign-off phase's 1.534%, and 1.437% on ``VSS``. The ECO top E5
was started by ``make eco1`` on T23. Its detailed route stopped with
``DRT-1231``: the scan input of ``u_scan.table_read_row[3]``, a released
register, has no access point. E5 has no database, sign-off run or own
check.

The top's pins also moved. ``place_pins`` places each side's ports within
its span, in order, and the new netlist moved them: on T23 ``in_data``
lies at 244.140 to 250.188 um and ``out_data`` at 285.900 to 291.948 um,
against 320.940 to 326.988 um and 318.156 to 324.204 um on T21 and T22.
Only the scan ports stayed.

6 Open
======

- T23 misses the project's own flat timing (hold -3.9 ps at FF) and lane
  clock alignment checks. The alignment has to be measured in a fresh
  session, on parasitics close to the routed ones, and balanced across
  SS and FF, before the next layout.
- The 200-phase sweep W10 did not run to the end, ECO 1 on T23 stopped at
  its detailed route (``DRT-1231``), and ``signoff run --release`` was not
  run on T23.
- T23's top pins differ from those of releases 1.3 and 1.4. They must be
  fixed in place before the next release, so that a new netlist cannot
  move them.


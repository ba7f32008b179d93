.. ============================================================================
.. lane_signoff.rst
.. Record: first full sign-off run of the lane
.. ============================================================================

============================
Lane Sign-off, First Run
============================

Run S1 is ``signoff run signoff/fps_lane.toml --record`` on the routed
lane of run L7, in all three modes at the slow, typical and fast corners.
The lane is tested through the top-level bench, with each lane copy as its
netlist. The run took 9.5 minutes with six jobs and wrote its figures to
``runs/signoff.csv``.

Twenty-three checks passed, among them ``lvs``, ``drc``, ``routing``,
``equiv``, ``rtl``, ``gatesim`` (24 runs from random starts and all ones,
on the synthesized and the final netlist), ``crossings``, ``sdc``,
``constrained``, ``exceptions``, ``coverage`` and ``mutants``. Four failed,
and each is listed in ``signoff/pending``:

.. code-block:: text

   FAIL  ir           drop/VDD: 0.724 % (at most 0.6), 5.07 mV at clkbuf_memory_gen_distance_memory_0_u_memory_u_macro
   FAIL  slack        hold/func/FF: -0.018685 ns, 14 of 8186 endpoints miss
                      output_setup/func/SS: -0.000379 ns, mbist_fail$_SDFF_PN0_/QN to mbist_fail
   FAIL  clocks       slew/func/TT: 165.97 ps (at most 60), minimum_group[5]$_DFF_P_/CLK; 51 of 3663 pins over
   FAIL  electrical   slew/func/SS: 91 pins over; worst _39652_/B 0.3667 ns (at most 0.32)
                      port_buffers: scan_out[0] to scan_out[3]

The main figures are given in the following table.

.. table:: Lane figures of run S1

   ================================  =====================
   Figure                            Value
   ================================  =====================
   Die                               108.486 x 137.16 um
   Core area                         14,469 um2
   Cell area (no fill, tap, decap)   4,590 um2
   Macro area                        3,933 um2
   Utilization (cells, taps, macros  59.4%
   over the core)
   Placed cells                      36,228
   Setup slack, SS                   -0.4 ps (port), +1.3 ps inside
   Hold slack, FF                    -18.7 ps
   Mean clock arrival, SS            301 ps
   Port-register skew, worst corner  38.8 ps (limit 47.2 ps)
   Power in the scan window          60.6 mW (42.9 mW macros)
   Static drop, worst rail           0.78% (limit 0.6%)
   ================================  =====================

The drop peaks at one spot, a memory clock buffer at the end of rows that
stop at a register file, fed from the M5 straps through the M1 and M2
rails only. The clock-slew misses are on the
leaves of the stage clock gates, and the hold misses on inputs fed
straight from a neighbour across 43 ps of skew. Neither the lane grid nor
the chain order has been changed yet.

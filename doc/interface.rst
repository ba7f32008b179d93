.. ============================================================================
.. interface.rst
.. Ports, registers and ordering rules of both levels
.. ============================================================================

======================================
Sampler Interfaces
======================================

1 Top-level ports
=================

The block's ports are listed below. Packet formats are given in the
specification, section 3.

.. table:: Ports of ``fps_top``

   ================  ===  =====  ========  =============================================
   Port              Dir  Width  Clock     Description
   ================  ===  =====  ========  =============================================
   ``clk``           in   1      --        Core clock
   ``fab_clk``       in   1      --        Fabric clock of the input stream
   ``rst_n``         in   1      async     Core reset, active low
   ``fab_rst_n``     in   1      async     Fabric reset, active low
   ``in_valid``      in   1      fab_clk   Input word valid
   ``in_data``       in   64     fab_clk   Input packet
   ``in_ready``      out  1      fab_clk   Input word accepted when high with in_valid
   ``out_valid``     out  1      clk       Output word valid
   ``out_data``      out  64     clk       Output packet
   ``out_ready``     in   1      clk       Output word taken when high with out_valid
   ``scan_en``       in   1      clk       Scan shift enable
   ``test_mode``     in   1      static    Test mode, holds clock gates open
   ``scan_in``       in   20     clk       Scan chain inputs (chain 19 on fab_clk)
   ``scan_out``      out  20     clk       Scan chain outputs, low while ``scan_en`` is low (chain 19 on fab_clk)
   ``mbist_start``   in   1      clk       Starts memory BIST on its rising edge
   ``mbist_done``    out  1      clk       Memory BIST finished
   ``mbist_fail``    out  1      clk       Memory BIST found a fault
   ================  ===  =====  ========  =============================================

1.1 Stream handshakes
---------------------

Both streams transfer a word in every cycle of their clock in which valid
and ready are both high. ``in_ready`` may be high without ``in_valid``, and
``in_valid`` may fall, or ``in_data`` change, before a word is taken.
``out_valid``, once high, stays high with ``out_data`` unchanged until the
word is taken, except that a reset closes the port (section 3). The
downstream may hold ``out_ready`` low for any length of time, and sampling
waits for room in the output queue.

The input stream stalls (``in_ready`` low) while the 8-entry input FIFO is
full, and while the loader writes table entries for absent buckets (one
cycle of ``clk`` for each). From an END until that END's STATUS packet has
been taken at the output (``out_valid`` and ``out_ready`` both high), the
loader takes no word, so the input stalls once nine words wait behind the
END (eight in the FIFO and one in its output register).

1.2 Input packet kinds
----------------------

The input stream carries the packet kinds in the following table. Their
fields are given in the specification, sections 3.1 and 11.1. A word of
any other kind is dropped and reported with ``unknown_kind``.

.. table:: Input packet kinds

   ====  ========  =============  ================================================
   Kind  Name      Class          Note
   ====  ========  =============  ================================================
   1     ORIGIN    Configuration
   2     PITCH     Configuration
   3     RUN       Configuration
   4     HEADER    Cloud
   5     POINT     Cloud
   6     END       Cloud
   8     STOP      Configuration  Added by ECO 1 (release 1.4). Release 1.3 drops
                                  it as an unknown kind.
   ====  ========  =============  ================================================

Each configuration packet is answered by one STATUS packet, so a STOP adds
one word to the output stream of release 1.4.

2 Lane ports
============

Every lane output is driven by a flip-flop and every lane input is
captured by a flip-flop, except the test inputs ``scan_en``, ``test_mode``
and ``scan_in``. All lane ports are on ``clk``. In the tables below
index 0 of a pair is the older descriptor or record.

.. table:: Ports of ``fps_lane``

   ================  ===  =====  ===========================================================
   Port              Dir  Width  Description
   ================  ===  =====  ===========================================================
   ``clk``           in   1      Core clock
   ``rst_n``         in   1      Reset, active low, synchronous, at least 8 cycles long
   ``lane_id``       in   2      Lane number L, tied at the top
   ``ld_valid``      in   1      Load a point half-word
   ``ld_slot``       in   10     Slot s of the point (point ID 4s + L)
   ``ld_data``       in   64     Point half-word (specification, section 6.1)
   ``ds_valid``      in   2      Descriptor i present; bit 1 only with bit 0
   ``ds_end``        in   2      Descriptor i is an end marker
   ``ds_bucket``     in   2x8    Bucket index of descriptor i, bits [8i+7:8i]
   ``ds_base``       in   2x12   Base point ID; for an end marker, the fetch point ID
   ``ds_length``     in   2x13   Length in points; for an end marker, non-zero to fetch
   ``ds_first``      in   1      Descriptors of the first iteration after the seed
   ``ds_credit``     out  2      Number of descriptors taken from the lane's queue
   ``sm_valid``      in   1      New sample
   ``sm_point``      in   48     Sample coordinates: [15:0] x, [31:16] y, [47:32] z
   ``rt_valid``      out  2      Record i present; bit 1 only with bit 0
   ``rt_close``      out  1      Closing record
   ``rt_data``       out  104    Records or closing record (section 2.4)
   ``rt_stall``      in   1      Hold the lane: the top's record queue is nearly full
   ``scan_en``       in   1      Scan shift enable
   ``test_mode``     in   1      Test mode
   ``scan_in``       in   4      Scan chain inputs
   ``scan_out``      out  4      Scan chain outputs
   ``mbist_start``   in   1      Starts the lane's memory BIST
   ``mbist_done``    out  1      Lane memory BIST finished
   ``mbist_fail``    out  1      Lane memory BIST found a fault
   ================  ===  =====  ===========================================================

2.1 Load
--------

A load writes point half-word ``ld_data`` into slot ``ld_slot``. Slot ``s`` is
in word ``s div 2``. An even slot writes the word with an invalid odd half
and keeps the half-word in a register. An odd slot writes the word with the
kept even half. Loads of one cloud come in ascending slot order, at most one
per cycle, and never while the lane has a descriptor or end marker in hand.

2.2 Sample and descriptors
--------------------------

A cycle with ``sm_valid`` high replaces the lane's sample. It comes at
least one cycle after the closing record of the previous iteration, at
least one cycle before the first descriptor of its own iteration, and never
while the lane is working.

The lane's descriptor queue holds 16 entries. After reset the top holds 16
credits for each lane, spends one for each descriptor or end marker that it
sends, and gets back the number given on ``ds_credit`` in each cycle. A
descriptor is sent only to a lane that holds a point of its bucket, which
is true of lane L when some ID in ``[base, base + length)`` is L mod 4.
Descriptors come in ascending bucket order. An end marker follows the last
descriptor of an iteration and goes to every lane.

With ``ds_first`` high the lane takes every stored distance of the
descriptor's slots as ``0xFFFF_FFFF``. ``ds_first`` is read with each
descriptor at the port and queued with it, so it need not be held while a
queued descriptor is worked, and it is free in cycles without a
descriptor.

2.3 Records
-----------

For each descriptor the lane sends one record with the best candidate of
its slots: the bucket, the new distance and the point ID. Records leave in
descriptor order, up to two in a cycle. After the end marker and the last
record, the lane sends one cycle with ``rt_close`` high and ``rt_valid`` 0.

If ``rt_stall`` is high at the lane's port in cycle t, the lane may send a
record or closing record in cycle t+1, and sends none from cycle t+2 while
``rt_stall`` stays high. After ``rt_stall`` falls in cycle u, records may
appear again from cycle u+2. The lane loses nothing while it is held.

2.4 Return data
---------------

Record i takes ``rt_data[52i+51:52i]``, laid out as below.

.. table:: Record layout

   ========  ==================================
   Bits      Field
   ========  ==================================
   [7:0]     Bucket index
   [39:8]    Best new distance of the bucket's slots
   [51:40]   Its point ID
   ========  ==================================

A closing record uses ``rt_data`` as follows.

.. table:: Closing record layout

   ==========  ====================================================
   Bits        Field
   ==========  ====================================================
   [47:0]      Coordinates of the lane's best point of the iteration
   [95:48]     Coordinates of the fetched point, or 0 without fetch
   [103:96]    0
   ==========  ====================================================

The lane's best point is the best candidate over every slot that the lane
updated in the iteration. A lane that updated no slot sends 0 there.

3 Requests that meet
====================

The cases below are the places where two requests can meet on one
resource, with the outcome of each.

.. table:: Meeting requests

   ====================================  ========================================================
   Meeting                               Outcome
   ====================================  ========================================================
   Load and end-marker fetch on a        Cannot meet. Loads happen only between a cloud's first
   point memory                          HEADER and its END; the loader takes no word from the END
                                         until its STATUS is taken, and fetches happen only in
                                         between.
   Join write and scan read on one       Cannot meet. A row is written only after the scan of the
   table row                             same iteration has read it, and the next scan starts
                                         after the last join write of the iteration.
   Loader write and scan read            Cannot meet, for the same reason as loads.
   STATUS and SAMPLE packets on the      In input order: a configuration packet's STATUS goes out
   output stream                         after every packet caused by earlier input. An END's
                                         STATUS follows its last SAMPLE.
   Word offered in the cycle a reset     Either outcome: the word is discarded with the cloud.
   port falls
   Word offered in the first cycle       Not accepted: ``in_ready`` is low until both domains
   after a reset port rises              are out of reset (specification, section 5.1).
   Output word pending when a reset      ``out_valid`` falls on the third or fourth ``clk`` edge
   port falls                            after the port falls; the word is lost.
   Input word offered when a reset       ``in_ready`` falls on the third or fourth ``fab_clk``
   port falls                            edge after the port falls; a word accepted before that
                                         is discarded with the cloud.
   ====================================  ========================================================

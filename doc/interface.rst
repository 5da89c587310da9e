Interface
=========

Every port of ``wcc`` is on the west edge. The core clock ``clk`` runs at
117.5 MHz and the fabric clock ``hclk`` at 50 MHz, asynchronous to it. Scan
shift runs both at 25 MHz.

Ports
-----

========================  =====  ==========  ====================================
Port                      Dir    Clock       Function
========================  =====  ==========  ====================================
``clk``                   in                 core clock
``rst_n``                 in     async       core reset, active low
``hclk``                  in                 fabric clock
``hresetn``               in     async       fabric reset, active low
``s_axis_tdata[31:0]``    in     ``clk``     input pixel, I in 15:0, Q in 31:16
``s_axis_tuser[15:0]``    in     ``clk``     tile column (5:0) and row (15:6),
                                             read on a packet's first beat
``s_axis_tlast``          in     ``clk``     last beat of a packet
``s_axis_tvalid``         in     ``clk``
``s_axis_tready``         out    ``clk``
``m_axis_tdata[31:0]``    out    ``clk``     finished pixel
``m_axis_tuser[15:0]``    out    ``clk``     the tile's TUSER, on every beat
``m_axis_tlast``          out    ``clk``     last of the tile's 576 beats
``m_axis_tvalid``         out    ``clk``
``m_axis_tready``         in     ``clk``
``ahb_hsel``              in     ``hclk``    AHB-Lite slave select
``ahb_haddr[11:0]``       in     ``hclk``
``ahb_htrans[1:0]``       in     ``hclk``
``ahb_hwrite``            in     ``hclk``
``ahb_hsize[2:0]``        in     ``hclk``
``ahb_hburst[2:0]``       in     ``hclk``    ignored
``ahb_hprot[3:0]``        in     ``hclk``    ignored
``ahb_hwdata[31:0]``      in     ``hclk``
``ahb_hready``            in     ``hclk``
``ahb_hrdata[31:0]``      out    ``hclk``
``ahb_hreadyout``         out    ``hclk``
``ahb_hresp``             out    ``hclk``
``test_mode``             in     static      0 in functional mode
``scan_en``               in     static      scan shift enable
``scan_in[30:0]``         in     shift       chains 0 to 23 are engine k's
                                             chains 6*k to 6*k+5, 24 to 29 the
                                             top's core chains, 30 the fabric
                                             chain
``scan_out[30:0]``        out    shift
========================  =====  ==========  ====================================

Streams
-------

Both streams follow AXI4-Stream: a beat moves in a cycle in which TVALID and
TREADY are high. ``m_axis_tvalid`` never falls before its beat is taken, and
the beat is held unchanged meanwhile. ``s_axis_tready`` may fall and rise in any
cycle. Input beats may come every cycle. The input and output packet formats are
in the specification.

``s_axis_tready`` comes straight from a register. A two-beat input register at
the ports takes beats ahead of the dispatcher, so wherever this document says
that ``s_axis_tready`` is low, up to two more beats may be taken first.

Registers
---------

The registers are in the core domain and reached over AHB-Lite. Only 32-bit
accesses (``hsize`` = 2) to word-aligned addresses are served. Other sizes and
unmapped addresses get an ERROR response and change nothing. Writes to
read-only registers are ignored with an OKAY response. Counters are 16 bits,
saturate at 65,535 and clear on a core reset.

===================  =================  ======  ==========================================
Address              Name               Access  Content
===================  =================  ======  ==========================================
0x000                ``CTRL``           RW      bit 0 COMMIT: a write of 1 requests the
                                                shadow copy, which reads 1 until it is
                                                taken. A write of 0 changes nothing.
0x004                ``WIDTH``          RW      bits 5:0, stripe width in tiles, reset
                                                40. A written word outside 1 to 40 (all
                                                32 bits) gets ERROR and is not taken.
0x008                ``STATUS``         RO      bit 0 idle (all eight buffer credits
                                                held, no input packet open, collector
                                                empty), bit 1 commit pending, bit 2
                                                input packet open (below), bits 7:4
                                                engine holds a tile
0x010                ``RANGE_DROPS``    RO      packets discarded for tc >= WIDTH
0x014                ``SHORT_TILES``    RO      packets padded after an early TLAST
0x018                ``LONG_TILES``     RO      packets cut at beat 1023
0x01C                ``TABLE_REFUSED``  RO      table writes refused while busy
0x020                ``TILES_IN``       RO      tiles dispatched to an engine
0x024                ``TILES_OUT``      RO      tiles whose last output beat was taken
0x100 + 4*(6*i + j)  ``QUAD_i_j``       RW      term j (0 to 5) of phase coefficient i
                                                (0 to 4), reset 0
0x400 + 4*n          ``TABLE_n``        WO      entry n (0 to 255) of all four engines'
                                                tables
===================  =================  ======  ==========================================

Bits that the table does not list read 0. STATUS bit 2, input packet open, is
high from the dispatcher's first beat of a packet until the dispatcher has
finished it, padding of a short tile and the dropped tail of a long packet
included. Beats waiting in the input register open none.

A read of ``TABLE_n`` gets ERROR. A write of ``TABLE_n`` is taken only while
the block is idle (STATUS bit 0) and is then written into all four engines'
tables before the next access is served. It is answered at the edge at which the
entry enters the engines' port registers, so an OKAY answer means that the entry
is in all four tables and an ERROR answer that no table changed, at any time of a
core reset. A write that is not taken gets ERROR, changes no table and
increments ``TABLE_REFUSED``.

Access timing
~~~~~~~~~~~~~

Each access is carried to the core domain by a four-phase request and
acknowledge handshake with two-flop synchronizers. ``ahb_hreadyout`` is low
from the data phase until the core has answered, so an access takes about ten
``hclk`` cycles. An ERROR response takes the usual two cycles, with
``ahb_hreadyout`` low in the first. Accesses are served one at a time, in
order.

Requests that meet
------------------

================================================  ==================================
Case                                              Outcome
================================================  ==================================
QUAD write in the cycle of a first beat that      the shadow copy takes the old
takes the shadow copy                             value, the write lands in the live
                                                  register
COMMIT write in the cycle of a first beat         the commit is pending after that
                                                  cycle and is taken at the next
                                                  packet's first beat
WIDTH write during a packet                       the packet keeps the range check
                                                  made at its first beat
TABLE write while not idle                        ERROR, counted, no table changes
TABLE write while idle, input beat offered        the write completes first;
                                                  ``s_axis_tready`` stays low until
                                                  it has reached every engine
Output backpressure                               credits stop the engines, no
                                                  pixel is lost, input stops when
                                                  every engine's two buffers and
                                                  the input register are full
================================================  ==================================

Resets
------

Either reset may fall at any time. ``hresetn`` clears the bridge at once and is
released by a reset synchronizer at the second ``hclk`` edge after it rises.
``rst_n`` is taken by the core's reset synchronizer at clock edges only: the
top's core domain is cleared at the second ``clk`` edge after ``rst_n`` falls
and released at the second edge after it rises, and each engine follows two
edges later. ``rst_n`` must stay low for at least three ``clk`` cycles while
``clk`` runs.

Core reset alone (``rst_n`` low)
  The core domain and the four engines are cleared: tiles in flight are lost,
  registers and counters take their reset values, the band tags become
  invalid. The tables keep their content. The input packet in flight is
  forgotten, so the next beat taken starts a packet (specification, Input
  framing). ``s_axis_tready`` and ``m_axis_tvalid`` fall as soon as ``rst_n``
  falls and stay low until the core is running again. The bridge learns of the
  reset four to five ``hclk`` cycles after the core has taken it. An access
  that starts while the bridge sees the core in reset, or that still waits for
  the core when the bridge sees the reset, gets ERROR and has no effect. An
  access that the core answered before it took the reset ends with that
  answer, and a register write it performed is cleared by the reset. A request
  that reaches the core after the core has armed again is performed and gets
  OKAY, even while the bridge still sees the reset. A request that is already
  up when the core arms was raised before it: the core answers it ERROR, with
  no effect, unless it had answered it before it took the reset, and waits for
  it to fall. An ERROR answer never leaves a write in place, and a ``TABLE``
  write answered OKAY is in all four engines' tables.

First access after a core reset
  The core arms at the fifth ``clk`` edge after ``rst_n`` rises, whether or
  not a request is up then, and the bridge sees it running again at most five
  ``clk`` and five ``hclk`` cycles after ``rst_n`` rises. An access that
  starts in that window gets either ERROR (no effect) or OKAY (performed); the
  order is free. Every access whose address phase ends later is performed.

Fabric reset alone (``hresetn`` low)
  The bridge is cleared and ``ahb_hreadyout`` is high. The fabric reset ends
  at the second rising edge of ``hclk`` after ``hresetn`` rises, when the
  reset synchronizer releases the bridge. A transfer whose address phase
  ends at or before that edge is not taken and gets OKAY without wait state
  or effect (a read returns 0). An access in flight is abandoned: if
  the core has taken it, the core performs it and its answer is discarded.
  The bridge's direction, address and write data have no reset and change
  only when the bridge raises its next request, so the core performs exactly
  the access that was requested, or none, at any time of the reset. Tiles
  keep flowing. The bridge raises its next request only after it has
  seen the core's acknowledge low, so a one-cycle ``hresetn`` while the
  acknowledge is high never completes a later access with a stale answer.

First access after a fabric reset
  An access whose address phase ends at the third ``hclk`` edge after
  ``hresetn`` rises, or later, is performed, with wait states until the
  acknowledge synchronizer has seen the acknowledge low.

Scan
----

``test_mode`` high bypasses the reset synchronizers, so ``rst_n`` and
``hresetn`` reach the flip-flops directly, and opens every clock gate.
``scan_en`` high shifts every chain by one bit per clock edge. No chain is
longer than 1,000 flip-flops, and each chain has flip-flops of one clock
domain only. The RTL drives ``scan_out`` low; the flow stitches the chains.

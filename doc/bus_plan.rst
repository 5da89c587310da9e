Bus plan
========

Each engine has a forward bus from the top and a return bus to the top. The
engines stand in a row from west to east (``u_engine0`` to ``u_engine3``), and
engine k's buses cross engines 0 to k-1 through feedthrough slots. Flow control
is by credits, so no ready signal crosses the strip.

Fields
------

Forward bus, 44 wires:

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
31:0     data         pixel, coefficient word, table address or table entry
32       valid        a word is present
33       first        first pixel of a tile; on a table word, the address word
34       last         last pixel of a tile, or last coefficient word
36:35    kind         0 pixel, 1 coefficient, 2 table, 3 unused
37       credit       one pixel credit for the return bus, independent of valid
43:38    scan         the engine's six scan inputs (not registered)
=======  ===========  =========================================================

A tile is 1024 pixel words followed by five coefficient words (A, B, C, D, E,
the last with ``last``). The coefficient words may follow the last pixel at any
later cycle, before the next tile to the same engine. A table write is two
words of kind 2: an address word (``first``, entry number in data bits 7:0) and
the entry.

Return bus, 41 wires:

=======  ===========  =========================================================
Bits     Field        Meaning
=======  ===========  =========================================================
31:0     data         finished pixel
32       valid        a pixel is present
33       last         last pixel of a tile
34       free         one tile buffer is free again (a pulse per buffer)
40:35    scan         the engine's six scan outputs (not registered)
=======  ===========  =========================================================

Credits
-------

The dispatcher starts with two tile buffer credits per engine, sends a tile
only with a credit, and gets one back with each ``free`` pulse. The engine
returns ``free`` after the last unload read of a buffer, so the next tile's
load never overwrites a word that has not been read.

The collector grants exactly 1,024 pixel credits per tile, only to the engine
whose tile it is collecting, and never more than its return FIFO can hold in
the round trip. The engine keeps credits that arrive before its unload starts,
and sends one pixel per credit.

Slots
-----

Every engine has the same ports. Slot 0 is the engine's own bus. A slot shifts
by one position at every engine, so engine k's bus arrives at engine k's slot 0.

===============================  =====  =============================================
Ports                            Edge   Connection inside the engine
===============================  =====  =============================================
``fwd_w0[37:0]``, ``scan_in``    west   own forward bus into the port register, own
                                        scan inputs
``fwd_w1`` to ``fwd_w3``         west   leave as ``fwd_e0`` to ``fwd_e2``
``fwd_e0`` to ``fwd_e2``         east   buffered copies of ``fwd_w1`` to ``fwd_w3``
``ret_e0`` to ``ret_e2``         east   leave as ``ret_w1`` to ``ret_w3``
``ret_w0[34:0]``, ``scan_out``   west   own return bus from the port register, own
                                        scan outputs
``ret_w1`` to ``ret_w3``         west   buffered copies of ``ret_e0`` to ``ret_e2``
``rst_n``, ``scan_en``,          west   enter the engine and leave as
``test_mode``                           ``rst_n_thru``, ``scan_en_thru`` and
                                        ``test_mode_thru`` on the east edge
===============================  =====  =============================================

Slots that carry no bus are tied off by top-level tie cells: ``fwd_w3`` of
engines 1 to 3, and ``ret_e0`` to ``ret_e2`` of engine 3.

Stations and latency
--------------------

Every bus is registered at the top's port register, once at station S1 on the
top's east edge, and at the engine's port register. A word takes two cycles from
the top's port register to the engine's port register, and two cycles back, for
all four engines. The scan field bypasses the stations.

Budgets
-------

Every engine port has a budget against the engine clock, measured from the mean
clock arrival at the engine's registers, or a maximum delay from port to port
where the port is part of a feedthrough. The budgets are the same for all four
positions, since the engines are copies of one hardened block.

The forward bus is budgeted on its longest path, from station S1 to the port
register of engine 3:

=====================================  ========
Part of the path                       ns
=====================================  ========
S1 clock to output and exit from S1    0.5
three engine crossings of 1.2          3.6
four channel crossings of 0.05         0.2
arrival at the ``fwd_w0`` pins         4.3
inside engine 3 to its port register   1.0
total                                  5.3
=====================================  ========

The setup window is 8.51 - 0.25 = 8.26 ns, so the path keeps 2.96 ns of
margin. The engine is given the arrival of 4.3 ns as its input delay, which
leaves it 3.96 ns for the path to its port register. The return bus mirrors
the forward bus: the engine's port register drives ``ret_w0``, and the top needs
4.3 ns from the engine's west edge to the capture register of S1, so the output
delay is 4.3 ns.

A crossing of 1.2 ns holds a wire across one engine (1,165 um) with repeaters at
the west pins, in the middle of the engine and at the east pins. The same
figure binds the broadcast signals, which pass through every engine before they
reach the last one.

In scan shift the period is 40 ns and the scan field of each slot bypasses the
stations. The top's scan ports have 12.0 ns outside the block, the route from
the west edge to engine 0 is given 2.0 ns, and the crossings and channels add
3.8 ns, so each engine sees 17.8 ns at its scan inputs, and the same before its
scan outputs are captured at the top's ports.

=============================================  =========  =======  ============
Ports                                          Kind       Clock    Budget (ns)
=============================================  =========  =======  ============
``fwd_w0``                                     input      ``clk``  4.3
``ret_w0``                                     output     ``clk``  4.3
``fwd_wK`` to ``fwd_e(K-1)``, K = 1 to 3       through    none     1.2
``ret_eK`` to ``ret_w(K+1)``, K = 0 to 2       through    none     1.2
``rst_n`` to ``rst_n_thru``                    through    none     1.2
``scan_en`` to ``scan_en_thru``                through    none     1.2
``test_mode`` to ``test_mode_thru``            through    none     1.2
``rst_n`` to every register                    async      none     4.3
``scan_in``                                    input      ``clk``  17.8 (shift)
``scan_out``                                   output     ``clk``  17.8 (shift)
=============================================  =========  =======  ============

Minimum delays are 0 ns on every clocked port. ``rst_n`` is asynchronous at the
engine. It is bounded by the arrival of the forward bus and has no hold check,
because the engine synchronizes it again before any register uses it outside
test mode. ``scan_en`` and ``test_mode`` are held constant in both sign-off
modes, so their feedthroughs are timed only while the implementation flow runs
with them free. In functional mode the scan ports carry no data and are
excluded from timing. Every input is driven by ``sg13g2_buf_4`` and every output
drives 20 fF, as at the top's ports that have no budget of their own.

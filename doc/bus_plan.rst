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

=============================  =====  =============================================
Ports                          Edge   Connection inside the engine
=============================  =====  =============================================
``fwd_w0[37:0]``, ``scan_in``  west   own forward bus into the port register, own
                                      scan inputs
``fwd_w1`` to ``fwd_w3``       west   leave as ``fwd_e0`` to ``fwd_e2``
``fwd_e0`` to ``fwd_e2``       east   buffered copies of ``fwd_w1`` to ``fwd_w3``
``ret_e0`` to ``ret_e2``       east   leave as ``ret_w1`` to ``ret_w3``
``ret_w0[34:0]``, ``scan_out`` west   own return bus from the port register, own
                                      scan outputs
``ret_w1`` to ``ret_w3``       west   buffered copies of ``ret_e0`` to ``ret_e2``
``rst_n``, ``scan_en``,        west   enter the engine and leave as
``test_mode``                         ``rst_n_thru``, ``scan_en_thru`` and
                                      ``test_mode_thru`` on the east edge
=============================  =====  =============================================

Slots that carry no bus are tied off by top-level tie cells: ``fwd_w3`` of
engines 1 to 3, and ``ret_e0`` to ``ret_e2`` of engine 3.

Stations and latency
--------------------

Every bus is registered at the top's port register, once at station S1 on the
top's east edge, and at the engine's port register. A word takes two cycles from
the top's port register to the engine's port register, and two cycles back, for
all four engines. The scan field bypasses the stations.

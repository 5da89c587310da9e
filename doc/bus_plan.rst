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
later cycles, apart from each other, before the next tile to the same engine. A
table write is two words of kind 2: an address word (``first``, entry number in
data bits 7:0) and the entry at any later cycle.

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
and sends its pixels two at a time, one word for every two credits that it holds,
so a collector must be able to have two credits outstanding.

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

The engine's port register takes the word at ``fwd_w0`` from the third ``clk``
edge after ``rst_n`` rises at the engine. The dispatcher sends no word in the
first eight cycles after its own reset ends.

A core reset clears the top's port registers and stations at the edge at which
the top takes it, and each engine two edges later. A word that the engine's port
register has taken from ``fwd_w0`` at or before the top's edge is still acted on,
so a table entry among those words is written at the next edge. The words still
in the top's registers are lost. A ``TABLE`` write is answered at the edge at
which its entry enters the engines' port registers, so an entry that is lost
was never answered OKAY.

Buses
-----

The table gives each of the eight buses from its launch to its capture, one
line per segment: the top region, every engine it meets, and every channel
between two engines. Wires are the registered bits and the scan wires, which
travel in the same slot. A register is named as in the RTL, the top's by its
hierarchical name and the engine's inside the engine. The feedthrough ports are
those of the engine on that line, so engine k's forward bus enters engine j
(j < k) at ``fwd_w(k-j)`` and leaves it at ``fwd_e(k-j-1)``, and its return
bus enters at ``ret_e(k-j-1)`` and leaves at ``ret_w(k-j)``.

Layers and repeaters are measured by ``scripts/bus_layers.py`` on the routed
databases of run clean-release-1 (commit ``384dc72``), the top for the top
region and the channels and the engine for every engine line. The same script
on the head's flow, in a development trial (top-eco-7 and engine-signoff-8,
runs/bus_layers_3.txt), gave the same repeater counts and spacings within
10 um, Metal5 at 54% to 66% of each top region wire, and no delay cell in any
channel; no release build of the head's flow has been measured. Because the
engines are one hardened block, a slot is routed alike in every engine.
Lengths are per wire, averaged over all wires of the slot, and shares are of
that length. Repeater spacing is measured between the centres of successive
cells of one wire. The engine's feedthrough repeaters are placed by the port
buffer stage of its flow: a buffer at each pin and one repeater at mid-engine.
The top places no buffer in a channel. The only cells found in a channel are
delay cells from hold repair, 18 in channel 0 of ``fwd3`` and 2 in channel 0
of ``fwd2``. The scan wires start at the top's scan ports on the west edge, so
in the top region they have spans of up to 1,877 um between cells, within the
scan budget given below. Every figure of the table was measured on this run.

====  ======  ==========  =============================  ====================  ==============================  ========================  ======
Bus   Wires   Segment     Registers                      Ports                 Layers (share of wire length)   Repeaters                 Cycles
====  ======  ==========  =============================  ====================  ==============================  ========================  ======
fwd0  38 + 6  top region  ``u_dispatch.fwd_data[0]``,                          462.7 um: Metal3 41%, Metal5    0 or 1 buffer and 0 or 1  2
                          ``u_dispatch.fwd_control[0]``                        37%, Metal2 12%, Metal4 8%,     hold delay cell a wire,
                          (port register),                                     Metal1 2%                       at most 254 um apart
                          ``u_station_fwd0`` (S1)
fwd0          u_engine0   ``fwd_data``, ``fwd_valid``,   ``fwd_w0``,           214.9 um: Metal3 38%, Metal4    the port buffer a wire,
                          ``fwd_first``, ``fwd_last``,   ``scan_in``           28%, Metal5 23%, Metal2 11%     and a hold delay cell on
                          ``fwd_kind``, ``fwd_credit``                                                         43 of 44 wires
                          (port register)
fwd1  38 + 6  top region  ``u_dispatch.fwd_data[1]``,                          447.2 um: Metal5 57%, Metal3    0 or 1 buffer and 0 or 1  2
                          ``u_dispatch.fwd_control[1]``                        24%, Metal4 9%, Metal2 9%       hold delay cell a wire,
                          (port register),                                                                     at most 210 um apart
                          ``u_station_fwd1`` (S1)
fwd1          u_engine0                                  ``fwd_w1`` to         1,234.5 um: Metal5 85%, Metal3  3 a wire (west pin,
                                                         ``fwd_e0``            9%, Metal4 4%, Metal2 2%        middle, east pin), 524
                                                                                                               to 585 um apart
fwd1          channel 0                                                        42.5 um: Metal3 91%, Metal2     none
                                                                               5%, Metal5 2%, Metal1 2%
fwd1          u_engine1   ``fwd_data``, ``fwd_valid``,   ``fwd_w0``,           214.9 um: Metal3 38%, Metal4    the port buffer a wire,
                          ``fwd_first``, ``fwd_last``,   ``scan_in``           28%, Metal5 23%, Metal2 11%     and a hold delay cell on
                          ``fwd_kind``, ``fwd_credit``                                                         43 of 44 wires
                          (port register)
fwd2  38 + 6  top region  ``u_dispatch.fwd_data[2]``,                          472.0 um: Metal5 56%, Metal3    0 or 1 buffer and 0 or 1  2
                          ``u_dispatch.fwd_control[2]``                        24%, Metal4 10%, Metal2 9%      hold delay cell a wire,
                          (port register),                                                                     at most 234 um apart
                          ``u_station_fwd2`` (S1)
fwd2          u_engine0                                  ``fwd_w2`` to         1,265.1 um: Metal5 81%, Metal3  3 a wire (west pin,
                                                         ``fwd_e1``            11%, Metal4 6%, Metal2 2%       middle, east pin), 503
                                                                                                               to 594 um apart
fwd2          channel 0                                                        43.0 um: Metal3 85%, Metal1     none (2 hold delay
                                                                               8%, Metal2 7%                   cells)
fwd2          u_engine1                                  ``fwd_w1`` to         1,234.5 um: Metal5 85%, Metal3  3 a wire (west pin,
                                                         ``fwd_e0``            9%, Metal4 4%, Metal2 2%        middle, east pin), 524
                                                                                                               to 585 um apart
fwd2          channel 1                                                        42.6 um: Metal3 74%, Metal1     none
                                                                               20%, Metal2 6%
fwd2          u_engine2   ``fwd_data``, ``fwd_valid``,   ``fwd_w0``,           214.9 um: Metal3 38%, Metal4    the port buffer a wire,
                          ``fwd_first``, ``fwd_last``,   ``scan_in``           28%, Metal5 23%, Metal2 11%     and a hold delay cell on
                          ``fwd_kind``, ``fwd_credit``                                                         43 of 44 wires
                          (port register)
fwd3  38 + 6  top region  ``u_dispatch.fwd_data[3]``,                          439.1 um: Metal5 54%, Metal3    0 or 1 buffer and 0 or 1  2
                          ``u_dispatch.fwd_control[3]``                        27%, Metal2 11%, Metal4 9%      hold delay cell a wire,
                          (port register),                                                                     at most 163 um apart
                          ``u_station_fwd3`` (S1)
fwd3          u_engine0                                  ``fwd_w3`` to         1,273.0 um: Metal5 61%, Metal3  3 a wire (west pin,
                                                         ``fwd_e2``            30%, Metal4 7%, Metal2 2%       middle, east pin), 493
                                                                                                               to 611 um apart
fwd3          channel 0                                                        44.7 um: Metal3 77%, Metal2     none (18 hold delay
                                                                               15%, Metal1 8%, Metal5 1%       cells)
fwd3          u_engine1                                  ``fwd_w2`` to         1,265.1 um: Metal5 81%, Metal3  3 a wire (west pin,
                                                         ``fwd_e1``            11%, Metal4 6%, Metal2 2%       middle, east pin), 503
                                                                                                               to 594 um apart
fwd3          channel 1                                                        43.0 um: Metal3 82%, Metal1     none
                                                                               12%, Metal2 6%
fwd3          u_engine2                                  ``fwd_w1`` to         1,234.5 um: Metal5 85%, Metal3  3 a wire (west pin,
                                                         ``fwd_e0``            9%, Metal4 4%, Metal2 2%        middle, east pin), 524
                                                                                                               to 585 um apart
fwd3          channel 2                                                        42.6 um: Metal3 92%, Metal2     none
                                                                               5%, Metal1 3%
fwd3          u_engine3   ``fwd_data``, ``fwd_valid``,   ``fwd_w0``,           214.9 um: Metal3 38%, Metal4    the port buffer a wire,
                          ``fwd_first``, ``fwd_last``,   ``scan_in``           28%, Metal5 23%, Metal2 11%     and a hold delay cell on
                          ``fwd_kind``, ``fwd_credit``                                                         43 of 44 wires
                          (port register)
ret0  35 + 6  u_engine0   ``ret_data``, ``ret_valid``,   ``ret_w0``,           260.5 um: Metal4 37%, Metal3    a port buffer a wire,     2
                          ``ret_last``, ``ret_free``     ``scan_out``          29%, Metal5 20%, Metal2 14%     and a buffer on 36 of 41
                          (port register)                                                                      wires
ret0          top region  ``u_station_ret0`` (S1),                             399.9 um: Metal5 62%, Metal3    0 or 1 buffer a wire, at
                          ``u_collect.port_data``,                             18%, Metal4 11%, Metal2 8%      most 153 um apart
                          ``u_collect.port_valid``,
                          ``u_collect.port_last``,
                          ``u_dispatch.free_seen[0]``
                          (port register)
ret1  35 + 6  u_engine1   ``ret_data``, ``ret_valid``,   ``ret_w0``,           260.5 um: Metal4 37%, Metal3    a port buffer a wire,     2
                          ``ret_last``, ``ret_free``     ``scan_out``          29%, Metal5 20%, Metal2 14%     and a buffer on 36 of 41
                          (port register)                                                                      wires
ret1          channel 0                                                        45.5 um: Metal3 84%, Metal2     none
                                                                               11%, Metal1 4%
ret1          u_engine0                                  ``ret_e0`` to         1,272.7 um: Metal5 81%, Metal3  3 a wire (east pin,
                                                         ``ret_w1``            10%, Metal4 6%, Metal2 2%       middle, west pin), 516
                                                                                                               to 587 um apart
ret1          top region  ``u_station_ret1`` (S1),                             382.0 um: Metal5 66%, Metal3    0 or 1 buffer a wire, at
                          ``u_collect.port_data``,                             17%, Metal4 10%, Metal2 7%      most 126 um apart
                          ``u_collect.port_valid``,
                          ``u_collect.port_last``,
                          ``u_dispatch.free_seen[1]``
                          (port register)
ret2  35 + 6  u_engine2   ``ret_data``, ``ret_valid``,   ``ret_w0``,           260.5 um: Metal4 37%, Metal3    a port buffer a wire,     2
                          ``ret_last``, ``ret_free``     ``scan_out``          29%, Metal5 20%, Metal2 14%     and a buffer on 36 of 41
                          (port register)                                                                      wires
ret2          channel 1                                                        45.4 um: Metal3 86%, Metal2     none
                                                                               11%, Metal1 3%
ret2          u_engine1                                  ``ret_e0`` to         1,272.7 um: Metal5 81%, Metal3  3 a wire (east pin,
                                                         ``ret_w1``            10%, Metal4 6%, Metal2 2%       middle, west pin), 516
                                                                                                               to 587 um apart
ret2          channel 0                                                        46.0 um: Metal3 85%, Metal2     none
                                                                               12%, Metal1 3%
ret2          u_engine0                                  ``ret_e1`` to         1,265.2 um: Metal5 84%, Metal3  3 a wire (east pin,
                                                         ``ret_w2``            9%, Metal4 6%, Metal2 2%        middle, west pin), 506
                                                                                                               to 600 um apart
ret2          top region  ``u_station_ret2`` (S1),                             421.0 um: Metal5 62%, Metal3    0 or 1 buffer a wire, at
                          ``u_collect.port_data``,                             15%, Metal4 14%, Metal2 9%      most 117 um apart
                          ``u_collect.port_valid``,
                          ``u_collect.port_last``,
                          ``u_dispatch.free_seen[2]``
                          (port register)
ret3  35 + 6  u_engine3   ``ret_data``, ``ret_valid``,   ``ret_w0``,           260.5 um: Metal4 37%, Metal3    a port buffer a wire,     2
                          ``ret_last``, ``ret_free``     ``scan_out``          29%, Metal5 20%, Metal2 14%     and a buffer on 36 of 41
                          (port register)                                                                      wires
ret3          channel 2                                                        45.8 um: Metal3 85%, Metal2     none
                                                                               11%, Metal1 4%
ret3          u_engine2                                  ``ret_e0`` to         1,272.7 um: Metal5 81%, Metal3  3 a wire (east pin,
                                                         ``ret_w1``            10%, Metal4 6%, Metal2 2%       middle, west pin), 516
                                                                                                               to 587 um apart
ret3          channel 1                                                        45.8 um: Metal3 85%, Metal2     none
                                                                               12%, Metal1 3%
ret3          u_engine1                                  ``ret_e1`` to         1,265.2 um: Metal5 84%, Metal3  3 a wire (east pin,
                                                         ``ret_w2``            9%, Metal4 6%, Metal2 2%        middle, west pin), 506
                                                                                                               to 600 um apart
ret3          channel 0                                                        46.4 um: Metal3 84%, Metal2     none
                                                                               12%, Metal1 3%
ret3          u_engine0                                  ``ret_e2`` to         1,275.2 um: Metal5 78%, Metal3  3 a wire (east pin,
                                                         ``ret_w3``            13%, Metal4 6%, Metal2 2%       middle, west pin), 516
                                                                                                               to 587 um apart
ret3          top region  ``u_station_ret3`` (S1),                             440.1 um: Metal5 57%, Metal4    0 or 1 buffer a wire, at
                          ``u_collect.port_data``,                             19%, Metal3 16%, Metal2 8%      most 111 um apart
                          ``u_collect.port_valid``,
                          ``u_collect.port_last``,
                          ``u_dispatch.free_seen[3]``
                          (port register)
====  ======  ==========  =============================  ====================  ==============================  ========================  ======

In clean-release-1 the kind bit 36 of each forward bus has its own register in
its station (``control_q[36]`` of ``u_station_fwd0`` to ``u_station_fwd3``), so
the top region figures for that bit belong to the route of the current
structure.

``scripts/bus_registers.py`` holds every line of this table, except layers and
repeaters, to the flat netlist: the wires traced, the port registers and the
station S1 found on the traced paths, the ports crossed at each engine, and the
cycles. A row that differs is a miss.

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

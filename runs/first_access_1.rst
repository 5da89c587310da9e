First access after a core reset
===============================

Commit ``c8b71db``. Accesses whose address phase ended up to 178 ns after
``rst_n`` rose got ERROR, against the bound of the Interface (Resets, First
access after a core reset): five ``clk`` and five ``hclk`` cycles, 142.6 ns at
117.5 MHz and 50 MHz.

Fault
-----

``wcc_regs`` armed after a core reset only once its request synchronizer,
which resets to busy, had seen the bridge's request low. The bridge takes an
access while it still sees the core running, and it sees the core's running
flag four ``hclk`` edges late (two synchronizer stages and the two stages that
let an acknowledge arrive first). An access taken in those edges raised its
request into the core's reset, and the core then left its reset with the
request up and stayed unarmed. The bridge gave the request up only when it
saw the core stopped and the request had been up for four ``hclk`` cycles
(``request_age``); the core then saw it low and armed, and the bridge needed
four more edges to see the core running. Accesses in all that time were
refused at once.

The same happens when a fabric reset ends while ``rst_n`` is low: the bridge's
running synchronizer restarts at running, and its first request can rise
while the core is still in reset.

Repair
------

- The core arms at the third ``clk`` edge after its reset is released (the
  fifth after ``rst_n`` rises), when the request synchronizer holds the
  bridge's own level (two settle flip-flops, ``settle_req``), whether that
  level is high or low.
- A request already up at that edge was raised before the core armed. With
  the acknowledge low, the core answers it ERROR (``ack_error`` set, read data
  zero) and performs nothing. With the acknowledge still high, the answer given
  before the reset stands. In both cases the core waits in ``ANSWER`` for the
  request to fall, as after any answer.
- The bridge is unchanged: a seen acknowledge still ends an access before a
  lost core is judged, and its grace of four ``hclk`` cycles for a stale
  running flag still covers a request that rises after the core has armed,
  since the core then answers it.

The core's answer and the bridge's own ERROR for a stale request agree, so
either may end the access. A request that rises after the core armed is
performed as before. The Interface's section on a core reset alone now says
which requests are refused and which are performed.

Test
----

The top bench's ``core_reset`` run ends with ``first_access_sweep``, with the
block idle:

- 48 core resets of 3 to 9 ``clk`` cycles. In each, a write to ``QUAD`` term
  26 (0x168) has its address phase end from four ``hclk`` cycles before the
  rise of ``rst_n`` to four after, in steps of 8/47 ``hclk`` cycles, and reads
  of the same term follow back to back until 100 ns past the bound. Both
  clocks run free, so their phase differs from reset to reset.
- 48 more with a fabric reset that falls one ``hclk`` cycle before ``rst_n``
  and rises 2 to 10 ns after it, with core resets of 7 to 9 ``clk`` cycles:
  the bridge raises its first request after a fabric reset only once it has
  seen the acknowledge low, and only a core reset that long still holds the
  core when that request rises.

The run fails when an access whose address phase ends more than
``5 * period_ns + 5 * 20 ns`` after the rise gets ERROR or is abandoned, when
a write answered ERROR leaves anything but the reset value, when one answered
OKAY for an address phase after the rise is not in place, and when two reads
answered after the rise disagree.

====================================================  ==========================  ========================
``core_reset`` run, ``first_access_sweep``            RTL before (``082c21d``,    RTL after (``c8b71db``)
                                                      bench of ``c8b71db``)
====================================================  ==========================  ========================
core resets: accesses after the bound, ERROR          12 (latest 178.3 ns after   0
                                                      the rise)
core resets: accesses in the window, ERROR            22                          15
core resets: writes OKAY, ERROR                       8, 40                       9, 39
with a fabric reset: accesses after the bound, ERROR  3 (latest 178.3 ns after    0
                                                      the rise)
with a fabric reset: accesses in the window, ERROR    0                           1
with a fabric reset: writes OKAY, ERROR, not taken    15, 15, 15                  15, 15, 15
all 12 runs                                           ``core_reset`` fails        pass
====================================================  ==========================  ========================

Both columns are ``signoff run signoff/wcc.toml --only design,bench`` on the
bench of ``c8b71db``; the left one on a checkout of ``082c21d`` with that bench
copied in. Three of the 48 resets with a fabric reset left no write to count
(abandoned by the fabric reset), which is why the last row's writes sum to 45.

TABLE writes against a core reset
=================================

Commits ``d4dec44`` to ``40c5d28``. Two faults met in the path of a ``TABLE``
write from the dispatcher to the engines' table SRAMs.

The core answered a ``TABLE`` write in the cycle after the dispatcher had put
the entry into the top's forward port registers. The entry then still had to
pass the top's port register, station S1 and the engine's port register, and a
core reset cleared all three at once. A reset that fell two to four cycles after
the answer therefore lost the entry in all four engines while the bridge had
already given OKAY. Answering later alone does not serve, because the
acknowledge was cleared by the same reset: a reset a few ns after the write
could then clear the acknowledge before the bridge saw it, and the access got
ERROR with the entry written.

The core reset was asserted asynchronously in the top and in each engine. The
engine's port register flip-flops (``fwd_valid``, ``fwd_first``, ``fwd_kind``),
from which ``wcc_xfer_seq`` decodes ``table_write``, were cleared as soon as
``rst_n`` fell, so the table SRAM's enable, write enable and address could move
inside the macro's setup window when the reset fell shortly before the write
edge. Zero-delay simulation shows no damage, and no timing check covers the
path, since it starts at an asynchronous clear.

Repair
------

- The core's reset synchronizer takes both edges of ``rst_n`` at a ``clk`` edge
  (``wcc_reset_sync``, ``SYNC_ASSERT``), in the top and in each engine. Every
  flip-flop of the top's core domain enters reset at the same edge, and each
  engine two edges later, so all of them agree on the cycle of the reset, and
  no SRAM input moves between clock edges. The stream handshakes still close as
  soon as ``rst_n`` falls, through a two-flop reset chain of their own that gates
  both the port and the core's side.
- ``wcc_regs`` answers a ``TABLE`` write two cycles after the dispatcher has sent
  the entry (state ``SETTLE``), at the edge that loads the entry into the
  engines' port registers. A reset taken at or before the edge that loads S1
  clears both the entry and the answer. A reset taken later reaches the engines
  at least two edges after their port registers hold the entry, so the write is
  done.
- The acknowledge flip-flop has no core reset and falls when the request is seen
  low, so an answer given before a reset reaches the bridge.
- The bridge sees the core's running flag through two more flip-flops than the
  acknowledge, and a seen acknowledge ends the access before a lost core is
  judged. An acknowledge that rose before the core took a reset is therefore
  always seen first. The grace for a stale running flag grows from two to four
  ``hclk`` cycles to match.

Tests
-----

The top's ``core_reset`` run sweeps a core reset over 84 writes of ``TABLE_0``,
each alternating between the intended entry and zero. The reset falls from 1.0
to 15.1 ``hclk`` cycles after the write's data phase begins, in steps of 0.17
``hclk`` cycles, and stays low for 3 to 7 ``clk`` cycles. After each write a tile
of constant pixels is sent to tile (0, 0). After a core reset every phase
coefficient is zero and no band tag matches, so the tile reads entry 0 alone and
comes out near its input with the intended entry, and all zero with the zero
entry. The run fails on OKAY with the old entry and on ERROR with the new one.

``wcc_sram_256x32`` asserts that the table SRAM's enable, write enable and
address do not move between the middle of a cycle and its end (SVA, checked in
every RTL run; synthesis removes it).

========================================  =====================  =====================
Top bench, ``core_reset`` run             RTL before (a7888b1)   RTL after (d4dec44)
========================================  =====================  =====================
``TABLE_0`` writes answered OKAY          68                     69
answered ERROR                            16                     15
OKAY with the old entry in the tables     5 (reset 64.2 to       0
                                          88.0 ns into the
                                          data phase)
ERROR with the new entry                  0                      0
table SRAM assertion                      fails at engine 0      passes
                                          (the old RTL with the
                                          assertion added)
all 12 runs                               ``core_reset`` fails   pass
========================================  =====================  =====================

The engine's own testbench keeps the forward bus quiet for the two edges
before the engine takes the reset, as the top's cleared stations do, and checks
the return bits from the third edge. That let mutant 30 of the engine's draw
(``ret_free`` never reset) survive, which the old first-edge check had caught. A
new step of its ``reset`` run replays a tile from idle and lowers ``rst_n`` three
edges ahead of the tile's free pulse, so that the pulse reaches the return port
register at the edge at which the engine takes the reset. The mutant now fails
the run, and the design passes it.

The clear that follows the synchronizer's edge reaches the flip-flops through
their asynchronous clear pins. Sign-off times its release (recovery and
removal), but not the path from a clear through a flip-flop to the table SRAM's
pins, since timing arcs through clear pins are off by default. ``make
clear-paths`` turns them on and times every path from the engine's reset
synchronizer to the table SRAM on the routed engine of clean-signoff-5 (commit
``e068a8f``), one corner a session:

======  ===================================  ===================================
Corner  Hold                                 Setup
======  ===================================  ===================================
slow    +3.450 ns at ``A_REN``               +0.719 ns at ``A_ADDR[6]``
fast    +1.160 ns at ``A_REN``               +5.383 ns at ``A_ADDR[6]``
======  ===================================  ===================================

The hold path runs from ``u_reset_sync.released`` through the reset tree to the
clear pin of ``fwd_valid`` and on to the macro's read enable. The check fails, as
it must, with a required margin of one clock period (8.51 ns).

Surviving mutants
=================

Run mutants-1 (commit ``0a34289``, bench change only). The function check of
engine-signoff-5 and top-signoff-8 passed its bars with six survivors in the
engine's draw and five in the top's. The engine has no testbench of its own:
its mutants sit in ``u_engine0`` of the top's testbench, so each survivor must
be seen at the top's ports. Each was traced through the RTL. No test at the
top's ports was found that tells any of them apart from the design, so none was
killed, and the RTL is unchanged.

=================================================  ===========================================  =====================================================
Survivor                                           Mutation                                     Why no test at the block's ports sees it
=================================================  ===========================================  =====================================================
engine 2                                           ``wcc_xfer_seq`` line 240,                   TABLE words are sent only while every engine holds
                                                   ``pass_owns == 2'b00`` stuck at 1            both buffer credits, so no pass runs when one arrives
engine 10                                          ``wcc_sync`` line 12, ``u_release.q``        the engine's reset asserts one edge late; the only
                                                   never reset                                  lasting effect is a TABLE write whose data word is in
                                                                                                the engine's port register, which the design drops
                                                                                                and the mutant writes (see below)
engine 12                                          ``wcc_sram_256x32`` line 15, ``~we``         the table SRAM also drives the written word on its
                                                   stuck at 0                                   output, but table writes happen only with every
                                                                                                engine idle, and the capture is used only after its
                                                                                                own read
engine 31                                          ``wcc_engine`` line 136, ``ret_free``        it loads ``unload_end`` on every edge, which is 0
                                                   never reset                                  after reset; the old value reaches only station S1,
                                                                                                whose control bits stay reset two more edges
engine 90,                                         ``wcc_phase`` line 69, ``if (start)``        the coefficients of the processing buffer don't change
top 91                                             stuck at 1 and inverted                      from the end of its load to its last pass, so loading
                                                                                                them every cycle gives the same terms
engine 101, ``wcc_sync`` line 12, ``first_stage``                                               the engine leaves reset one edge early, but the first
top 21                                             stuck at 1                                   forward word after reset can't reach its port register
                                                                                                before the third edge, when the design's engine is out
                                                                                                of reset too
top 2                                              ``wcc_coeff`` line 131, the value of         ``busy`` stays high and keeps the coefficient unit's
                                                   ``busy`` at TERM_FINAL inverted              clock gate open; the idle unit does nothing, so only
                                                                                                power changes
top 106                                            ``wcc_dispatch`` line 474,                   it only keeps an idle engine's clock gate open for a
                                                   ``engine_hold`` never reset                  few cycles after reset
top 108                                            ``wcc_xfer_seq`` line 89, ``load_open``      the dispatcher sends whole tiles that start with a
                                                   term stuck at 1                              first word, and only to an engine with a free buffer
=================================================  ===========================================  =====================================================

Engine 2, 12, 31, 90 and 101 differ at the engine's own ports. A testbench of
the engine alone could see them, and the project has none, so they stay in
the engine's draw.

Testbench change
----------------

The core reset run now cuts 64 TABLE writes of a wrong value, each to its own
entry, by a four-cycle core reset at its own point of the data phase (40 to
100 ns into it, 0.77 ns apart). A write answered ERROR must leave every
engine's entry as it was, and one answered OKAY is written back. The case then
plays again without its TABLE writes, so the output shows whether every table
kept its content. On the RTL, 36 writes were answered ERROR and 28 OKAY, and
the run passes. With the write-back left out it fails with 2,304 mismatches in
4 tiles, as it must. It does not kill engine 10: a copy of the RTL with that
mutation in ``u_engine0`` passes the run.

The same sweep shows a weakness of the design. A TABLE write answered OKAY
and then cut by a core reset within about two cycles is dropped in all four
engines, where the mutant keeps it in engine 0. The specification gives no
outcome for a write cut this way, so the testbench does not judge it.

=========================  ================  ================
Check                      Before            After
=========================  ================  ================
engine mutants, all        26 of 30, 86.7%   26 of 30, 86.7%
engine mutants, control    18 of 20, 90%     18 of 20, 90%
top mutants, all           28 of 30, 93.3%   28 of 30, 93.3%
top mutants, control       17 of 20, 85%     17 of 20, 85%
=========================  ================  ================

Both draws were the same as before, so the survivors are unchanged. Before:
engine-signoff-5 and top-signoff-8; after: sign-off's function groups alone
(lock, design, bench, coverage, mutants) on the bench change.

First sign-off run of the routed top
====================================

``top-signoff-1`` is ``signoff run signoff/wcc.toml -j 6`` on the top routed at
commit ``42cf89c`` (``top-route-1``), placed on the engine views of commit
``5d6cb6a``. The run stopped after 1,623 s, when the machine's session ended,
so drc, lvs, rtl, mutants, levels, goals, faults and record never ran and the
run is no sign-off. It is kept because it found the faults that the next top
build mends.

Result
------

===========  ======  ====================================================================
Check        Result  Figure
===========  ======  ====================================================================
antenna      fail    2 nets on Metal4 into SRAM write-data gates, ratio 409 and 292
                     against 200
structure    fail    8 unread inputs not listed (ahb_htrans[0], ahb_hburst, ahb_hprot)
crossings    fail    138 crossings unlisted: the entries named the handshake flip-flops
                     by their old hierarchical names
electrical   fail    slow corner: 220 pins over slew (worst 4.46 ns against 2.51), 80
                     over capacitance (1,080 fF against 600); fanout 16 on the fabric
                     clock root and 9 on the blend clock gate
slack        fail    setup -1.019 ns (61 endpoints, register read mux), hold in shift
                     mode -0.758 ns slow from scan_in[28], functional hold -0.0008 ns
clocks       fail    port skew 0.593 ns on clk against 0.5 (79 of 181 port registers)
others       pass    lock, design, size, equiv, placement, parasitics, corners, grid,
                     bench, exceptions, constrained, sdc, coverage, routing, macros,
                     gatesim, power, ir
===========  ======  ====================================================================

Causes and changes
------------------

Synthesis now names each flip-flop after the net it drives, so the handshake
flip-flops are ``req``, ``ack`` and ``core_running`` at the top. The crossing
entries take these names, the scan inputs are listed as static in functional
mode, and the unread AHB inputs are allowed with their reason. A run of
crossings and structure alone on the same database passes both.

The slew, capacitance and setup misses come from the repair at global route.
Buffers that repair put on the SRAMs and engines were moved to a block's side
edge, up to 400 um from their nets, and the antenna diodes came after the last
repair. The SRAM write-data net that one ``sg13g2_buf_2`` drove to five SRAMs
on both halves read 918 fF. Global route now repairs in two rounds, each ending
with antenna repair, and moves a buffer off a block to the nearest edge that
has rows beyond it.

The register read path went through seven ``sg13g2_buf_1`` fanout buffers on
the address. Both levels now also repair setup with test_mode and scan_en held
high, which times the test-mode reset bypass under its bound (the engine's
shift-mode recovery miss of ``engine-signoff-3`` is the same tree).

Clock tree: a clock net wider than the kit's fanout limit is split behind a few
``sg13g2_buf_8``, each taking the nearest loads. The blend gate's registers
reached the edge later than the top root's, because the tree builder does not
balance the gated subtrees. Each top subtree now gets pad buffers until its mean
register arrival is within 0.1 ns of the latest one, ahead of the shared delay
chain that meets the engines' insertion delay. Rerunning the clock-tree stage on
this database's placement, with the new engine views, the four subtree means went from
1.763, 1.446, 1.481 and 2.237 ns to 2.096, 2.096, 2.031 and 2.106 ns (slow
corner, estimated wires).

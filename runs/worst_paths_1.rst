Worst paths of the signed-off levels
====================================

The worst setup and hold path of each mode and corner, from the sign-off runs
of this round (engine-signoff-7, top-signoff-11, whose databases clean-signoff-4
rebuilt bit for bit) and from flat timing of both routed levels
(clean-signoff-4). Setup of a port-to-port feedthrough is against its 1.2 ns
maximum delay. Slack is in ns.

Engine
------

======  ======  ========================================================  ======  ===================================================
Mode    Corner  Worst setup path                                          Slack   Worst hold path, slack
======  ======  ========================================================  ======  ===================================================
func    slow    feedthrough ``fwd_w2[17]`` to ``fwd_e1[17]``              +0.381  ``scan_in[0]`` to ``g_stage[2]`` ``line_re[11][1]``,
                                                                                  +0.250
func    typ     feedthrough ``ret_e1[13]`` to ``ret_w2[13]``              +0.682  same, +0.128
func    fast    feedthrough ``ret_e1[13]`` to ``ret_w2[13]``              +0.852  same, +0.057
shift   slow    feedthrough ``fwd_w2[17]`` to ``fwd_e1[17]``              +0.381  same, +0.250
shift   typ     feedthrough ``ret_e1[13]`` to ``ret_w2[13]``              +0.682  same, +0.128
shift   fast    feedthrough ``ret_e1[13]`` to ``ret_w2[13]``              +0.852  same, +0.057
======  ======  ========================================================  ======  ===================================================

The slowest feedthrough is three buffers and about 1,200 um of Metal5 (0.304
ns in the east pin's ``sg13g2_buf_8``, 0.272 ns in the middle repeater). The
worst register path at the slow corner, ``u_phase.load`` to
``u_phase.column_delta[0][29]``, has +0.388 ns over 7.52 ns of logic, 0.69 ns
of it in one ``sg13g2_a21oi_1`` and 1.26 ns in two ``sg13g2_buf_1`` fanout
buffers. Hold is set by a scan input that reaches its chain's first flip-flop
through the port buffer alone (0.088 ns at the fast corner). Next to try: a
larger repeater in the middle of each slot would give the feedthroughs more
room, and the hold stage's margin of 0.05 ns could be raised for scan inputs.

Top
---

======  ======  =================================================  ======  ================================================  ======
Mode    Corner  Worst setup path                                   Slack   Worst hold path                                   Slack
======  ======  =================================================  ======  ================================================  ======
func    slow    ``u_dispatch.pixel_valid`` to ``fwd[46]``          +0.111  ``u_collect.tile_queue[0][13]`` to                +0.224
                                                                           ``u_blend.user_write``
func    typ     ``m_axis_tready`` to ``u_blend.fifo_count[3]``     +2.117  same                                              +0.139
func    fast    ``m_axis_tready`` to ``u_blend.fifo_count[3]``     +2.959  same                                              +0.086
shift   slow    ``rst_n`` to ``u_regs.g_quad[7].live[20]``         +3.842  same                                              +0.224
                (reset bound)
shift   typ     same                                               +5.756  same                                              +0.139
shift   fast    same                                               +6.839  same                                              +0.086
======  ======  =================================================  ======  ================================================  ======

The functional setup path at the slow corner::

     7  283.4955    0.9047    0.7379    4.2847 ^ fanout9881/X (sg13g2_buf_2)
     5  236.7926    0.3835    0.4431    5.3428 ^ fanout6071/X (sg13g2_buf_4)
     4  108.8415    0.6901    0.7061    6.0489 ^ fanout6070/X (sg13g2_buf_1)
     3   71.0209    0.4530    0.5975    6.6464 ^ fanout6067/X (sg13g2_buf_1)
     6   50.3914    0.3261    0.4701    7.1165 ^ fanout6066/X (sg13g2_buf_1)
     7   46.7087    0.3028    0.4198    7.5364 ^ fanout6065/X (sg13g2_buf_1)
     4  266.8889    2.4771    2.0023    9.5387 v ..._sg13g2_nand2_1_Y/Y (sg13g2_nand2_1)
                                       10.7889   data arrival time

What limits it is a ``sg13g2_nand2_1`` that drives 267 fF across the forward
port registers of several engines (2.48 ns of slew against the limit of 2.51)
behind a string of four ``sg13g2_buf_1`` fanout buffers. Next to try: size the
gates of the dispatcher's select tree for setup in the change stage, or let
placement repair them with a tighter capacitance margin. The hold paths are
plain register-to-register hops in the collector and blend units.

Flat
----

=======  ======  ========================================================  ======  ==========================================  ======
Mode     Corner  Worst setup path                                          Slack   Worst hold path                             Slack
=======  ======  ========================================================  ======  ==========================================  ======
func     slow    ``u_dispatch.pixel_valid`` to ``fwd[46]``                 +0.009  ``tile_queue[0][13]`` to ``user_write``     +0.172
func     fast    ``m_axis_tready`` to ``u_blend.fifo_count[3]``            +2.607  same                                        +0.054
shift    slow    ``rst_n`` to engine 3's ``g_eighth.valid_b`` (reset)      +0.504  same                                        +0.173
shift    fast    same                                                      +5.357  same                                        +0.054
=======  ======  ========================================================  ======  ==========================================  ======

Flat timing finds the same path as the top's sign-off run at the slow corner,
0.102 ns worse: the flat script reads the kit's standard-cell Liberty (revision
0.1.4), which is slower than the one sign-off reads (0.1.3): the data path
takes 0.084 ns longer and the launch clock 0.023 ns. Only 9 ps are left there, so the select
tree above is the first thing to improve. The shift-mode setup path is the reset's bound through engine 0's pin
and three engines' feedthroughs to engine 3 (7.65 ns of 8.51 in 24 stages).

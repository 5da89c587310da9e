Dispatcher select copies
========================

Release 1.0's worst functional setup path at the slow corner started at the
dispatcher's ``pixel_valid`` register. That register and the credit, mode and
tile count registers form ``idle``, which with the table state and ``tab_req``
decides ``table_serve`` and ``table_word``. ``table_word`` leads the priority
select of every forward port register of all four engines (152 registers), so
one decision fanned out across the top region to the port registers of each
engine. Synthesis shared the select terms across engines (one
``sg13g2_nand2_1`` fed bit 8 of ``fwd[0]`` to ``fwd[3]``). The kit's fanout
limit of 8 made the resizer split the decision's loads into groups, each
buffer driving one group and the next buffer, which strings buffers in series
along the region; each group's load was small (47 to 109 fF), so each took an
``sg13g2_buf_1``, and the shared ``sg13g2_nand2_1`` at the end of the chain
still drove the wires to four engines' registers. Top-signoff-11 and
clean-release-1 (slow corner, functional mode)::

     7  283.4955    0.9047    0.7379    4.2847 ^ fanout9881/X (sg13g2_buf_2)
     5  236.7926    0.3835    0.4431    5.3428 ^ fanout6071/X (sg13g2_buf_4)
     4  108.8415    0.6901    0.7061    6.0489 ^ fanout6070/X (sg13g2_buf_1)
     3   71.0209    0.4530    0.5975    6.6464 ^ fanout6067/X (sg13g2_buf_1)
     6   50.3914    0.3261    0.4701    7.1165 ^ fanout6066/X (sg13g2_buf_1)
     7   46.7087    0.3028    0.4198    7.5364 ^ fanout6065/X (sg13g2_buf_1)
     4  266.8889    2.4771    2.0023    9.5387 v ..._sg13g2_nand2_1_Y/Y (sg13g2_nand2_1)
                                       10.7889   data arrival time
                                        0.1113   slack (MET)

Flat timing of clean-release-1 kept +0.009 ns on the same path.

Change
------

``u_dispatch`` keeps one copy per engine of each register behind the select:
``table_ready[e]`` (table idle, reset window over and every local ``idle``
term), ``table_entry[e]`` (the table's entry cycle) and ``pixel_select[e]``
(a pixel for engine ``e``). Each copy is loaded with the next value of the
shared term, so it equals that term in every cycle after reset, and each
engine's port registers take ``table_word`` and the pixel select from their
own copy, with ``tab_req`` and the collector's ``busy`` as the only shared
inputs. No stage is added: the bus latency, the tile period and the
throughput stay as they were. The shared terms still drive the table state,
``tab_ack`` and ``tab_ok``.

``make dispatch-equiv`` proves the changed dispatcher sequentially equivalent
to the frozen one (commit ``9202658``) with Yosys: registers of equal name are
paired, the copies have no partner, and induction over five cycles proves all
666 compare points. A copy of the dispatcher whose ``table_entry`` follows the
wrong state fails with 292 unproven points. The top's bench, coverage and
mutants pass on the changed RTL with the same five survivors
(``signoff run --only lock,design,bench,coverage,mutants``, 8 min 27 s).

After the change
----------------

No top with the changed RTL has been routed to sign-off (runs/release_2.rst).
Trial top-grt-15 (flow of commit ``09ab89a``, release 1.0's engine views)
placed and globally routed it:

=====================================  ==============  ==============
Worst setup slack                      Release 1.0     top-grt-15
=====================================  ==============  ==============
placed, ideal clocks, slow corner      -0.022 ns       +1.147 ns
whole top, end of global route         -0.173 ns       -0.088 ns
=====================================  ==============  ==============

Once placed, release 1.0's worst port register path ran to ``fwd[85]``
through ``table_word`` and nine fanout buffers. In top-grt-15 it runs to
``fwd[121]`` from the collector's queue count through its ``busy`` and
``table_word_copy[3]``, with no shared select on the way.

With the select copies the port registers are no longer among the worst
endpoints. The worst path family of top-grt-15 is the blend lanes' multiply
results (``u_blend.g_lane[1].u_lane.final_product[13:16]``, -0.088 ns
estimated at the end of global route, and ``scaled_column[17]``, -0.048 ns once
placed). The path starts at ``horizontal_row[1]`` and spends 7.4 ns in the
lane's row multiply, about 30 cells in series, the last 2.7 ns in the carry
from ``row_product[14]`` to ``row_product[28]``; a multiply split over two
cycles or a faster final adder would be the next step there. The next family
is ``ack_rdata[6]`` in the register file's read path (-0.026 ns placed). The flat netlist of the
changed RTL has not been built, so its second family is not known.

At the routed top
-----------------

Trial top-eco-8 (the head's flow of commit ``5d09b03``, change stage run by
hand on top-route-18's routes, with engine-signoff-8's engine) routed the
changed RTL to a finished top. Flat timing of that trial, functional mode at
the slow corner, with the report of the worst paths into the 152 forward port
registers that commit ``a2304cb`` added to ``scripts/flat_timing.tcl``
(``forward_ports.rpt``):

===============================================  ==================  ==================
Forward port registers, flat, slow corner        Release 1.0         top-eco-8 (trial)
                                                 (clean-release-1)
===============================================  ==================  ==================
worst setup slack into a forward port register   +0.009 ns           +1.957 ns
worst transition on that path                    2.477 ns            0.550 ns
===============================================  ==================  ==================

The worst path now starts at the collector's shared ``tab_req`` register
(``sg13g2_sdfrbpq_2``, 205 fF at 0.55 ns), runs through engine 1's
``table_ready[1]``, ``table_entry[1]`` and ``table_word_copy[1]`` terms and
three ``sg13g2_buf_1`` fanout buffers, and ends at ``fwd[44]`` with a 0.11 ns
ramp::

     5    0.205    0.550    0.760    4.033 v tab_req$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     ...
     2    0.028    0.380    0.348    6.308 ^ u_dispatch.table_word_copy[1]_sg13g2_nor2_1_B/Y (sg13g2_nor2_1)
     7    0.048    0.312    0.436    6.744 ^ fanout5867/X (sg13g2_buf_1)
     ...
                   0.112    0.000    8.941 v fwd[44]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                     1.957   slack (MET)

The ten worst forward port registers lie between +1.957 and +2.201 ns, all
from ``tab_req``. This is a development trial; the release build's figure
belongs in the release record once its top is finished.

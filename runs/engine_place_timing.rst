Engine placed timing
====================

The engine is placed alone, at the slow corner, with 5% derates, 0.25 ns setup
uncertainty, scan flip-flops and ideal clocks. The target for this stage is a
worst slack no worse than -0.43 ns, 5% of the 8.51 ns period.

First placement
---------------

The first placement (``engine-place-1``) missed by 2.4 ns. The worst paths ran
through the interpolation, where the slope t*201 times a 16-bit table value was
done in one cycle::

    u_datapath.u_interp.slope_table ... -> u_datapath.u_interp.cos_product ... /D
    -2.587   slack (VIOLATED)

The filter multiply, the phase unit's start values and the rotator sums of FFT
stages 1 and 2 followed. Each of these was split in the RTL: the slope into a
low and a high byte, the filter products into six 17x9 products with a
registered sum, the rotator's sum into its own stage, and the phase start values
into two register steps. The datapath's latencies grew by one to seven cycles,
and the tile period from 4,188 to 4,194 cycles. ``engine-place-2`` then missed
by 1.8 ns, now in the phase recurrence.

Adders and repair
-----------------

Yosys's default mapping gave near-ripple adders: a lone registered 32-bit add
took about 7 ns at the slow corner, whatever the ABC delay target. Synthesis now
maps adders to Kogge-Stone before the fine step, which took that add to about
4.3 ns. The phase recurrence's row decode was registered one row ahead, so each
phase register is fed by one adder and one AND-OR level.

Placement had no timing repair. It now runs ``repair_timing`` in functional
mode (scan_en and test_mode held) before and after legalization. The first
trial left -0.96 ns. The report showed the cause::

    4.196 ^ rebuffer18206/X (sg13g2_buf_1)
    4.325 ^ rebuffer18205/X (sg13g2_buf_1)
    ...
    7.264 ^ rebuffer18178/X (sg13g2_buf_1)

``repair_timing`` had strung about 30 buffers in series on the path into
``u_phase.column_restart``. The placement script now removes every rebuffer
that drives only another rebuffer after each repair round (75 in the first
round, 34 in the second).

Result
------

=====================  ================  ================
Figure                 engine-place-2    engine-place-3
=====================  ================  ================
func setup WNS         -1.818 ns         -0.035 ns
func setup TNS         -54.58 ns         -0.099 ns
shift setup WNS        +0.426 ns         +0.424 ns
fast hold WNS          -0.141 ns         -0.040 ns
cells (synthesis)      37,121            39,828
=====================  ================  ================

``engine-place-3`` was made from the files of commit 4d652d7, in a build
folder of its own, with 6 threads. Hold is judged before the
clock tree and is left to the tree's hold repair. Not run: clock tree, routing
and extraction, so every figure here rests on estimated parasitics.

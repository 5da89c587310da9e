Bus register count, flat timing and idle power
==============================================

The three own scripts ran on the netlists that exist: the routed engine of
``engine-signoff-1`` with its extracted SPEF, and the top at its clock tree
(``top-cts-1``) or at placement, since the top has not routed. None of the
figures below is the routed block's.

Bus register count
------------------

``bus-registers-1`` (scripts/bus_registers.py on build/wcc/cts.v and
build/wcc_engine/final.v, 10 s) traced every functional bit of every bus::

    check forward: at most 4 cycles: yes, same for all engines and bits: yes, equal to the plan's 2: yes
    check return: at most 4 cycles: yes, same for all engines and bits: yes, equal to the plan's 2: yes
    check clocks: 768 of 768 bus registers on clk, rising edge
    check unused slots: 255 of 255 inputs driven by tie cells
    BUS REGISTERS PASS in 10.4 s

Bit 36 (``kind[1]``) of the forward bus is one launch register and one station
register for all four engines, because synthesis merges equal registers. The
count is still two cycles. With the station of engine 2's data bit 0 bypassed
(``--mutate bypass``) the run fails with ``fwd2 ... MISS bits differ``.

Flat timing
-----------

``flat-cts-1`` (scripts/flat_timing.py, OpenSTA, one session a mode and corner,
about 3 minutes each on two threads) read both netlists, the top's wires
estimated at its clock tree, and the engine's extracted SPEF on each of the
four instances. Every engine register was timed and no driver was left without
parasitics.

=====  ======  =========  ==========  ========  ========  ==========
Mode   Corner  WNS (ns)   TNS (ns)    Hold WNS  Hold TNS  Violations
=====  ======  =========  ==========  ========  ========  ==========
func   slow    -2.275     -232.924    +0.068    0         341 / 0
func   fast    +2.385     0           +0.024    0         0 / 0
shift  slow    -4.565     -2003.592   -0.162    -0.162    908 / 1
shift  fast    +3.169     0           -0.230    -0.230    0 / 1
=====  ======  =========  ==========  ========  ========  ==========

The functional misses are the engines' interpolation paths (engine-signoff-1).
The shift-mode misses are the reset bound: in shift mode the reset bypass takes
``rst_n`` straight to every register, and to engine 3 it passes three
``rst_n_thru`` feedthroughs, each an ``sg13g2_buf_1`` that drives 0.19 pF at
1.2 to 1.27 ns::

    u_engine0/rst_n_thru_sg13g2_buf_1_X/X   1.198   6.585
    u_engine1/rst_n_thru_sg13g2_buf_1_X/X   1.274   7.859
    u_engine2/rst_n_thru_sg13g2_buf_1_X/X   1.274   9.133
    u_engine3/u_xfer_seq.pixel_count_sg13g2_dfrbpq_1_Q_7/RESET_B   12.745
    8.181   data required time   -4.565   slack (VIOLATED)

The engine's constraints load every output with 20 fF, so its repair never
sized the feedthrough for the next engine's pin and the channel wire. The hold
miss is the blend FIFO scan input that hold repair left (top-cts-1).

Runs on bad inputs: a core clock at 60% of the period fails, and a missing SPEF
stops the run before any session.

Idle power
----------

``idle-place-1`` (scripts/idle_power.py, 12 minutes on four threads) simulated
the flat placed netlists (top and four engines) in Verilator and took the
activity into OpenSTA at the typical corner, with wires estimated at placement:

==========  ======  =========  =========  ==============  ========  ================
Window      Cycles  Beats in   Beats out  Internal (mW)   Switch.   Total std. cells
==========  ======  =========  =========  ==============  ========  ================
idle        4,400   0          0          5.427           0.036     5.509 mW
workload    4,195   4,195      2,304      383.088         63.665    446.799 mW
==========  ======  =========  =========  ==============  ========  ================

The ratio is 1.2% against the 15% limit. The placed netlists have no clock
tree, and OpenSTA counts no switching power on the port-driven clock net, so the
idle figure is low. With all four engines' root gates held open the run fails
(52.1%); with only engine 0's gate held open it still passes (13.9%).

At the QUAD reset fix
---------------------

The same scripts ran on the top of ``top-cts-2`` (commit ``9202658``) with the
routed engines. The bus register count passed as before.

=====  ======  =========  ==========  ========  ========  ==========
Mode   Corner  WNS (ns)   TNS (ns)    Hold WNS  Hold TNS  Violations
=====  ======  =========  ==========  ========  ========  ==========
func   slow    -5.744     -6413.279   +0.046    0         3457 / 0
func   fast    +0.754     0           -0.956    -16.845   0 / 39
shift  slow    -5.500     -2908.828   -0.727    -1.272    1006 / 4
shift  fast    +2.200     0           -0.956    -17.195   0 / 42
=====  ======  =========  ==========  ========  ========  ==========

Setup follows the top's placement (top-place-3). The worst hold miss at the
fast corner runs from a QUAD shadow register to the coefficient unit
(``u_regs.g_quad[8].shadow`` to ``u_coeff.op_a``), between two gated trees,
which the flow's hold repair with both corners loaded did not see.

``idle-cts-1`` ran the idle power script on the same netlists, with the top's
wires estimated at its clock tree and the engines' extracted (12 minutes on six
threads). It first stopped on the SAIF it writes: fill and tap cells have no
signal pins, and the empty group they got stops OpenSTA's reader, so such
cells are now left out of the file.

==========  ======  =========  =========  ==============  ========  ================
Window      Cycles  Beats in   Beats out  Internal (mW)   Switch.   Total std. cells
==========  ======  =========  =========  ==============  ========  ================
idle        4,400   0          0          7.919           2.693     10.669 mW
workload    4,195   4,195      2,304      250.126         106.123   356.304 mW
==========  ======  =========  =========  ==============  ========  ================

The ratio is 3.0%. 99.0% of the cell pins got activity from the dump; 1,602
drivers had no estimated parasitics.

Engine RTL comparison: merged and narrowed registers
====================================================

Runs engine-rtl-1 and engine-rtl-2 (commits ``41e1cee`` and ``bee0fcf``). The
engine was SIGNOFF OPEN on the rtl check alone (engine-signoff-5). The failure
was first reproduced on a scan database made straight from the unchanged
synthesis (``flow/synth.tcl``, then ``flow/scan.tcl``), with sign-off's rtl
check alone (109 s)::

    OPEN  rtl          5 of 6 items passed, 109 s
        fail registers: 133 of 5946 registers' next states differ from the RTL: u_xfer_seq.high_last,
        u_xfer_seq.last_delay, u_datapath.fft_in_im[0], u_datapath.fft_in_im[10], u_datapath.fft_in_im[11] and 128 more
        note: 38 registers of the RTL have no partner: u_datapath.u_phase.delta_increment[4], ...

Its list of unproved points held the same 2 registers whose next state differs,
131 without a partner and 38 only in the RTL as engine-signoff-5's.

Cause
-----

Each register that has no partner was merged by synthesis into an equal
flip-flop or cut to its sign bit. Yosys's debug log names the pass:

================================================  ===============  =========================================
RTL registers without a partner                   Pass             What became of them
================================================  ===============  =========================================
``u_spectrum_mul.sum_re[33:19]``, ``sum_im``      ``wreduce``      removed as copies of bit 18 after the
                                                  (coarse)         arithmetic shift
``u_phase.delta_increment[4:1]``                  ``opt_merge``    merged into ``restart_offset[7:4]``,
                                                                   which loads the same ``coef_b`` bits
``g_stage[3]`` rotate ``re_b[0]``, ``im_b[0]``    ``opt_merge``    merged into ``scaled_re[0]``,
                                                                   ``scaled_im[0]``
``g_stage[2]`` rotate ``twiddle_re_s[2]``         ``opt_merge``    merged into ``twiddle_re_s[3]``
``u_xfer_seq.read_delay[0]``                      ``opt_merge``    merged with ``read_spacing``
``u_xfer_seq.last_delay[0]``                      ``opt_merge``    merged with the engine's port register
                                                                   ``ret_free`` (both load ``unload_end``)
================================================  ===============  =========================================

The design is flattened before these passes, so the engine's port registers
meet ``wcc_xfer_seq``'s. This is why ``last_delay`` survives when that module
is synthesized alone. Its second stage then reads ``ret_free`` in the netlist,
and the check reports ``last_delay`` and ``high_last`` as different. Both have
the RTL's reset and next state, so there is no real mismatch, and the RTL has
no fault. The 131 registers without a partner are those that read a merged or
narrowed one (``fft_in_re`` and ``fft_in_im`` through the saturation of
``sum_re`` and ``sum_im``, ``u_phase.delta[0]``, the FFT rotation registers).

Merges alone are matched by the check: three small modules synthesized with
the flow's commands pass it (two equal registers merged, a delay-line stage
merged with a register, a register cut to its sign bit). In the engine the
merged registers sit behind cones that the check decides only on random runs,
so it can't prove their partners.

Fix
---

``flow/synth.tcl`` puts a keep attribute on every flip-flop after the memories
are mapped and takes it off after ``dfflibmap``, so ``opt_merge`` merges no
flip-flop, and flip-flops that drive nothing are still removed by the
``opt -purge`` that follows. The coarse stage is written out with
``wreduce -keepdc``, which keeps the sign copies. The netlist then holds the 39
missing registers and no other new one.

On a scan database of the new synthesis every item of the rtl check passes
(285 s), with 425 of 18,862 compare points resting on 64 random runs of 20,000
cycles, as the check notes. The pending row ``wcc_engine:rtl`` was removed.

At the top the same merge had made one flip-flop of bit 1 of the ``kind``
field for all four engines, both at the port registers (``fwd[36]``,
``fwd[74]``, ``fwd[112]``, ``fwd[150]``) and at the stations
(``control_q[36]``). With the fix each engine has its own, and the bus
register count, which now fails on a register shared by engines, passes on the
new synthesis netlists of both levels (736 of 736 bus registers serve one
engine).

==================================  ==========================  ==========================
Figure                              Before                      After
==================================  ==========================  ==========================
engine registers unproved (rtl)     133 of 5,946, 38 without    0 of 5,957
                                    a partner
engine flip-flops                   5,906                       5,945
engine cells, synthesis             40,046                      39,395
engine cell area, synthesis         643,838 um2                 639,232 um2
top forward station flip-flops      149                         152
top flip-flops                      5,875                       5,892
top cells, synthesis                23,968                      24,252
top cell area, synthesis            490,003 um2                 492,001 um2
==================================  ==========================  ==========================

The engine's logic came out 651 cells smaller, since ABC started from another
netlist. The check on the routed engine is in the run table
(engine-signoff-6).

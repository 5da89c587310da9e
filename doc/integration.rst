Chip integration
================

``wcc`` is a hard block for the chip's top level: a strip along the die edge
with every signal pin on its west edge, two supply nets on TopMetal2, two
clocks and two resets, and 31 scan chains. It contains four placements of the
hardened engine ``wcc_engine`` and is handed off as layout, abstract, timing
views, flat netlist with constraints and parasitics. The function is given in
the specification, the ports and registers in the Interface document, and the
floorplan in the Floorplan and clocking document.

Both levels are SIGNOFF PASS, the engine in engine-signoff-7 and the top, with
that engine, in top-signoff-11 (Runs). This manual describes release 1.0 (commit
``384dc72``), whose clean build clean-release-1 is SIGNOFF PASS at both levels,
with the release sign-off of each level. The open item is the top's starting
utilization, 50.9% against the 52% goal.

The head of the repository is not a release, and this manual's figures stay
those of release 1.0. The head leaves the ports, pin positions, outline,
supply straps, clocks and budgets of this manual as they are, and changes the
following for the chip:

- ``rst_n`` is taken at ``clk`` edges (section Clocks and resets), so ``clk``
  must run while ``rst_n`` is low, for at least three cycles. The stream ports
  still close as soon as ``rst_n`` falls.
- A ``TABLE`` write is answered two ``clk`` cycles later than before, once its
  entry has reached the engines, and its answer then holds at any time of a
  core reset (Interface, Registers).
- Every FFT stage rounds ties to even, so output pixels differ from release
  1.0's in their low bits, and pixel (0, 0) of a tile no longer sits about 512
  above its input under the identity filter (specification, Passes).
- The dispatcher keeps a copy of its select registers per engine, so the top's
  core-domain scan chains hold more flip-flops, and both levels' repair and
  change stages work to hand-off margins of slew, load and slack.

The README gives the routed figures of the head's build beside release 1.0's.

Figures and their runs
----------------------

Every routed figure below comes from one of these runs, all on the
6,444 x 1,620 um outline. The top's run uses the engine of engine-signoff-7:

======================  ===================================================
Run                     What it is
======================  ===================================================
engine-signoff-7        the engine routed to GDS and signed off in full
top-signoff-11          the routed top signed off in full
clean-signoff-4         ``make signoff`` on a clean clone, which rebuilt
                        both levels with databases identical to those of
                        the two runs above, with flat timing and the own
                        checks
clean-signoff-4 views   ``make views`` and ``make views-check`` on the
                        final databases and flat timing results of
                        clean-signoff-4 (make signoff builds them too, with
                        the same figures)
clean-release-1         ``make signoff`` on a clean checkout of release 1.0
                        (commit ``384dc72``), with ``signoff run --release`` on
                        each level; its databases are identical to those of
                        clean-signoff-4, and its own checks, views and
                        view read check gave the same figures
======================  ===================================================

Pin positions, supply straps, port cells and chain lengths were read from the
final databases that top-signoff-11 and engine-signoff-7 judged, and the
keep-outs from the GDS of clean-signoff-4. The flat port slacks were read in
OpenSTA from the final netlists of clean-signoff-4, the constraints and every
instance's SPEF, as flat timing reads them.

Outline and keep-outs
---------------------

The views describe the block in R0, with its west edge facing the image
formation DMA, whose closeness the input stream budget assumes.

=============================  ===================================
Item                           top-signoff-11, measured
=============================  ===================================
outline                        6,444 x 1,620 um, 10,439,280 um2
core (rows)                    x 10.08 to 6,433.92 um,
                               y 11.34 to 1,606.50 um
engine ``u_engineK``, lower    1,612.16 + 1,205.44 K, 11.34 um
left
engine size                    1,165.44 x 1,595.16 um
=============================  ===================================

The abstract obstructs every layer from Metal1 to TopMetal2 over the area from
the west edge (x = 0) to the east edge of the core (x = 6,433.92 um) and from
y = 10.71 um to y = 1,607.13 um (clean-signoff-4 views). The chip routes nothing
across the block on any layer. The
top's own clock branches run east over the engines on TopMetal2 and its grid
uses TopMetal1 and TopMetal2, so no layer is left free.

Outside the obstruction the GDS of clean-signoff-4 holds no metal apart from the
signal pins at the west edge. The margins are 10.71 um at the south edge,
12.87 um at the north edge and 10.08 um at the east edge. Only NWell and pSD
of the last cell in each row reach past the core's east edge, by up to
0.24 um, still 9.8 um inside the outline. The 40 um channels
between the engines and the 40 um strip east of engine 3 belong to the block
and carry its tie cells and repeaters.

Signal pins
-----------

All 263 signal pins are on the west edge, on Metal3, each a 1.2 x 0.2 um
rectangle from x = 0 to x = 1.2 um. They are stacked at a pitch of 0.84 um,
with 3.36 um more between groups, around mid-height. Within a group the ports
follow the order of the table, and bits rise with y, so bit n of a bus lies
0.84 n um above its bit 0. The positions were measured on the final database
of top-signoff-11.

==========================  ==========================================  ====  ======  ================
Group, south to north       Ports                                       Pins  Clock   Pin centres, y
                                                                                      (um)
==========================  ==========================================  ====  ======  ================
AHB outputs                 ``ahb_hrdata[31:0]``, ``ahb_hreadyout``,    34    hclk    686.28 to 714.00
                            ``ahb_hresp``
AHB inputs                  ``ahb_hsel``, ``ahb_haddr[11:0]``,          59    hclk    718.20 to 766.92
                            ``ahb_htrans[1:0]``, ``ahb_hwrite``,
                            ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
                            ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``,
                            ``ahb_hready``
fabric clock and reset      ``hclk``, ``hresetn``                       2             771.12, 771.96
output stream               ``m_axis_tdata[31:0]``,                     51    clk     776.16 to 818.16
                            ``m_axis_tuser[15:0]``, ``m_axis_tlast``,
                            ``m_axis_tvalid`` (out), ``m_axis_tready``
                            (in)
core clock and reset        ``clk``, ``rst_n``                          2             822.36, 823.20
input stream                ``s_axis_tdata[31:0]``,                     51    clk     827.40 to 869.40
                            ``s_axis_tuser[15:0]``, ``s_axis_tlast``,
                            ``s_axis_tvalid`` (in), ``s_axis_tready``
                            (out)
test controls               ``test_mode``, ``scan_en``                  2     static  873.60, 874.44
scan                        ``scan_in[30:0]``, ``scan_out[30:0]``       62    shift   878.64 to 929.88
==========================  ==========================================  ====  ======  ================

For example, ``scan_in[k]`` lies at y = 878.64 + 0.84 k um and ``scan_out[k]``
at y = 904.68 + 0.84 k um.

In the final database of top-signoff-11, each of the 116 outputs is driven by
an ``sg13g2_buf_4`` beside its pin, and each of the 137 switching inputs meets
exactly one ``sg13g2_buf_4`` (5 of them with an antenna diode beside it). The
hold delay cells (``sg13g2_dlygate4sd3_1``) of 68 stream and scan inputs lie
behind the port buffer (Implementation flow, section Ports and block edges).
``clk`` drives the four engines' root clock gates and one ``sg13g2_buf_4``,
and ``hclk`` one ``sg13g2_buf_16`` (39.6 fF and 37.2 fF in the slow timing
view of clean-signoff-4 views). ``ahb_htrans[0]``, ``ahb_hburst`` and
``ahb_hprot`` are never read and have no load.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal, with its pins
on TopMetal2. The grid of each level is described in Floorplan and clocking,
sections Power grid and Top region:

============  =========================  ===================================================
Layer         Straps                     Use
============  =========================  ===================================================
TopMetal2     5 um wide, 75.6 um pitch   block pins, horizontal, over the whole core length
              per net
TopMetal1     4 um wide, 75.34 um pitch  upright, a VDD and VSS pair 4 um apart, one pair in
                                         every channel and in the east strip
TopMetal1     4 um wide, 75.6 um pitch   the engines' own supply pins, 15 per net and engine
(engines)
Metal5        2.2 um wide, 20 um pitch   across the SRAMs, whose supply pins are on Metal4
Metal1        0.44 um                    cell rails along the rows
============  =========================  ===================================================

There are 21 straps of each net, alternating every 37.8 um. Measured on the
final database of top-signoff-11, the ``VSS`` straps are centred at
y = 31.34 + 75.6 k um and the ``VDD`` straps at y = 69.14 + 75.6 k um
(k = 0 to 20), and every strap runs from x = 10.08 um to the east edge of the
core at x = 6,433.92 um.

Static IR drop
~~~~~~~~~~~~~~

An engine's drop adds to the top grid's drop at its pins, so the 3% per rail
is shared out as 1.5% for the engine and 1.5% for the top (Floorplan and
clocking, section IR drop across the levels). Each share is a limit of its
level's sign-off run.

=====  ====================================  ====================================  ==========================
Rail   Engine share, engine-signoff-7        Top share, top-signoff-11             Both levels, limit 3%
=====  ====================================  ====================================  ==========================
VDD    0.884 mV, 0.074% of 1.5%              1.04 mV, 0.087% of 1.5%               1.92 mV, 0.161%
VSS    1.16 mV, 0.097% of 1.5%               0.94 mV, 0.078% of 1.5%               2.10 mV, 0.175%
=====  ====================================  ====================================  ==========================

The top's run loads every engine with the 61.49 mW of the engine's own
workload run, so the block draws 282.1 mW (typical corner, sustained
workload), about 235 mA per rail.

Both runs take the supply pins as ideal along their whole length. The figures
therefore hold only when the chip feeds every TopMetal2 strap along its length.
TopMetal2 is the kit's top metal and the abstract obstructs it over the block,
so a chip grid reaches the straps at their west and east ends, unless pads or
bumps are opened over them. Fed at both ends alone, a strap has 18.6 ohm
between them, and the straps would drop about 26 mV (2.2%) at mid-length. That
is within 3% with the engine's share added, but over the top's 1.5%. Fed from
the west end alone they would drop about 104 mV (8.7%). These two figures are
hand estimates (Floorplan and clocking, section IR drop across the levels)
scaled to the 6,424 um straps and the 282.1 mW of top-signoff-11, and no IR
run was made with the straps fed at their ends.

Clocks and resets
-----------------

Both clocks enter at the west edge and are free-running at the pins. The block
gates the core clock inside, with root clock gates for the four engines and
three top units beside the clock entry.

=========  ===========================  ============  ==========  ===================
Clock      Domain                       Functional    Scan shift  Relation
=========  ===========================  ============  ==========  ===================
``clk``    core, the four engines and   8.51 ns       40 ns       asynchronous to
           scan chains 0 to 29          (117.5 MHz)   (25 MHz)    ``hclk``
``hclk``   AHB bridge, scan chain 30    20 ns         40 ns       asynchronous to
                                        (50 MHz)      (25 MHz)    ``clk``
=========  ===========================  ============  ==========  ===================

Both modes take 0.25 ns of setup and 0.05 ns of hold uncertainty and derate
cells and wires by 5% early and late. Setup is signed off at the slow corner
(1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), with the typical
corner (1.2 V, 25 C) also timed. The two clocks meet only inside the AHB
bridge, through two-flop synchronizers under a four-phase handshake, so the
chip needs no phase relation between them.

=======================================================  ======================  ===============
Clock figure                                             Value                   Run
=======================================================  ======================  ===============
mean arrival of ``clk`` at the top's registers           2.99 ns slow,           top-signoff-11
                                                         1.23 ns fast
mean arrival of ``hclk`` at the bridge's registers       0.59 ns slow,           top-signoff-11
                                                         0.25 ns fast
clock tree path of ``clk`` in the slow timing view,      1.78 ns min,            clean-signoff-4
rising edge                                              1.64 ns max             views
clock tree path of ``hclk`` in the slow timing view,     0.48 ns min,            clean-signoff-4
rising edge                                              0.52 ns max             views
skew of the port registers, slow, limit 0.5 ns           0.257 ns                top-signoff-11
clock slew at the registers, typical, limit 150 ps       87.1 ps                 top-signoff-11
=======================================================  ======================  ===============

The model writer gives the rising edge of ``clk`` a minimum clock tree path
above its maximum, and the view is handed off as written.

``rst_n`` (core) and ``hresetn`` (fabric) are active low, and the chip may
assert either alone at any time. ``hresetn`` clears the bridge at once and is
released by a reset synchronizer on ``hclk``. ``rst_n`` is taken by a reset
synchronizer on ``clk`` at both edges, so the core domain enters reset at the
second ``clk`` edge after ``rst_n`` falls, and each engine synchronizes it again
two edges later. ``clk`` must therefore run while ``rst_n`` is low, for at least
three cycles. The stream ports close as soon as ``rst_n`` falls. What the block
does at its ports is given in the Interface document, section Resets. The
constraints bound each reset to 8.51 ns from its pin to every register, with no
hold check.

Test
----

``test_mode`` and ``scan_en`` are static and set by the tester. In functional
mode both must be low, and in scan shift both are high. ``test_mode`` opens
every clock gate and bypasses the reset synchronizers, so that ``rst_n`` and
``hresetn`` reach every flip-flop directly, and ``scan_en`` shifts every chain
by one bit a clock edge. Both resets must therefore be held high during
shift. The scan flush drives ``scan_en``, ``test_mode``, ``rst_n`` and
``hresetn`` high and shifts every chain of the routed top with its four routed
engines. In clean-signoff-4 it passed on all 31 chains of the routed top with
its four routed engines (990 or 991 flip-flops through each engine's chains,
29,672 flip-flops in all).

Every flip-flop is on a chain, each chain holds flip-flops of one clock only,
so no lockup latch is needed, and no chain is longer than 1,000 flip-flops.
The engines' chains pass through the top unregistered, along the forward and
return slots (Bus plan, section Slots). Lengths were counted on the final
databases of engine-signoff-7 and top-signoff-11 by following each chain from
its scan input:

========================  ====================================  =========  ========================
``scan_in[k]``,           Chain                                 Clock      Flip-flops
``scan_out[k]``
========================  ====================================  =========  ========================
k = 6 e to 6 e + 5,       chains 0 to 5 of engine e             ``clk``    990 or 991 (5,945 an
e = 0 to 3                (``u_engine0`` to ``u_engine3``)                 engine)
k = 24 to 29              top, core domain                      ``clk``    965 or 966 (5,791)
k = 30                    top, AHB bridge                       ``hclk``   101
========================  ====================================  =========  ========================

The block holds 29,672 scan flip-flops in all. No capture cycle
(``test_mode`` high, ``scan_en`` low) is timed or simulated, and no test
patterns have been generated.

Port budgets
------------

Each budget is the time that the chip's part of a path may take outside the
block, counted from the mean clock arrival at the block's registers (the
constraints take that reference with ``at_mean_arrival``). For example, the
source of ``s_axis_tdata`` must deliver its data within 3.4 ns of that
arrival, and the sink of ``m_axis_tdata`` may take 3.8 ns before its own
capture. The stream and AHB budgets are the specification's limits, kept in
the block's sign-off configuration, and the engine's are derived in the Bus
plan, section Budgets.

Block
~~~~~

==============================  ======  ========  ==========  ==========  ================  =====
Ports                           Mode    Clock     Input (ns)  Output      Driver            Load
                                                  min, max    (ns) min,
                                                              max
==============================  ======  ========  ==========  ==========  ================  =====
``s_axis_*``                    func    ``clk``   0, 3.4      0, 3.4      ``sg13g2_buf_2``  20 fF
``m_axis_*``                    func    ``clk``   0, 3.8      0, 3.8      ``sg13g2_buf_2``  20 fF
``ahb_*``                       func    ``hclk``  0, 10.0     0, 10.0     ``sg13g2_buf_2``  20 fF
``scan_in[29:0]``,              shift   ``clk``   0, 12.0     0, 12.0     ``sg13g2_buf_2``  20 fF
``scan_out[29:0]``
``scan_in[30]``,                shift   ``hclk``  0, 12.0     0, 12.0     ``sg13g2_buf_2``  20 fF
``scan_out[30]``
every other port, and the       both                                      ``sg13g2_buf_4``  20 fF
ports above in the other mode
==============================  ======  ========  ==========  ==========  ================  =====

The stream budgets hold in both directions of each stream, so ``s_axis_tready``
has 3.4 ns and ``m_axis_tready`` 3.8 ns. The flat slack at the ports in
clean-signoff-4 is below. In shift mode ``rst_n`` reaches engine
3's registers through the reset bypass, and that path is the worst of the
mode.

==============================  ======  ==============  ==============
Ports                           Mode    Setup, slow     Hold, fast
                                        (ns)            (ns)
==============================  ======  ==============  ==============
``s_axis_*`` inputs             func    +1.551          +0.334
``s_axis_tready``               func    +3.834          +0.239
``m_axis_*`` outputs            func    +2.036          +0.116
``m_axis_tready``               func    +0.032          +0.536
``ahb_*`` inputs                func    +7.273          +0.124
``ahb_*`` outputs               func    +8.861          +0.156
``scan_in``                     shift   +21.782         +0.351
``scan_out``                    shift   +22.828         +0.214
``rst_n``                       shift   +0.504
==============================  ======  ==============  ==============

Engine
~~~~~~

The engine's budgets are the same at all four positions, since every instance
is one hardened block, and the top was built and signed off against them. The
engine's clock is ``clk`` at 8.51 ns in functional mode and 40 ns in shift.
Its budgets count from the mean clock arrival at the engine's registers,
2.38 ns at the slow corner in engine-signoff-7, where the skew of its port
registers was 47 ps against 0.5 ns.

=======================================  ======  ==========  ==========  ================  =====
Ports                                    Mode    Input (ns)  Output      Driver            Load
                                                 min, max    (ns) min,
                                                             max
=======================================  ======  ==========  ==========  ================  =====
``fwd_w0[37:0]``                         both    0, 4.3                  ``sg13g2_buf_4``
``ret_w0[34:0]``                         both                0, 4.3                        20 fF
``scan_in[5:0]``, ``scan_out[5:0]``      shift   0, 17.8     0, 17.8     ``sg13g2_buf_4``  20 fF
``scan_in[5:0]``, ``scan_out[5:0]``      func    0, 4.3      0, 4.3      ``sg13g2_buf_4``  20 fF
every other port                         both                            ``sg13g2_buf_4``  20 fF
=======================================  ======  ==========  ==========  ================  =====

======================================================  ===============================
Path                                                    Maximum delay (ns)
======================================================  ===============================
``fwd_wK`` to ``fwd_e(K-1)``, K = 1 to 3                1.2
``ret_eK`` to ``ret_w(K+1)``, K = 0 to 2                1.2
``rst_n`` to ``rst_n_thru``                             1.2
``scan_en`` to ``scan_en_thru``, ``test_mode`` to       1.2, in the implementation flow
``test_mode_thru``                                      only
``rst_n`` to every register                             4.3, no hold check
======================================================  ===============================

Constraints by mode
-------------------

The block is signed off in two modes, both written by the one constraints file
``flow/wcc/constraints.sdc`` with ``MODE`` set to ``func`` or ``shift``. The
implementation flow also runs it with ``scan_en`` and ``test_mode`` free, so
that one database closes both modes, but that form is not a sign-off mode and
is not handed off.

==================================  ================================  ================================
Constraint                          ``func``                          ``shift``
==================================  ================================  ================================
``clk``, ``hclk`` periods           8.51 ns, 20 ns                    40 ns, 40 ns
``test_mode``, ``scan_en``, at the  0, 0                              1, 1
ports and at every engine's pins
stream and AHB ports                budgets above                     held by the tester: maximum
                                                                      delay 8.51 ns, no hold check
scan ports                          static: maximum delay 8.51 ns,    12 ns budgets against the
                                    no hold check                     chain's clock
``clk`` to ``hclk``, both ways      maximum delay 8.51 ns, no hold    the same
                                    check
``rst_n``, ``hresetn``              8.51 ns to every register and     the same
                                    to each engine's ``rst_n``, no
                                    hold check
uncertainty, derating               0.25 ns setup, 0.05 ns hold;      the same
                                    5% early and late
==================================  ================================  ================================

Each exception carries its reason in the constraints file: the crossings are
bounded because the bridge and the registers meet only through synchronizers
under a four-phase handshake, the resets because they enter through their
synchronizers, and the ports that a mode holds static because the tester holds
them. In the engines, ``test_mode`` and ``scan_en`` are held at their pins as
well, because the engines' timing views pass them on without a constant.
top-signoff-11 counted 19 exceptions covering 5,968 endpoints.

For the chip, the views carry the flat constraints per mode and corner
(``wcc_flat_func_slow.sdc``, ``wcc_flat_func_fast.sdc``,
``wcc_flat_shift_slow.sdc``, ``wcc_flat_shift_fast.sdc``), each written after
the constraints were applied to the flat netlist at that corner. They differ
between corners, because the budgets refer to the register nearest the mean
clock arrival, and that register is another one at the fast corner. Each must
be read with the SPEF of its own corner. In the flat netlist the bound to each
engine's ``rst_n`` pin falls on a hierarchical pin, and OpenSTA warns that it
is not a valid endpoint (Warning 1551) and drops it. The bound to every
register still holds.

Views
-----

The views are written from the final databases of both levels by

::

   make views JOBS=4
   make views-check JOBS=4

``make views`` (``scripts/views.py``) writes them into ``build/views/``. No flow
stage runs, and a missing database, a failed session or a view that fails its
own check stops the step. ``make views-check`` (``scripts/read_views.py``)
then reads every view once as chip integration would. Both targets are part of
``make signoff``, after flat timing.

Block views:

==============================  =========================================  ==================================================
View                            File in ``build/views/``                   Written by
==============================  =========================================  ==================================================
layout                          ``wcc/wcc.gds``                            copy of the top's GDS, which holds the routed
                                                                           engine's layout
abstract                        ``wcc/wcc.lef``                            ``flow/block_abstract.tcl``, the abstract of the
                                                                           top's final database
timing, slow, typical, fast     ``wcc/wcc_slow.lib``, ``wcc_typ.lib``,     ``flow/block_views.tcl``, one corner a session
                                ``wcc_fast.lib``
flat netlist                    ``wcc/wcc_flat.v``                         the top's netlist followed by the engine's
flat constraints                ``wcc/wcc_flat_MODE_CORNER.sdc``           ``scripts/flat_timing.tcl``, written after the
                                                                           constraints are applied
parasitics                      ``spef/wcc_CORNER.spef``,                  copies of each level's extracted SPEF
                                ``spef/wcc_engine_CORNER.spef``,
                                ``spef/manifest.txt``
==============================  =========================================  ==================================================

Engine views:

==============================  =========================================  ==================================================
View                            File in ``build/views/``                   Written by
==============================  =========================================  ==================================================
abstract with antenna areas     ``wcc_engine/wcc_engine.lef``              ``flow/engine_antenna.py`` on the engine's final
                                                                           database and the flow's abstract
timing, slow, typical, fast     ``wcc_engine/wcc_engine_CORNER.lib``       copies of the flow's views (``flow/views.tcl``)
port budgets                    ``wcc_engine/wcc_engine_func.sdc``,        ``flow/engine_budgets.tcl`` on the routed engine
                                ``wcc_engine_shift.sdc``                   at the slow corner
==============================  =========================================  ==================================================

The layout holds the cell ``wcc`` with four placements of ``wcc_engine``, at
x = 1,612.16, 2,817.60, 4,023.04 and 5,228.48 um (clean-signoff-4 views).
``make views`` opens it in KLayout and fails unless ``wcc_engine`` is placed
exactly four times and holds cells and shapes.

The abstract in clean-signoff-4 views is 6,444 x 1,620 um. It has the 263
signal pins of the table above and the supply straps as ``VDD`` and ``VSS``
pins.

The timing views are written with the functional constraints, each engine's
view of the same corner and the extracted SPEF of that corner. ``test_mode``
is held low, since the reset bypass would otherwise give ``rst_n`` the shift
mode's setup check, and ``scan_en`` is left free, so that the scan ports keep
their arcs. The constraints' port drivers are left out, because the model
writer folds a driver into every arc. The views carry no derating and no
uncertainty, and the chip applies its own. Their checks include the block's
clock tree path, which each view also gives for ``clk`` and ``hclk``.

The flat netlist defines ``wcc`` and ``wcc_engine`` once each, and ``wcc``
places ``wcc_engine`` as ``u_engine0`` to ``u_engine3``. The manifest names the
SPEF of each instance at each corner: the top's file is read without a path,
and each engine instance reads the one engine file with
``read_spef -path u_engineN``.

The engine's abstract carries an ``ANTENNAGATEAREA`` on each of its 303 input
pins and an ``ANTENNADIFFAREA`` on each of its 299 output pins and on its
``clk`` input, taken from the routed engine (clean-signoff-4 views). The
budget constraints take the port delays at the engine's mean clock arrival,
name the reference register in each delay, and are compared by ``make views``
with the port budgets of the engine's sign-off configuration (170 port delays
in the two modes).

``make views-check`` reads the block's abstract and timing views in OpenROAD,
with the block placed in an empty wrapper design, and checks the size, that
every signal pin is on the west edge, the obstruction and supply layers, and a
setup and hold path into and out of the block at each corner. It reads the
engine's abstract with its antenna areas. It reads the flat netlist with its
constraints and every instance's SPEF in OpenSTA, in both modes at the slow
and fast corners, and the worst setup and hold must equal those of flat timing
within 1 ps. It then runs once more with one engine's SPEF missing from the
manifest, which must fail. In clean-signoff-4 views (``make views`` in 127 s,
``make views-check`` in 72 s, ``JOBS=4``) both passed, and the check failed
with the engine SPEF missing, as it must:

======  ======  ===============  ===================  ===============  ===================
Mode    Corner  Setup, views     Setup, flat timing   Hold, views      Hold, flat timing
                (ns)             clean-signoff-4      (ns)             clean-signoff-4
                                 (ns)                                  (ns)
======  ======  ===============  ===================  ===============  ===================
func    slow    +0.0085          +0.009               +0.1724          +0.172
func    fast    +2.6070          +2.607               +0.0541          +0.054
shift   slow    +0.5044          +0.504               +0.1725          +0.173
shift   fast    +5.3570          +5.357               +0.0541          +0.054
======  ======  ===============  ===================  ===============  ===================

On ideal clocks, with 3.4 ns input and 3.8 ns output delay, the block's slow
timing view gave a worst setup slack of +3.608 ns into the block and +0.494 ns
out of it in clean-signoff-4 views. These rest on the timing model and are estimates.

What was not verified
---------------------

- The block's timing views cover functional mode only. They carry no derating,
  no uncertainty and no power, and their slacks are estimates. Shift mode is
  timed only in the flat netlist.
- The block's abstract carries no antenna data, and no view carries the
  partial metal areas of the wires inside the engine. No chip router has
  reached the block's pins through this abstract.
- The GDS has not been checked in a chip context. DRC and LVS are clean on the
  block alone (top-signoff-11), and no chip that places it was run. The probe
  of the kit's antenna deck without diode credit, which is stricter than
  sign-off's antenna check, marks 32 markers on 8 gate polygons of
  clean-signoff-4's GDS, all in the top region, the worst at a summed ratio of
  209.2 against 200. On the GDS of release 1.0 (clean-release-1) it marks the
  same 32 markers.
- The IR drop figures take the supply pins as ideal along their length. Feeding
  the straps from their ends was estimated by hand, not run.
- The top's sign-off timing rests on the engine's abstract and timing views,
  and its power of 282.1 mW on the engine's own workload run (typical corner).
  Flat timing (clean-signoff-4) is the check across both levels.
- No capture cycle is timed and no test pattern was generated. The scan flush
  checks shift alone.
- The ports were timed with ``sg13g2_buf_2`` or ``sg13g2_buf_4`` drivers and
  20 fF loads, not with the chip's drivers and wires.
- The top's starting utilization is 50.9% against the 52% goal, and this is
  the one open item of the block.

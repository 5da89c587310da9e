Engine size and FFT_WIDTH
=========================

The requirements plan the engine at 19,000 cells with ``FFT_WIDTH`` 18 and
accept 16 to 20. The datapath alone was synthesized at each width (Yosys 0.69,
``synth -booth``, ``abc -D 8510``, slow 1.08 V 125 C library, SRAMs as black
boxes):

============  ===========  ========
FFT_WIDTH     Datapath     Engine
============  ===========  ========
16            30,003       not run whole
18            32,180       39,034
20            34,245       not run
============  ===========  ========

The engine figure at 18 is the whole engine with the engine shell (2,114
cells). Every width is well above the estimate, and 16 comes nearest, so the
RTL sets ``FFT_WIDTH`` to 16. The multipliers that the stage-by-stage rounding
of the specification needs are most of the area: the stage 1 and stage 2
rotators are about 6,300 cells each, the filter multiply about 4,500, the phase
unit 3,700, the interpolation 3,100 and the stage 3 rotator 2,900.

After the timing work of engine_place_timing.rst (pipelining and
carry-lookahead adders) the engine synthesizes to 39,828 cells and 648,000
um2 at 16, with 6,075 flip-flops. The locked limit plans 38,000 cells, and the
synthesized count stays within the 1.5 times that sign-off allows.

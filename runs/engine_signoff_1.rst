Engine sign-off, routed
=======================

``engine-signoff-1`` is the first full ``signoff run`` of the engine built by
the committed flow: the netlist of commit ``2be2ce2``, routed with the flow
scripts of commit ``5d6cb6a`` (clock tree with SRAM taps, hold repair with the
scan enable tree, global route with 30 repair passes, detailed route with two
antenna rounds, fill, GDS). It ran in 62 minutes on four threads. The route
took 51 minutes on eight.

===============  ======  ==================================================================
Check            Result  Figure and cause
===============  ======  ==================================================================
structure,       pass    the routed netlist equals the synthesis netlist; no antenna, DRC or
equiv, antenna,          LVS error; static IR drop within 1.5%
drc, lvs, ir
slack            fail    setup -2.780 ns at the slow corner in functional mode, 53 of
                         12,052 endpoints (TNS -45.67 ns), all in the interpolation's
                         product from ``entry_cos``/``entry_sin`` to ``cos_low``/``sin_low``;
                         hold +0.054 ns
electrical       fail    slew up to 3.74 ns (limit 2.507) on 47 pins of the same paths;
                         SRAM read data loads up to 162.7 fF (limit 64) on 23 pins of the
                         table and tile A; 40 ``ret_w0`` ports driven with no buffer
clocks           fail    clock slew 277 ps (limit 150) at two ``entry_cos`` registers, typical
                         corner
gatesim          fail    from one of three random starts (seed 2), QUAD register 0x100 reads
                         ``077d4aa9`` after reset, on the synthesis and the routed netlist
rtl              fail    743 of 5,020 registers differ from the RTL and 969 RTL registers
                         have no partner; the routed netlist equals the synthesis netlist
record           error   runs/signoff.csv had no engine row
others           pass    lock, design, size, crossings, placement, grid, parasitics,
                         corners, routing, bench, exceptions, constrained, sdc, coverage,
                         macros, power (61.1 mW), mutants
===============  ======  ==================================================================

Cause of the setup and slew misses
----------------------------------

The interpolation sits below the table SRAM (256x32, pins on its south edge
at y = 1,214 um). Its nets are short when placed, but the global router takes
some of them around the SRAM: ``net8381`` has 340 um between its pins and
1,987 um of global route, and ``entry_sin[0]`` 1,296 um. The placement
estimate sees none of this (-0.29 ns after the clock tree), and global-route
repair recovers -3.77 ns to -0.70 ns with 573 resized cells and 569 buffers.
The detailed route keeps the detours.

A first change on the routed database (flow/eco.tcl: slew, capacitance and
setup repair against the extracted wires, then routing of the touched nets)
reached -1.31 ns in the repair's own estimate, but its detailed route stopped
with DRT-1010 (non-orthogonal wires on nets with SRAM or port pins). A second
run also removed the wires of every net on an SRAM pin or a port (1,993 nets in
all); its detailed route stood at 191,221 violations at 70% of the first pass
and was stopped. The script is not part of the flow yet.

Before and after
----------------

=================================  ================  ==================
Figure                             engine-signoff-0  engine-signoff-1
=================================  ================  ==================
Setup, slow corner                 -2.40 ns          -2.78 ns
Failing setup endpoints            21                53
SRAM read data load, worst         136 fF            162.7 fF
Clock slew, worst (typical)        249 ps            277 ps
Equivalence to synthesis           fail              pass
LVS                                fail              pass
Antenna                            fail              pass
=================================  ================  ==================

Top clock tree and first global route
=====================================

``top-cts-1`` built the top's clock structure (flow/wcc/clock.tcl) on the top
placed at the RTL of commit ``2be2ce2``, with the routed engine's views of
commit ``0f2e1b7`` and the flow of commit ``9202658``. ``top-grt-0`` and
``top-grt-1`` are the global routes that followed. Neither finished.

Clock structure
---------------

Every engine branch has eight ``sg13g2_buf_16`` stages: one beside its root
gate, up to three beside the gate for the channels it does not cross, four in
the top region at most 500 um apart and one in each channel. With the branches
estimated on TopMetal2, the engine pins see the edge 38 ps apart::

    engine view insertion: 2.12672 ns slow, 1.07552 ns fast
    engine pin arrivals: 1.196 1.234 1.271 1.310 ns slow with TopMetal2 branches,
                         1.190 1.567 1.943 2.319 ns with the flow's clock wire
    top delay stages: 2, stages added to each engine branch: 0
    top register arrival: 3.307 ns slow against 3.379 for the engines' registers

The flow's clock wire (Metal-level resistance) would have put the four pins
1.13 ns apart and is kept only for the top's own trees. The first engine views
were timed without wires (insertion 1.32 ns) until views.tcl read the SPEF back.
A first balance that sized the branch padding from one stage overshot by 0.67 ns
and now adds one stage at a time.

After the tree, setup at the slow corner was -0.026 ns with estimated wires.
Hold repair in the free flow mode left one endpoint at -0.343 ns, a scan input
(``SCD``) of a blend FIFO register fed from ``scan_in[25]``.

Global route
------------

Neither global route converged. With the engine's layer adjustments (0.65 on
Metal2, 0.5 on Metal3) the router was still in its 28th extra iteration after
45 minutes, and with 0.3 and 0.25 in its 15th after 30. Two iterations with
congestion allowed left 7,507 overflowing global cells, nearly all in the top
region between x = 400 and 1,400 um and mostly horizontal:

===================  ===================  ================
Region (200 um)      Direction            Overflow, summed
===================  ===================  ================
x 1,000, y 400       horizontal           987
x 1,000, y 200       horizontal           900
x 1,000, y 600       horizontal           775
x 1,000, y 1,000     horizontal           690
x 800, y 0           horizontal           583
===================  ===================  ================

The blend SRAMs stand upright, so their Metal4 supply pins run along x, and
the SRAM grid joins each of them to every TopMetal1 strap (25 um apart). Under
SRAM 0 alone that puts 956 via stacks through Metal5, in rows across the whole
macro, so a horizontal Metal5 track over an SRAM column is blocked wherever a
supply pin row lies. Every net between the west strip and engine 0 (stream,
dispatch, collect and blend) has to cross two SRAM columns, on what is left of
Metal5, on TopMetal2 between its straps, or through the 27 um channel at mid
height. The top needs a floorplan in which the SRAM columns leave horizontal
routing free, for example SRAMs lying flat with Metal5 straps in their macro
grid, as the engine has.

Rebuilt at the QUAD reset fix
-----------------------------

The top rebuilt from synthesis at commit ``9202658`` (``top-place-3``,
``top-cts-2``) placed far worse: -4.235 ns at placement against -0.065 ns in
``top-place-2``. The worst paths are lane 1 of the blend, whose product cells
stand about 1 mm apart with single loads of 0.21 pF between them::

    0.212    0.634    0.915    4.583 ^ u_blend.g_lane[1].u_lane.row_product_..._or3_1_X/X (sg13g2_or3_2)
    0.215    2.763    2.070    7.324 ^ u_blend.g_lane[1].u_lane.row_product_..._xor2_1_X/X (sg13g2_xor2_1)
                                    -4.235   slack (VIOLATED)

The RTL change is two gate enables, so the seeded global placement of the top is
not stable against small netlist changes. After the tree the top's registers
see the edge at 4.043 ns against 4.047 ns for the engines' registers, with
seven stages added to every engine branch; setup is -4.345 ns, and hold repair
in the flow mode added 6,068 buffers and left -1.181 ns on scan enable pins.

Not run: detailed routing, fill, GDS and sign-off of the top.

Floorplan and clocking
======================

The block is a strip along the die edge with every port on its west edge. From
west to east it holds the top region, four engines in a row with a 40 um
channel after each of the first three, and a 40 um strip at the east end for
tie cells. Each engine is a hardened copy of ``wcc_engine``, full height, in
the same orientation, so its feedthrough slots line up across every channel.

=====================  =====================  ================================
Object                 Size (um)              Lower left (um)
=====================  =====================  ================================
block ``wcc``          6,293.8 x 1,620        0, 0
top region             1,451.8 x 1,595.2      10.1, 11.3
engine ``u_engineK``   1,165.4 x 1,595.2      1,461.9 + 1,205.4 K, 11.3
channel                40 x 1,595.2           east of engines 0 to 2
east strip             40 x 1,595.2           east of engine 3
=====================  =====================  ================================

The scripts that build this floorplan are ``flow/wcc_engine/floorplan.tcl`` and
``flow/wcc/floorplan.tcl``, and their sizes are set in each level's
``settings.tcl``. ``flow/check_floorplan.tcl`` holds every placed level to the
figures in this document.

Outline
-------

Each level's outline follows from its synthesized netlist after scan
replacement, at a starting utilization of 52%, taken as standard-cell area over
the row area (core minus macros, blocks and their keep-outs).

=====================================  ===============  ===============
Figure                                 Engine           Top
=====================================  ===============  ===============
synthesized cells                      37,121           23,030
flip-flops, all replaced by scan       6,075            5,764
cell area after scan (um2)             712,560          560,978
row area needed at 52% (um2)           1,370,308        1,078,800
row area of the floorplan (um2)        1,369,212        1,079,978
starting utilization                   52.0%            51.9%
=====================================  ===============  ===============

A scan flip-flop (``sg13g2_sdfrbpq_1``, 63.5 um2) is 14.5 um2 larger than the
plain one, so scan replacement adds 14% to the engine's cell area. Every
flip-flop of the kit has a reset pin, so a register without reset gets a tie
cell on its ``RESET_B`` at placement: 5,407 ties in the engine and 5,255 at the
top, about 6% of the cell area. The tree, timing repair and hold buffers add
to this later, which the starting figure leaves room for.

The height is set by the top region. Its blend SRAMs stand upright in two rows,
north and south, each 784.48 um long, so the core must be at least
2 x 784.48 = 1,569 um tall. It is made 422 rows of 3.78 um, 1,595.2 um, which
leaves 26 um between the two rows of SRAMs, and with the margins the block is
1,620 um tall. Each engine takes the full core height.

The engine's width then follows from its area. Its core is 1,572.5 um tall and
holds the rows, the three SRAMs and their keep-outs (431,720 um2 that carry
no rows), so it is (1,370,308 + 431,720) / 1,572.5 = 1,146.0 um wide, and
1,165.4 um with the margins, rounded to the cell site. The top region's width is found the same
way. The channels and the east strip belong to the top and hold
4 x 39.8 x 1,595.2 = 254,200 um2 of rows, which leaves 824,600 um2 for the top
region. Each of its two SRAM pair columns keeps rows only in the middle 80 um of
its 542.7 um pitch, so the columns take 2 x 462.7 x 1,595.2 = 1,476,200 um2
without rows, and the region is (824,600 + 1,476,200) / 1,595.2 = 1,442 um wide,
1,451.8 um as built. The block's length is the sum of the top region, the
engines, the channels and the margins.

The outline comes to 3.89:1 rather than the 4:1 that the requirements ask for.
A 4:1 strip at 1,620 um height would be 6,480 um long, and the extra 186 um of
top region would bring the top to 41% starting utilization. A lower strip needs
the blend SRAMs arranged so that no column holds two of them, which needs a top
region at least three pair columns (1,628 um) wide.

Engine
------

The engine's data enters and leaves on its west edge, and its two tile SRAMs
face the logic from the north and south edges:

====================  ============================  ===========  ==============
Instance              Master                        Orientation  Place
====================  ============================  ===========  ==============
``u_tile_a.u_macro``  RM_IHPSG13_1P_512x64_c2_bm    R0           north edge,
                      _bist                                      centered, pins
                                                                 south
``u_tile_b.u_macro``  RM_IHPSG13_1P_512x64_c2_bm    MX           south edge,
                      _bist                                      centered, pins
                                                                 north
``u_table.u_macro``   RM_IHPSG13_1P_256x32_c2_bm    R0           under A at the
                      _bist                                      east edge, pins
                                                                 south
====================  ============================  ===========  ==============

The table SRAM sits 60 um below SRAM A, and that channel is a hard placement
blockage, so A's pins above the table can be routed out to the west. Rows end
20 um short of every SRAM. The SRAMs are found by their master names and told
apart by instance name, A before B.

The logic band between the SRAMs runs from y = 223 um to y = 1,194 um. The
read capture registers sit along the SRAMs' pin edges, and the FFT, phase
recurrence and interpolation fill the middle of the band.

Slot pins
~~~~~~~~~

The slot pins are stacked in a corridor about mid-height of the engine, from
y = 633 um to y = 962 um, on Metal3 at a pitch of 0.84 um with 3.36 um between
groups. From south to north:

==========================  ==========================  =========
West edge                   East edge                   Pins
==========================  ==========================  =========
``ret_w3``                                              41
``ret_w2``                  ``ret_e2``                  41
``ret_w1``                  ``ret_e1``                  41
``ret_w0``, ``scan_out``    ``ret_e0``                  41
``clk``                                                 1
``rst_n``                   ``rst_n_thru``              1
``scan_en``                 ``scan_en_thru``            1
``test_mode``               ``test_mode_thru``          1
``fwd_w0``, ``scan_in``     ``fwd_e0``                  44
``fwd_w1``                  ``fwd_e1``                  44
``fwd_w2``                  ``fwd_e2``                  44
``fwd_w3``                                              44
==========================  ==========================  =========

Bits rise with y inside each group. Each east pin has exactly the y of the west
pin of the same slot number, so a slot crosses each channel as a straight wire.
Inside the engine every feedthrough moves by one slot, about 38 um north or
south, on its way across.

Power grid
~~~~~~~~~~

The engine's grid uses Metal5 and TopMetal1, and its supply pins are the
TopMetal1 straps.

=====================  ============  ==========  ===========================
Layer                  Width (um)    Pitch (um)  Use
=====================  ============  ==========  ===========================
Metal1                 0.44          3.78        cell rails
TopMetal1              4.0           75.6        upright straps and pins
Metal5 (over SRAMs)    2.2           20          straps across the SRAMs
=====================  ============  ==========  ===========================

The rails drop straight from the TopMetal1 straps. Metal5 runs along the rows,
parallel to the rails, so it serves only over the SRAMs, whose supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4 and are out of reach
of the cell grid.

Top region
----------

The top region is 1,451.8 um wide. Its eight blend SRAMs are turned 90 degrees
and stand in facing pairs, with each pair's pins towards a 120 um channel that
holds the blend logic of that pair. Two pair columns stand side by side, each
with one pair at the north edge and one at the south edge:

====================  ==================  ===========  ======
``g_sram`` index      Column              Orientation  Pins
====================  ==================  ===========  ======
0, 2                  west pair, west     R90          east
1, 3                  west pair, east     R270         west
4, 6                  east pair, west     R90          east
5, 7                  east pair, east     R270         west
====================  ==================  ===========  ======

SRAMs 0, 1, 4 and 5 form the south row, and 2, 3, 6 and 7 the north row. A 200
um strip at the west edge holds the stream and AHB interface logic next to the
ports, and the strip of about 190 um between the east pair column and engine 0
holds the dispatcher, collector and the stations. A hard blockage keeps a 20 um
halo clear around each SRAM, and the engines' channels keep their rows for tie
cells and repeaters. The top's cells are placed inside a fence made of the top
region, the channels and the east strip, because the placer can't move a cell
out of an engine once its initial placement has dropped it there.

Every top port is on the west edge, on Metal3 at a 0.84 um pitch, grouped by
interface from south to north: AHB outputs, AHB inputs, ``hclk`` and
``hresetn``, output stream, ``clk`` and ``rst_n``, input stream, ``test_mode``
and ``scan_en``, and the scan ports.

The top's grid uses TopMetal1 and TopMetal2, with its supply pins on
TopMetal2. The TopMetal1 pitch is a sixteenth of the engine pitch
(1,205.44 / 16 = 75.34 um), placed so that one VDD and one VSS strap, 4 um wide
and 4 um apart, fall in every channel and in the east strip. The TopMetal2
straps (5 um at 75.6 um) run on over the engines and drop onto their TopMetal1
pins. The upright SRAMs have their Metal4 supply pins along x, so TopMetal1
straps at a 25 um pitch cross them.

Layers
------

============  =========================  ==================  ===============
Level         Signals                    Grid                Supply pins
============  =========================  ==================  ===============
engine        Metal1 to Metal5           Metal5, TopMetal1   TopMetal1
top           Metal1 to TopMetal2        TopMetal1,          TopMetal2
                                         TopMetal2
============  =========================  ==================  ===============

The engine's abstract closes Metal1 to Metal5 over the whole block, and leaves
TopMetal1 open except for the supply straps, so the top's grid can reach them.
TopMetal2 stays free over the engines for the top's clock branches and grid.

Clocking
--------

The core clock ``clk`` and the fabric clock ``hclk`` enter on the west edge,
beside the stream and AHB ports. The root clock gates of the four engines and
of the coefficient unit, collector and blend unit (``u_gate_*``,
``sg13g2_slgcp_1``) sit beside the clock entry. Each engine branch runs east
on TopMetal2 over the engines in front of it, with repeaters only in the top
region and the channels, and enters its engine at ``clk`` in the middle of the
slot corridor. The top's tree balances the four engine clock pins using the
insertion delay in the engines' timing views.

The SRAM clock pins are tapped from the tree about 0.8 ns ahead of the
registers, because a 512x64 SRAM needs about 1.0 ns of hold on its inputs and
its read takes 6.45 ns of the 8.51 ns period.

``hclk`` clocks only the AHB bridge in the west strip. The core and fabric
domains meet only through the two-flop synchronizers of the bridge's
handshake, and each crossing is bounded by one core period (8.51 ns) in the
constraints, with no hold relation.

Scan chains
-----------

Every flip-flop is replaced by its scan twin before the power grid is built,
and the chains are stitched at the same step, split by clock domain and cut
into equal lengths in name order. The scan enable of every flip-flop joins
``scan_en``. No chain ends on a synchronizer's first stage.

=========  ==========  ==========  ===========================
Level      Chains      Clock       Flip-flops a chain
=========  ==========  ==========  ===========================
engine     0 to 5      ``clk``     1,013 (1,010 in chain 5)
top        24 to 28    ``clk``     1,135 (1,134 in chain 28)
top        29          ``hclk``    90
=========  ==========  ==========  ===========================

The engine's six chains hold 6,075 flip-flops and the top's five core chains
5,674, so both exceed the 1,000 flip-flops a chain that the scan target allows.
Seven chains in the engine (868 each) and six core chains at the top (946 each)
would meet it, at the cost of one more scan port pair per engine slot and at
the top.

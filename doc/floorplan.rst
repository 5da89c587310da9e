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
block ``wcc``          6,444 x 1,620          0, 0
top region             1,602.1 x 1,595.2      10.1, 11.3
engine ``u_engineK``   1,165.4 x 1,595.2      1,612.2 + 1,205.4 K, 11.3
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
synthesized cells                      39,395           24,252
flip-flops, all replaced by scan       5,945            5,892
cell area after scan (um2)             726,201          577,538
row area needed at 52% (um2)           1,396,540        1,110,650
row area of the floorplan (um2)        1,368,906        1,133,925
starting utilization                   53.0%            50.9%
=====================================  ===============  ===============

The engine's outline was set from its first synthesis (712,560 um2 after scan,
52.0%) and kept when the timing work of the RTL added cells. The top's row
area counts only the top region, as explained below. ``flow/check_floorplan.tcl``
measures both figures and holds them within 2 points of 52%. The top starts
1.1 points below 52%, for the reasons given below.

A scan flip-flop (``sg13g2_sdfrbpq_1``, 63.5 um2) is 14.5 um2 larger than the
plain one, so scan replacement adds 14% to the engine's cell area. Every
flip-flop of the kit has a reset pin, so a register without reset gets a tie
cell on its ``RESET_B`` at placement: 5,407 ties in the engine and 5,255 at the
top, about 6% of the cell area. The tree, timing repair and hold buffers add
to this later, which the starting figure leaves room for.

The core is 422 rows of 3.78 um, 1,595.2 um tall, which first came from two
rows of upright blend SRAMs (2 x 784.48 um). The SRAMs now lie flat, and the
height is kept, since the engine's outline was built on it. With the margins
the block is 1,620 um tall. Each engine takes the full core height.

The engine's width then follows from its area. Its core is 1,572.5 um tall and
holds the rows, the three SRAMs and their keep-outs (431,720 um2 that carry
no rows), so it is (1,370,308 + 431,720) / 1,572.5 = 1,146.0 um wide, and
1,165.4 um with the margins, rounded to the cell site.

The block is a strip 1,620 um tall, and its length is held to the outline goal
of at most 10,440,000 um2, so it is at most 6,444.4 um long. At 6,444 um the
top region takes what the engines, the channels, the east strip and the margins
leave: 6,444 - 20 - 4 x 1,165.44 - 4 x 40 rounds to 1,602.1 um on the cell
site. Its two flat SRAM columns take 2 x 784.48 = 1,569.0 um of that, so the
east column stands 4.8 um short of engine 0 and the columns are 28.2 um apart.
Both gaps carry no rows. The region then holds 1,133,900 um2 of rows and the top
starts at 50.9% (50.7% with the netlist of the trials below), within the
floorplan check's 2 points but below 52%.

Three floorplans of this outline were built to 52% and judged at placement and
global route against the chosen one, all on the same netlist (runs
top-grt-11 to top-grt-14):

=====================================  =========  ==================================
Floorplan                              Start      Result
=====================================  =========  ==================================
column gaps of 20 and 13 um, 30 um     52.0%      global route ends with one
keep-out between the inner SRAMs                  overflow in the corner between
and the band                                      the east column and engine 0,
                                                  after 50 extra iterations that
                                                  lengthen the route by 12%
column gap 28.2 um, gap of 4.8 um at   52.2%      global route converges after 49
engine 0, 30 um keep-out to the band              extra iterations with 15% more
                                                  wire, and the first repair round
                                                  stops on GRT-0229 at -8.1 ns
as above, 30 um keep-out behind the    52.2%      detailed placement fails
inner SRAMs and 20 um to the band                 (DPL-0036): the 10 um of rows
                                                  left in each pin channel can't
                                                  hold the edge SRAMs' captures and
                                                  input drivers
column gap 28.2 um, gap of 4.8 um at   50.7%      global route converges with no
engine 0, 20 um keep-outs (chosen)                overflow, setup -0.076 ns and
                                                  hold +0.090 ns after repair
=====================================  =========  ==================================

The top's logic sits in the band between the SRAM halves, and at 52% the band
is too full to route. The pin channels hold only their SRAMs' captures and
drivers and can't give up rows. A narrower region is not possible either, as
the SRAM columns fill it, so about 51% is the highest start this outline allows.

The channels and the east strip hold another 254,200 um2 of rows, but they are
40 um wide and sit next to the engines' slot pins, so they serve the engines'
ties and repeaters and take no share of the top's logic. A first floorplan that
counted them and made the block 6,293.8 um long left the top region 824,600 um2
of rows for about 630,000 um2 of cells, ties and repair buffers, and its global
placement spread the top's cells over engine 0 instead.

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
``u_table.u_macro``   RM_IHPSG13_1P_256x32_c2_bm    R0           under the east
                      _bist                                      end of A, pins
                                                                 south
====================  ============================  ===========  ==============

The table SRAM sits 60 um below SRAM A, with its east edge at the east edge of
A (x = 558.2 um to 974.9 um). The channel between them is a hard placement
blockage that is open at both ends, so A's pins above the table are routed out
to the west or to the east. Rows end 20 um short of every SRAM. The SRAMs are
found by their master names and told apart by instance name, A before B.

The table must not reach past A. The engine routes signals on Metal1 to Metal5,
the SRAMs block Metal1 to Metal4 and Metal5 runs only along the rows, so no
wire crosses an SRAM from north to south. A table at the east edge of the core
closed the corner east of A on its south side, and the placer filled that
corner with a quarter of the interpolation and the table's capture registers.
Their nets went round the table through the channel (1,987 um of route for
340 um between pins), which cost 2.8 ns of setup and broke the slew and the
SRAM output load limits. With the table under A, the corner is open to the
logic band below it.

The logic band between the SRAMs runs from y = 223 um to y = 1,194 um. The FFT,
phase recurrence and interpolation fill the middle of the band and the column
east of the table.

Every SRAM read output is captured by a register with no logic between, and
the floorplan script places these 160 registers in the nearest free rows and
fixes them before global placement. Placed freely, they followed their loads
towards the middle of the engine, and the read data nets reached 163 fF
against the SRAMs' 64 fF output limit. The captures of B and of the table sit
within 30 um of their pins. Those of A's pins above the table sit at the two
ends of the channel, at most 270 um of route from their pins. A's inputs above
the table (data, address and controls) are driven across the channel by an
``sg13g2_buf_4`` fixed at the same ends, because a gate driving that wire broke
the SRAM's input slew limit of 0.6 ns.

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

Every port except ``clk`` meets exactly one ``sg13g2_buf_4`` beside its pin, so
the top sees one buffer input (3.5 fF) on each pin and drives no internal net.
A feedthrough passes through the buffer at its input pin, one repeater of the
same cell in the middle of the engine and the buffer at its output pin. Along
the strip, with the channels counted, the repeaters stand about 400 um apart.
The buffers go in after the scan chains are stitched by location, because
stitching moves the scan ports. Each output is loaded with 20 fF in the
constraints, which covers the next engine's port buffer and 40 um of Metal3
across the channel (about 13 fF).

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

The top region is 1,602.1 um wide. Its eight blend SRAMs lie flat in two
columns, 28.2 um apart, the west one at the west edge of the core and the east
one 4.8 um short of engine 0, two deep along the north and south edges. Every SRAM in the north half has its pins to the south, and
every SRAM in the south half to the north. The inner SRAMs face the band
between the halves, and the edge SRAMs face a 60 um pin channel behind the
inner ones, which holds their read capture registers in the 20 um left between
the keep-outs:

====================  =============  ===========  ======  ==================
``g_sram`` index      Column         Orientation  Pins    Place
====================  =============  ===========  ======  ==================
0, 2                  west, east     R0           south   north edge
1, 3                  west, east     R0           south   north, inner
4, 6                  west, east     MX           north   south edge
5, 7                  west, east     MX           north   south, inner
====================  =============  ===========  ======  ==================

The band, from y = 474 um to y = 1,144 um, is free of macros. It holds the
stream, AHB, dispatch, collect, station and blend logic, and every route from
the ports to engine 0. Only the edge SRAMs' nets cross an SRAM, on TopMetal1,
or pass the column ends. An earlier floorplan stood the SRAMs upright in two
pair columns that spanned almost the full height. Their Metal4 supply pins then
ran along x, and the via stacks from the SRAM grid closed horizontal Metal5
over both columns, so the global route of every net between the west edge and
the engines overflowed (runs/top_clock_route_0.rst). A first flat arrangement
turned the inner SRAMs to face the edge ones across a shared channel, and the
nets of all four SRAMs of a column then had to cross the inner ones, which
overflowed Metal2, Metal4 and TopMetal1 over them.

The 512 read capture registers are fixed before global placement in the
nearest free rows on their SRAM's pin side, at most 28.5 um from their pins
(``flow/wcc/sram_cells.tcl``). Left to the placer, the captures of the edge
SRAMs followed their loads into the band, the read data nets crossed the inner
SRAMs, and the capture paths missed setup by 3.1 ns after global routing.

The cell that alone drives an SRAM input (the 64 write data multiplexers, the
address, write and enable registers and the read enable inverter, 76 per SRAM
and 608 in all) is fixed the same way for global placement. An inner SRAM's
drivers stand in the nearest free rows on its pin side, in the band. An edge
SRAM's drivers stand in front of the inner SRAM, in the band too, at their
pins' x, so that one output net per pin crosses the inner SRAM: beside their
pins, in the channel, both data inputs of each write data multiplexer crossed
it, and 229 nets crossed inner SRAM 1 in clean-signoff-5, whose detailed
route ended with 19 shorts over SRAMs 1 and 3 (runs/clean_signoff_5.rst).
Upright routes over an SRAM have TopMetal1 alone, about 190 free tracks over
the 784.5 um of an SRAM beside the core grid's straps; with the edge drivers in
front, 143 nets cross each inner SRAM on the placed database. Ties and the
clock gate serve many pins and are left to the flow.
Left to the placer in clean-release-2, 28 write data multiplexers of inner SRAM
3 stood in the pin channel of edge SRAM 2, on the far side of SRAM 3 from their
own pins: their nets could cross SRAM 3 only on TopMetal1, the first global
route took them round the column (1.1 pF on one, -89.2 ns), and the full route
after the first repair round failed on congestion over blend SRAM 6
(runs/release_2.rst).

A hard blockage keeps a 20 um halo clear above and below each SRAM and spans
its column's gap at either side, and the engines' channels keep their rows for
tie cells and repeaters. Global placement starts
every top cell at a spot in the top region given by a hash of its name and
skips the initial placement, because the placer can't move a cell out of an
engine once its initial placement has dropped it there, and its fence regions
were not kept. With a hash in place of a random sequence, a small netlist
change leaves the other cells' starts where they were. Repair buffers that land
on an engine are moved to the engine's nearer side edge before legalization.

Every top port is on the west edge, on Metal3 at a 0.84 um pitch, grouped by
interface from south to north: AHB outputs, AHB inputs, ``hclk`` and
``hresetn``, output stream, ``clk`` and ``rst_n``, input stream, ``test_mode``
and ``scan_en``, and the scan ports.

The top's grid uses TopMetal1 and TopMetal2, with its supply pins on
TopMetal2. The TopMetal1 pitch is a sixteenth of the engine pitch
(1,205.44 / 16 = 75.34 um), placed so that one VDD and one VSS strap, 4 um wide
and 4 um apart, fall in every channel and in the east strip. The TopMetal2
straps (5 um at 75.6 um) run on over the engines and drop onto their TopMetal1
pins. The SRAMs' supply pins run upright on Metal4, so Metal5 straps
(2.2 um at a 20 um pitch) cross each SRAM and take the TopMetal1 straps above,
as in the engine.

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

IR drop across the levels
-------------------------

An engine's static drop adds to the drop of the top's grid at the engine's
supply pins, so the 3% per rail of the requirements is split between the
levels: at most 1.5% in the engine and 1.5% in the top (``ir_drop_pct`` in
each level's limits file). Each level's sign-off run holds its own share, and
the sum is taken here from the two runs.

The engine's run feeds each rail at its 15 TopMetal1 pin straps as ideal
supplies. At the top, each of the 21 TopMetal2 straps of a rail crosses the
engine's 15 pin straps of that rail with a TopVia2 array (``engine`` grid of
``flow/wcc/pdn.tcl``), so the database of top-eco-2 holds 315 arrays per rail
on every engine. The top's run feeds each rail over its 21 TopMetal2 pin
straps and gives every engine instance the 61.24 mW of the engine's own
workload run as its load. The engine's Liberty views carry no leakage or
internal power, so that figure comes from the engine's run and not from the
views. The solver draws each engine's load from its pin straps at mid-height
(y = 808.92 um). In top-signoff-8, 51.04 mA per engine and rail (61.24 mW at
1.2 V) passes from TopMetal2 through the arrays over that engine and along its
TopMetal1 pins, and 245 mW of the top's 280.6 mW is drawn by the four engines.

=====  ===========================  =============================  =================
Rail   Engine, engine-signoff-5     Top, top-signoff-8             Both levels
=====  ===========================  =============================  =================
VDD    0.784 mV (0.065%),           0.824 mV (0.069%),             1.608 mV (0.134%)
       register by the west pins    pins of ``u_engine3``
       (18.3, 801.9)                (5,861.6, 808.9)
VSS    0.957 mV (0.080%),           0.944 mV (0.079%),             1.901 mV (0.158%)
       ``clkload250``               ``clk_top_root``
       (536.6, 1,213.1)             (838.3, 872.8), 0.843 mV at
                                    the engines' pins
=====  ===========================  =============================  =================

The same analysis on this round's levels, whose engines draw 61.49 mW each
(engine-signoff-7 and top-signoff-11, the 6,444 um outline):

=====  ===========================  =============================  =================
Rail   Engine, engine-signoff-7     Top, top-signoff-11            Both levels
=====  ===========================  =============================  =================
VDD    0.884 mV (0.074%),           1.04 mV (0.087%),              1.92 mV (0.160%)
       ``clkload46``                ``clkload185``
VSS    1.16 mV (0.097%),            0.94 mV (0.078%),              2.10 mV (0.175%)
       ``clkload249``               ``clk_delay_3``
=====  ===========================  =============================  =================

The sum adds each level's worst point wherever it lies, so it bounds the drop
at every cell of an engine. Both rails stay below 0.18% of the 3% (36 mV)
budget, and each level below 0.1% of its 1.5%. The four engines see the same
drop at their pins to within 1 uV, because every TopMetal2 strap runs the full
length of the block.

Both runs take the supply pins as ideal over their whole length. The top's pins
are its TopMetal2 straps, 6,460 um long, so these figures hold when the chip's
grid meets every strap along its length. A strap fed only at its two ends has
18.7 ohm between them (0.0145 ohm per square at 5 um), and with the block's
234 mA spread evenly over 21 straps it would drop about 26 mV (2.2%) in the
middle. Fed from the west end alone it would drop about 104 mV (8.7%).

Clocking
--------

The core clock ``clk`` and the fabric clock ``hclk`` enter on the west edge,
beside the stream and AHB ports. The root clock gates of the four engines and
of the coefficient unit, collector and blend unit (``u_gate_*``,
``sg13g2_slgcp_1``) stand in one column beside the clock entry. Each engine
branch runs east on TopMetal2 over the engines in front of it, with repeaters
only in the top region and the channels, and enters its engine at ``clk`` in
the middle of the slot corridor. The top's tree balances the four engine clock
pins using the insertion delay in the engines' timing views.

The clock structure of the top is built by script (flow/wcc/clock.tcl) before
the clock tree tool runs:

- Every branch leaves its gate on an ``sg13g2_buf_16`` repeater, has repeaters
  at most 500 um apart in the top region and one in the middle of each channel
  it crosses. A branch that crosses fewer channels takes its missing stages
  beside its gate, so every branch has eight stages.
- The tree tool builds trees only for the top's own nets: the core clock's
  registers behind a root buffer beside the entry, the fabric clock and every
  gated net that is not an engine branch.
- The top's registers must see the clock edge when the engines' registers do,
  at the engine pin's arrival plus the engine view's insertion delay. Delay
  stages (``sg13g2_buf_4``) go in ahead of the top's root buffer and the top
  units' gates while the top is early, and equal stages go in beside every
  engine gate while the engines are early. The branch arrivals are estimated
  with TopMetal2 wire, the tree's with the flow's clock wire.
- The tree tool balances a gated subtree against the others only coarsely, so
  each of the four subtrees behind the delay stages (the top root and the
  coefficient, collector and blend gates) gets its own pad buffers until its
  mean register arrival is within about 0.1 ns of the latest subtree's.
- A clock net that the tree tool leaves with more than eight loads, the kit's
  fanout limit, is split behind a few ``sg13g2_buf_8``, each taking the
  nearest loads, so that every sink of the net keeps the same stage count.

The SRAM clock pins are tapped from the tree about 0.8 ns ahead of the
registers, because a 512x64 SRAM needs about 1.0 ns of hold on its inputs and
its read takes 6.45 ns of the 8.51 ns period.

``hclk`` clocks only the AHB bridge, beside the west edge. The core and fabric
domains meet only through the two-flop synchronizers of the bridge's
handshake, and each crossing is bounded by one core period (8.51 ns) in the
constraints, with no hold relation.

Scan chains
-----------

Every flip-flop is replaced by its scan twin before the power grid is built,
and the chains are stitched at the same step in name order, split by clock
domain. After global placement they are cut again by location: each domain's
flip-flops are split into bands along y, one band a chain, and each band is
walked in strips about 50 um high, east along one strip and back west along the
next, so that every chain starts and ends on the west side, where the scan
ports are. The scan enable of every flip-flop joins ``scan_en``. No chain ends
on a synchronizer's first stage.

=========  ==========  ==========  ===========================
Level      Chains      Clock       Flip-flops a chain
=========  ==========  ==========  ===========================
engine     0 to 5      ``clk``     991 (990 in one chain)
top        24 to 29    ``clk``     965 (966 in one chain)
top        30          ``hclk``    101
=========  ==========  ==========  ===========================

The engine's chains pass through the top unregistered, from ``scan_in`` through
the forward slots and back through the return slots to ``scan_out``, so chains
0 to 23 of the top are the engines' own.

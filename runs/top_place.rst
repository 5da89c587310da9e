Top placement
=============

The top (23,030 cells, 5,764 flip-flops, eight blend SRAMs and four engine
abstracts) goes through synthesis, scan replacement, floorplan and grid, and
global placement converges in about 200 s. Global placement only converged with
a fence that keeps the top's cells in the top region, the channels and the east
strip: without it, cells that the initial placement drops onto an engine never
leave it.

Detailed placement has not finished. With the repair buffers added to the fence
and a legalization window of 3,000 by 400 sites, one run was stopped after 30
minutes in ``detailed_placement``, and a second was still running when this
record was written::

    [INFO DPL-0005] Max displacement: +/- 6250 sites horizontally, +/- 105 rows vertically.

The timing repair before legalization also showed what the top's next work is.
Its worst functional path ends on engine 3's scan input::

    0* | ... | -9.409 | -645.4 | -1878.4 | 832 | u_engine3/scan_in[4]

The scan field of engine 3's slot crosses three engines through their
feedthroughs and has to meet the 8.51 ns bound that functional mode gives the
static scan ports. The repeaters of those slots inside the engines already meet
their 1.2 ns budgets (``fwd_e1[43]`` at 0.72 ns in ``engine-place-3``), so the
length is in the top's wiring from the scan ports to engine 0 and in the
channels, where the fence leaves the placer 40 um of room. No top slack or
picture exists yet.

Slice at 52% and the outline that follows
=========================================

The routed slice of commit ``a1259f4`` stood at 48.0% by the plan's measure
(cells, buffers, tree and taps over the core less the SRAMs and their halos),
because its outline had been sized from the netlist's cell area times a
guessed growth of 1.25. The floorplan check took 52% as a ceiling, which the
sparse slice passed. This run sizes the slice from the growth that slice
showed and closes it again at the new size.

Sizing
------

The routed slice held 3,093.2 um² of cells and taps against 2,654.7 um² in the
netlist, a growth of 1.165. The slice is now 88 rows high (190.08 um), which
keeps the top's die with the frozen bands under the locked goal, and the
floorplan script takes the narrowest width on the site grid whose core less
the SRAMs holds the expected area at 52%::

   [INFO FLW-0002] slice die 51.968 x 190.080 um, cell area 2654.7 um2, 3092.8 um2 expected after routing, 51.6% expected

The top follows: 30 + 190.08 + 20 um rounded up to eight rows gives 241.92 um,
the 2:1 outline 483.84 um, and the channels 5.346 um::

   [INFO FLW-0042] top die 483.840 x 241.920 um, channels 5.346 um

=====================  ====================  ====================
figure                 ``a1259f4``           this run
=====================  ====================  ====================
slice                  53.264 x 194.4 um     51.968 x 190.08 um
core less SRAMs        6,443.7 um²           5,979.5 um²
cells and taps         3,093.2 um²           3,103.2 um²
plan's utilization     48.0%                 51.9%
sign-off's measure     63.2%                 66.4%
die                    492.48 x 246.24 um    483.84 x 241.92 um
die area               121,268 um²           117,050 um² (goal 117,500)
=====================  ====================  ====================

The floorplan check and the result check now judge the routed slice against
51 to 53% and fail outside it. On the slice of ``a1259f4`` both fail::

   FAIL: utilisation 48.0% by the plan's measure is outside 51% to 53%

The locked limits now carry the die-area goal, and the project's own goal of
121,300 um² was dropped.

Global routing of the slice
---------------------------

The first route at the new size left 19 gcell edges over capacity on M3 and
M5, and detailed routing still ended with no violation. The edges lie in the
15 um column west of the SRAMs, at the height where the two SRAMs meet. The
SRAMs' 1,550 pins sit on their west edges on M4 from 0.05 to 40 um above each
SRAM's base, and the nets of ``rd_out`` run up that column to logic 40 to 50 um
higher. Each try below was judged at global routing (scratch runs from the
netlist, 2 to 3 minutes each):

=========================================================  ================
try                                                        edges over
=========================================================  ================
as first routed                                            19
5 um strip beside the halo held to 40% cell density        39
the whole column held to 45% or 35%                        93,858 / 31,538
no strip                                                   12
halo of 3 um, 4 um                                         19 / 11
placement density 0.5, 0.7                                 21 / 10
one free site between cells in detailed placement          9
stronger routability settings in placement                 60 / 74
moment and coefficient pins moved under the SRAMs          14
30 rounds of rip-up raised to 200                          9
reserve on M3 and M5 lowered from 25% to 18%               0
=========================================================  ================

No change of the placement cleared the column, and detailed routing filled it
every time with no violation, so the reserve that global routing keeps on the
vertical layers M3 and M5 is now 18% (``flow/global_route_slice.tcl``). The
slice keeps one free site between cells, and its moment and coefficient pins
stand under the SRAMs, whose wires climb over them on M5. The clock tree's
upper nets route on M5 and M6.

Closure
-------

Setup is repaired to 20 ps beyond sign-off's bar. The slice's whole sign-off
run on this layout is in ``runs/017``.

Unchecked
---------

- The lowered reserve rests on detailed routing's result, not on a measure of
  the tracks that the column really offers.
- The slice's tree still takes about 240 ps at SS from its pin. Stronger
  buffers, larger clusters and other slew aims left it between 235 and 265 ps.

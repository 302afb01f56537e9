Top clock trees
===============

The top's clock trees were built on its placed database (run 003) with
``make cts-top``, without timing repair or routing. The slices are macros
whose views now come from the routed slice (run 005) on its extracted wires,
written one corner a session from the view SDC, so that each view carries the
slice's own tree latency (``max_clock_tree_path`` of 238 to 295 ps at SS,
by input slew). That placement predates the RTL fixes of run 007, and the
top's synthesis stamp no longer matches, so this run started from the
existing placement (``make -o build/carpo_iqc/place.def cts-top``).

Trees
-----

Each phase group's clock mux (``u_clock_mux0`` to ``3``) roots a tree of its
own, named with ``-clk_nets``, and the clock port's trunk to the muxes and
the TAP's ``tck`` get trees too. Clock wires are sized for M5, with a skew
bound of 30 ps and a sink slew aim of 70 ps.

=========  ========  ========  ======  ==========================
Tree       Sinks     Buffers   Depth   Sinks are
=========  ========  ========  ======  ==========================
group 0    6,149     620       6-12    top registers, slices 0, 1
group 1    6         12        4-10    lockups, slices 2, 3
group 2    6         11        4-10    lockups, slices 4, 5
group 3    2         4         4       slices 6, 7
clk trunk  4         3         3       the four muxes
tck        49        10        5       the TAP
=========  ========  ========  ======  ==========================

The tree builder takes each slice's latency from its view and clocks the
slice's pin that much earlier than the registers of its group. It balances
each tree on its own, though, and the small trees ended early: at SS the
slices of group 1 were clocked at 441 ps, against 542 ps in group 0. A hook
after the tree now adds BUFx4 delay buffers at the root of groups 1 to 3
until their slices' pins arrive within 10 ps of group 0's, timed at the slow
corner.

Results
-------

Arrival of clk (rise, late derate) in ps, in func, from ``flow/report_tree_top.tcl``
with one corner loaded. Groups 1 and 2 hold only lockup latches besides
their slices, and group 3 none.

=====  =====  =================  ====================  =========  =========
Group  Delay  Registers at SS    Slice pins at SS      Registers  Slice
       cells  (range, mean)      (before balance)      at FF      pins FF
=====  =====  =================  ====================  =========  =========
0      0      784 to 805, 802    542, 542              445-471    315, 315
1      3      743                536, 536 (441)        406        301, 301
2      1      745                542, 542 (527)        421        320, 320
3      0      none               534, 537 (536)        none       330, 333
=====  =====  =================  ====================  =========  =========

The routed slice's view puts 238 to 295 ps at SS (138 to 163 ps at FF)
between its clock pin and its registers, by the pin's slew, and the top's
group 0 registers arrive 260 ps after the slice pins at SS and 147 ps at FF.
The slices' pins agree within 8 ps at SS and 32 ps at FF.
``report_clock_skew -include_internal_latency`` reads 147 ps at SS and 117
ps at FF over all sinks. Those figures hold the 5% early and late derates,
and their early end is the lockup latches of groups 1 and 2, which only
shift data. The TAP's tree has 40 ps of skew at SS with derates.

Unchecked
---------

- Timing after the trees was not repaired or judged, and hold at the top is
  expected to need repair.
- The group balance rests on estimated wires, and on a slice view taken
  from one RC corner.
- The trees were built on a placement whose netlist predates the top's
  current RTL and design file.

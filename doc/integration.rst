Integration notes
=================

Carpo-IQC is delivered as one hardened block, ``carpo_iqc``, which contains
eight copies of the hardened slice ``iqc_slice``. The chip holds two blocks, one
per polarization. The die measures 483.84 x 241.92 um and each slice 51.968 x
190.08 um. This note is for the DSP's top-level team: what the hand-off set
contains, how the block is instanced, clocked, reset and powered, and which of
its figures are estimates. Scan and memory BIST are described for the test team
in the test description, which travels with the set.

Release 1.4
-----------

Release 1.4 mends three rules of the interface that 1.3 broke and is a new
layout of both levels in both grades. For the top-level team it is a
drop-in replacement of 1.3, with three changes of behaviour:

- ``out_valid`` and ``pkt_out_valid`` are low from the assertion of ``rst_n``
  on, as ``pkt_in_ready`` was, and all three fall with ``rst_n`` rather than at
  a clock edge (section Resets).
- No request word is taken until the host has taken the last word of the
  response before it.
- An MBIST_STATUS capture with done at 1 carries the final flags, also across
  a core reset.

The outline, the pins, the pin order, the supply grid and bumps are those of
1.3, and ``make abstract-check`` finds the 1.4 LEF equal to 1.3's
(``releases/1.3``). The timing models keep the 1,053 pins and add two arcs,
from ``rst_n`` to ``out_valid`` and to ``pkt_out_valid``. The netlists,
parasitics, GDS, SDC and chain description are new files.

The largest changes against 1.3, read as ``make abstract-check`` reads them
(up to 12 fF), SS figures with FF in parentheses:

======================================  ====================  ==========================================
arc                                     change                cause
======================================  ====================  ==========================================
``rst_n`` to ``out_valid`` and          new                   the valids are gated with the asynchronous
``pkt_out_valid``                                             reset
``in_i``, ``in_q``, ``in_valid`` setup  by up to 133 ps       the input registers and their hold repair
and hold requirements                   (72 ps)               moved with the new layout; within the
                                                              budgets of both grades
``pkt_in_data`` setup and hold          by up to 116 ps       the same
requirements
``out_i``, ``out_q`` clock to output    by up to 117 ps       new tree and output repair
``tck`` minimum period                  1.32 ns at SS,        the TAP's own paths
                                        against 1.42 ns
======================================  ====================  ==========================================

The shift and capture models change in the same way, with ``scan_clk0`` in
place of ``clk``.

Release 1.3
-----------

Release 1.3 is one layout of both levels that serves two speed grades, the
1.125 GHz part (889 ps) and the 1.2 GHz part (833 ps), with the function of
release 1.2. The layout was closed at 833 ps and signed off in both grades
(``runs/032``). For the top-level team 1.3 is a drop-in replacement of 1.2 in
either grade:

- The outline, the pins, the pin order, the supply grid and bumps are those
  of 1.2, and ``make abstract-check`` finds the 1.3 LEF equal to 1.2's
  (``releases/1.2``), which equals 1.1's.
- The timing models have the same 1,053 pins and arcs as 1.2's, and are the
  same for both grades, since the delays do not depend on the period. The
  grades differ only in their constraints: the hand-off set holds
  ``carpo_iqc_1200_*.sdc`` and ``iqc_slice_1200_*.sdc`` beside the 1.125 GHz
  files.
- The netlists, parasitics, GDS and chain description are new files.

The largest changes against 1.2, read as ``make abstract-check`` reads them (up
to 12 fF), SS figures with FF in parentheses, a positive change asking more
of the chip:

======================================  ====================  ==========================================
arc                                     change                cause
======================================  ====================  ==========================================
``in_i``, ``in_q`` setup requirement    up to +145 ps         the input registers and their repair moved
                                        (+35 ps)              with the layout at 833 ps; within the
                                                              budgets of both grades
``in_i``, ``in_q`` hold requirement     down to -137 ps       the same
                                        (-64 ps)
``rst_n`` to ``pkt_in_ready``           down to -115 ps       the layout flow now times the path
                                        (-52 ps)
``out_i``, ``out_q`` clock to output    about -18 ps          new tree and output repair
                                        (-11 ps)
``tck`` minimum period                  +287 ps (+104 ps),    the TAP's own paths; far under the 20 ns
                                        to 1.42 ns at SS      period of ``tck``
======================================  ====================  ==========================================

The shift and capture models change in the same way, with ``scan_clk0`` in
place of ``clk``. Sign-off's setup and hold pass at every port with the
budgets of each grade.

Release 1.2
-----------

Release 1.2 has the function of release 1.1 and a new layout of both levels,
which recovers area and power (``runs/026`` to ``runs/029``): the top's flow
no longer keeps placement's own repairs or the router's crosstalk buffering
over the slices, hold repair may use the kit's slowest hold buffer, and each
slice clocks its window sums, block sums and coefficient sets through four
clock gates. For the top-level team 1.2 is a drop-in replacement of 1.1:

- The outline, the pins, the pin order, the supply grid and bumps are those
  of 1.1, and ``make abstract-check`` finds the 1.2 LEF equal to the 1.1 LEF
  (``releases/1.1``) line for line. The slices keep 1.1's outline too.
- The timing models have the same 1,053 pins and arcs as 1.1's. Every port
  budget of the specification still holds in sign-off; the values moved
  because the paths between the ports and the first or last registers now
  hold fewer buffers.
- The netlists, parasitics, GDS, SDC and chain description are new files.

The largest changes against 1.1, read as ``make abstract-check`` reads them (up
to 12 fF), SS figures with FF in parentheses, a positive change asking more
of the chip:

======================================  ====================  ==========================================
arc                                     change                cause
======================================  ====================  ==========================================
``in_i``, ``in_q`` hold requirement     up to +191 ps         fewer hold and noise buffers on the input
                                        (+111 ps)             nets; the inputs still meet the budget of
                                                              0 ps from the mean clock arrival
``in_i``, ``in_q`` setup requirement    down to -198 ps       the same
                                        (-114 ps)
``scan_in`` setup requirement (shift    up to +295 ps         hold buffers of 35 ps at FF, about 90 at
and capture)                            (+117 ps)             SS, on the scan inputs; 990 ps against the
                                                              budget of 3 ns
``tdi`` hold requirement                +279 ps, to -4 ps     shorter path into the TAP
``scan_out`` clock to output            down to -606 ps       the same
                                        (-262 ps)
``tdo`` clock to output                 down to -524 ps       the same
``out_i``, ``out_q`` clock to output    up to +136 ps         the clock arrives up to 52 ps later, and
                                                              the output nets hold fewer repeaters;
                                                              within the budget of 360 ps before the
                                                              clock
``pkt_out_data`` clock to output        up to +122 ps         the same, within the budget of 490 ps
other packet and TAP inputs             hold up to +110 ps,   shorter input paths
                                        setup down to
                                        -116 ps
``clk`` tree latency                    -46 to +52 ps         new tree
======================================  ====================  ==========================================

The shift and capture models change in the same way, with ``scan_clk0`` in
place of ``clk``. Sign-off's setup and hold pass at every port with the
budgets of 1.1.

Release 1.1
-----------

Release 1.1 was a functional ECO of release 1.0 on its routed top. It adds
CTRL[2], which selects skew-fit weights for a signal spectrum over 0.6 of the
sample rate ("Carpo-IQC interface", section "Fit weights"). With the bit at its
reset value the block behaves exactly as release 1.0. For the top-level team
1.1 is a drop-in replacement:

- The slices, the outline, the pins, the pin order, the supply grid and bumps
  are those of 1.0, and ``make abstract-check`` finds the 1.1 LEF equal to the
  1.0 LEF line for line.
- The timing models have the same pins and arcs as 1.0's. Their values differ
  only where the top's own paths to a port changed, as listed below.
- The netlists, parasitics, GDS and SDC are new files, and the new registers
  are on top chain 0 (see the test description).

``make abstract-check`` reads each table at the index points that both
models cover, up to 12 fF of output net capacitance (the port's own wire and
a 4 fF load), and lists the largest differences. Every model has the same
1,053 pins and arcs as 1.0's. Most values move by a few picoseconds, since
the ECO's routing also laid every port net anew from its guide (see the run
record). The largest changes, SS figures with FF in parentheses:

====================================  ==================  =====================================
arc                                   change              cause
====================================  ==================  =====================================
``in_valid`` hold requirement         +63 ps (+33 ps)     port net routed anew
``clk`` minimum period                +25 ps (+3 ps)      the new half-sum cones, 40 ps of
                                                          setup slack left at SS
``pkt_out_data[16]`` output slew      +14 ps (+16 ps)     port net routed anew
other input setup and hold            up to 11 ps         port nets routed anew
other outputs                         up to 11 ps         port nets routed anew
====================================  ==================  =====================================

The shift and capture models change in the same way, with ``scan_clk0`` in
place of ``clk``. Sign-off's hold and setup at every port pass on the ECO'd top
with the same budgets as 1.0 (``runs/023``).

Hand-off set
------------

``make handoff`` builds the set into ``build/handoff`` from a clean checkout,
and it is never committed. ``MANIFEST.rst`` lists every file with what it is,
and ``SHA256SUMS`` their hashes. The netlists, parasitics and constraints are
those of each level's sign-off run, and the recipe stops if the chain
description was made from other netlists. The slice's views come with the
block's, since the top's netlist and parasitics name ``iqc_slice`` as a module.

=====================================  ==============================================
file                                   contents
=====================================  ==============================================
``carpo_iqc.gds``                      layout with the slices merged; the SRAMs are
                                       the kit's empty abstracts
``carpo_iqc.lef``                      block abstract (see below)
``carpo_iqc_<corner>.lib``             timing model of ``func``
``carpo_iqc_shift_<corner>.lib``       timing model of ``shift``
``carpo_iqc_capture_<corner>.lib``     timing model of ``capture``
``carpo_iqc.v``                        logical netlist for simulation
``carpo_iqc.pg.v``                     physical netlist with supply pins, taps,
                                       fill, decaps and tie cells
``carpo_iqc_<SS|TT|FF>.spef``          parasitics of the top
``carpo_iqc_<mode>.sdc``               constraints of ``func``, ``shift``,
                                       ``capture`` and ``mbist``
``carpo_iqc_pin_order.csv``            north-edge pins from west to east
``carpo_iqc_scan_chains.txt``          chain description for ATPG
``carpo_iqc_test.rst``                 test description
``carpo_iqc_integration.rst``          this note
``iqc_slice.*``                        the slice's GDS, LEF, models, netlists,
                                       parasitics and constraints
=====================================  ==============================================

``<corner>`` is ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V) or
``fast`` (FF). The kit has one set of RC rules, so the three SPEF files of a
level carry the same values.

Block abstract
~~~~~~~~~~~~~~

The LEF gives every signal pin on its own layer and side, with the north pins
in the order of ``carpo_iqc_pin_order.csv``. M1 to M7 are obstructed over the
whole die. The supply pins ``VDD`` and ``VSS`` are the M9 strap sections under
the bump pads, and the rest of the M8 and M9 straps are given as obstructions
of their own shapes, so the space between the straps stays free. The pads are
cut out of those obstructions to keep the pins reachable. The chip must feed
the block through the bumps only, since the block's IR analysis takes the bumps
as its sources.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, one mode and one corner at a
time, from the routed top on the router's extracted wires and the slices' models
of the same corner. It holds the latency of every clock pin of its mode, and
the setup, hold and clock-to-output arcs of the ports. The models assume:

- No driving cell on the inputs. The sign-off SDC drives every input from a
  BUFx4_ASAP7_75t_R, which a model would count into every arc, clock pins
  included. The input transition is a table axis, and the chip's own driver
  and wire must be timed by the chip.
- No fixed load on the outputs. The output load is a table axis, and the
  sign-off SDC's 4 fF is not applied.
- The mode's case analysis. ``func`` holds ``test_mode``, ``scan_en``, the scan
  clocks and ``scan_in`` low, and ``shift`` and ``capture`` hold ``test_mode``
  high and ``clk`` low, with ``scan_en`` high in ``shift`` and low in
  ``capture``. The ``shift`` and ``capture`` models come out with the same arcs.
- The SRAM's typical view at every corner. The kit's ``fakeram7_64x256`` has
  one Liberty view, so the slices' SRAM paths at SS and FF are estimates.
- Path exceptions with ``-through`` or ``-to`` are left out of the model, which
  can make it tighter than the block.

A model does not replace flat timing of the block in the chip's sign-off. The
netlists, SPEF and SDC of the set allow that, and ``make flat-timing`` shows how
the levels are linked.

Instancing
----------

The block is instanced as ``carpo_iqc`` with no parameter. Every port is
connected. A chip without scan ties ``test_mode``, ``scan_en``, ``scan_clk0`` to
``scan_clk3`` and ``scan_in`` low. A chip that does not use the TAP holds
``trst_n`` low, which keeps MBIST off. ``tdo`` is driven low outside the
Shift-DR and Shift-IR states and never floats, so the two blocks' TAPs must be
daisy-chained (``tdo`` of one to ``tdi`` of the other) or selected by a mux.

Pins
~~~~

=========  ====================================================================
edge       pins
=========  ====================================================================
north      ``in_valid``, ``out_valid`` and the sample buses, interleaved by bit
           plane (962 pins at 0.5 um pitch)
south      ``clk`` and ``scan_clk0`` to ``scan_clk3`` side by side at the middle,
           with the four group clock muxes beside them
west       packet ports, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
           ``scan_out`` and the TAP ports
=========  ====================================================================

Every clock port drives a BUFx12f port buffer, and every other port a buffer of
its own, so the chip sees one cell input per pin. The sample channel's and the
equalizer's owners place their pins from ``carpo_iqc_pin_order.csv``.

Clocks
------

==============  =========  =============================================  ===========
clock           frequency  waveform                                       modes
==============  =========  =============================================  ===========
``clk``         1.125 GHz  889 ps period; 1.2 GHz and 833 ps in the       func, mbist
                           faster grade
``tck``         50 MHz     20 ns period, asynchronous to ``clk``          every mode
``scan_clkN``   250 MHz    4 ns period, rises at N ns, falls at N + 2 ns  shift,
                                                                          capture
==============  =========  =============================================  ===========

Each group clock mux passes ``clk``, or in test mode its scan clock, to the tree
of one phase group: group 0 is the top's registers and slices 0 and 1, group 1
slices 2 and 3, group 2 slices 4 and 5, and group 3 slices 6 and 7. In ``func``
and ``mbist`` the four trees are balanced to one insertion delay, so ``clk``
sees one block. In ``shift`` and ``capture`` the 1 ns stagger of the scan clocks
is part of the design and must be kept by the tester and by the chip's scan
clock distribution, since the twelve lockup latches rely on each group rising
after the one before it.

The mean clock arrival at the top's registers, from the sign-off runs of
release 1.3 (``runs/032``, the same in both grades). Release 1.4's models put
the latency of ``clk`` and the scan clocks within 12 ps of 1.3's, and that of
``tck`` about 90 ps earlier:

==============================  ======  ======  ======
clock (mode)                    SS      TT      FF
==============================  ======  ======  ======
``clk`` (func, mbist)           508 ps  365 ps  283 ps
``tck`` (every mode)            280 ps  202 ps  157 ps
``scan_clk0`` (shift, capture)  504 ps  362 ps  281 ps
``scan_clk1`` (shift, capture)  235 ps  159 ps  118 ps
``scan_clk2`` (shift, capture)  233 ps  157 ps  116 ps
==============================  ======  ======  ======

``scan_clk1`` and ``scan_clk2`` reach the top only at the lockups, and
``scan_clk3`` reaches no register of the top. The models carry each clock
pin's latency as its clock tree path.

Test mode and scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` selects the scan clocks at the group muxes and bypasses the reset
synchroniser. It changes only with every clock stopped, ``clk`` and the scan
clocks alike, since the muxes are not glitch-free. ``scan_en`` changes only
while the scan clocks are stopped, at least one scan period (4 ns) before the
next pulse. Timing holds both by case analysis in every mode, so no path from
either pin is timed. A test session runs:

1. Stop ``clk``, then raise ``test_mode``.
2. Drive ``rst_n`` from the tester, as a data input timed on ``scan_clk0``.
3. Shift with ``scan_en`` high, capture with ``scan_en`` low, both on the
   staggered scan clocks.
4. Stop the scan clocks, lower ``scan_en`` and ``test_mode``.
5. Assert ``rst_n``, start ``clk`` and release ``rst_n``.

Resets
------

``rst_n`` and ``trst_n`` are independent, and either may be asserted while the
other domain runs.

``rst_n`` is asserted asynchronously, with or without a clock, and released
through a two-flop synchroniser in the west column, so its release needs no
timing at the chip. Alone it:

- clears every pipeline valid, the halo, the filters' history, the moments,
  the window sums, the fill counters and the block count,
- loads the reset coefficient set and every register of the map with its reset
  value, and aborts a solve or broadcast,
- holds ``pkt_in_ready`` low and drops a packet in progress,
- holds ``out_valid`` and ``pkt_out_valid`` low from the assertion on,
- leaves the TAP, its instruction and MBIST_CTRL as they are.

A core reset aborts a running BIST. While MBIST_CTRL holds select and start, the
BIST runs again from its start once the reset has ended.

``out_valid``, ``pkt_out_valid`` and ``pkt_in_ready`` are gated with the
asynchronous reset, so they fall a wire and a few gates after ``rst_n`` and
not at a clock edge. The SDC bounds ``rst_n`` to each of these pins by one
period less the port's budget (529 ps at 1.125 GHz, 496 ps at 1.2 GHz), so a
receiver timed to the budget sees them low at every ``clk`` edge from one
period after the assertion on. A word or vector may still move at an edge
less than a period after it, and then both sides count it as moved. A
receiver that is not reset with the block should take the assertion of
``rst_n`` from a register on ``clk``, because these outputs can otherwise
fall inside its setup window.

The first vector taken after the release is the one sampled at the fifth rising
``clk`` edge with ``rst_n`` high, and it counts as vector 0 of block 0.
``in_valid`` may stay high through a reset.

``trst_n`` low, or five ``tck`` cycles with ``tms`` high, puts the TAP in
Test-Logic-Reset. Alone it selects IDCODE and clears MBIST_CTRL, which aborts a
running BIST and clears its results. The data path, the registers and the
packet interface are not touched. ``tms`` must be high while ``trst_n`` rises.

Port budgets
------------

Every budget counts from the clock's arrival at a reference register of the
block, the register nearest the mean arrival of its clock, and not from the
clock port. Each resolved SDC names that register with ``-reference_pin``, and
the models fold the latency into their arcs. The budget is the part of the
period that the chip may use outside the block.

=============================================  =========  ===============  ===============
ports                                          clock      input delay      output delay
=============================================  =========  ===============  ===============
``in_valid``, ``in_i``, ``in_q``               ``clk``    400 ps (375 ps)
``out_valid``, ``out_i``, ``out_q``            ``clk``                     360 ps (337 ps)
``pkt_in_*``, ``pkt_out_ready``                ``clk``    490 ps (459 ps)
``pkt_in_ready``, ``pkt_out_*``                ``clk``                     490 ps (459 ps)
``tms``, ``tdi``, ``tdo``                      ``tck``    5 ns             5 ns
sample, packet, ``rst_n``, ``scan_in`` (test)  scan_clk0  1 ns             1 ns
``scan_out`` (test)                            scan_clk3                   1 ns
=============================================  =========  ===============  ===============

The figures in parentheses are the 1.2 GHz grade's, the 1.125 GHz budgets
scaled by 833/889.

The hold budget is 0 on every port. ``rst_n`` outside test mode and ``trst_n``
in every mode are asynchronous, with their wires bounded to one ``clk`` period
(889 ps, or 833 ps in the faster grade). Sign-off timed the ports with a BUFx4_ASAP7_75t_R driving every input
and 4 fF on every output, so a weaker driver or a heavier load must be timed
again with the models.

In the sign-off runs of release 1.4 (``runs/036``) the worst setup slack at SS
was 0 ps in ``func`` and ``mbist`` in both grades, where a lockup lends time.
From register to register it was +90.3 ps at 889 ps and +34.3 ps at 833 ps
(``u_solver.u_multiplier.digit[1]`` to ``u_solver.u_multiplier.partial[12]``),
and +276.6 ps in ``shift`` and ``capture``. The worst port path at 833 ps was
+17.1 ps (``in_q[62]`` into ``u_input_capture.capture_q[62]``). The worst hold
slack was +12.4 ps at FF, and flat timing of both levels linked gave the same
setup and +12.8 ps of hold.

Power
-----

Power was computed by sign-off at TT (0.70 V) from the bench's activity.

=========================  ====================  ========================================
mode                       block                 of which
=========================  ====================  ========================================
func, 1.125 GHz            123.40 mW             top 22.5 mW, each slice 12.61 mW
func, 1.2 GHz              131.24 mW             top 24.0 mW, each slice 13.41 mW
shift                      52.90 mW              top 11.9 mW, each slice 5.13 mW as given
capture                    not measured          one pulse of each scan clock a pattern
mbist                      not measured          see below
=========================  ====================  ========================================

The figures are those of ``runs/036``; the shift load at the 1.2 GHz grade's
bench clock gave 53.02 mW.

The functional figure is the average over the bench's full-scale stream, from
its first vector to its drain, without the configuration before it and the
idle cycles and register reads after it. Over the whole workload run, as
releases up to 1.3 gave it, the figure is about a quarter lower. The shift
figure is the random-data shift run. The top's shift-load run counts each slice
at the power of the slice's own shift-load run. Each SRAM is counted at
0.4 mW in ``func`` and at its leakage in ``shift``. In ``mbist`` the engines
access both SRAMs of every slice on every cycle, which the kit's view prices at
about 3 mW an SRAM, so the sixteen SRAMs add roughly 40 mW over their
functional share while a BIST runs.

IR drop
-------

The requirement is at most 19 mV of static drop per rail at 1.25 times each of
the functional and the shift load, counted from the bumps to the cells. The
levels' drops add, and the budget is split as 0.3% of 0.70 V (2.1 mV) for a
slice, fed over its own M6 straps, and 1.85% (12.95 mV) for the top, fed at its
bumps. Together that is 15.05 mV at the simulated load, or 18.8 mV at 1.25
times it.

=================  ==========  ==========  ============================
load               slice       top         both, 1.25 x, worst rail
=================  ==========  ==========  ============================
func, 1.125 GHz    1.13 mV     9.17 mV     12.88 mV (VSS)
func, 1.2 GHz      1.20 mV     9.76 mV     13.70 mV (VSS)
shift              0.41 mV     5.16 mV     6.96 mV (VSS)
=================  ==========  ==========  ============================

The drops are those of ``runs/036``.

The analysis takes every bump as an ideal source. The drop in the package, the
bumps and the chip's supply network up to the bumps is the chip's share and
comes on top of the 19 mV.

Bump map
~~~~~~~~

The supply bumps sit on a 50 um grid at (25 + 50i, 25 + 50j) um from the die's
south-west corner, with i from 0 to 9 and j from 0 to 4: 25 ``VDD`` bumps where
i + j is even and 25 ``VSS`` bumps where it is odd. Each bump has a 16 um pad
over the M9 straps of its own net, and the LEF's supply pins are those straps
under the pads.

Estimates
---------

These figures rest on estimates and will move when their inputs do:

- The SRAM's power (0.4 mW each in ``func``) and its timing at SS and FF come
  from the kit's typical-only view.
- The activity for power comes from simulation without cell delays, so glitch
  power is left out.
- IR is static with ideal bumps.
- The slack, power and IR figures above are from the whole sign-off runs of
  release 1.4 in both grades (``runs/036``), on the 483.84 x 241.92 um die.

Known limits of the function
----------------------------

- The skew estimator assumes a flat signal spectrum, over 0.8 of the sample
  rate with CTRL[2] clear and over 0.6 with it set. A spectrum that differs
  from the selected one biases the skew. Over a window of 16 blocks the 0.8
  weights on a 0.6 band are off by up to 0.18 of a sample with 3 to 10 degrees
  of phase error and no carrier offset, and by up to 0.43 with a carrier
  offset of 0.15 rad/sample, while the 0.6 weights stay within 0.02 and 0.04
  ("Solver", sections "Skew estimator" and "Limits"). A link with another
  occupied bandwidth needs the skew weights regenerated.
- The estimator is first order in skew and carrier offset, and its error grows
  toward the skew table's edge and above about 0.2 rad/sample of offset.
- Without phase error or carrier offset the skew is not observable and is held
  at its last value.
- Skew shrinks the phase estimate by sinc(0.8 tau), to 0.84 at a skew of 0.4
  and 0.76 at 0.5, so the tangent and the cross coefficient come out 16% and
  24% small and the output keeps that share of the phase error ("Solver",
  section "Limits").
- A stream that pauses for 168 cycles or more right after a block end (159
  when the skew is held) lets a solved set commit one block early, and a pause
  of 167 cycles (158) does not ("Carpo-IQC interface", section "Solved sets").

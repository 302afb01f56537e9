Top clock distribution rebuilt for low insertion
================================================

The routed top of commit ``a1259f4`` clocked its own registers at about 700
ps at SS (800 ps by sign-off's derated arrival), and repair put 3,359 hold
buffers in after the tree and 4,012 after global routing. The paths showed
why. Placement had drawn the four group muxes to the test pins in the
die's south-west corner, 240 um from ``clk``. The clock crossed half the die
through three buffers to reach them (164 ps at SS), and group 0's tree then
started from the corner and needed eleven levels to reach the far end of the
north band::

   clk (in)                          2.7
   clkbuf_0_clk (BUFx10)            38.9
   clkbuf_1_0__f_clk (BUFx10)      102.1
   clkbuf_leaf_0_clk (BUFx2)       164.5
   u_clock_mux0.u_cell (AO22x2)    206.6
   ... eleven levels of group 0 ...
   u_broadcast.coef_index[7]/CLK   711.9

Changes
-------

- ``clk`` and the four scan clocks enter side by side at the middle of the
  south edge, each through a BUFx12f, and the four muxes stand there
  (``flow/clock_muxes_top.tcl``). Group 0 keeps one tree for the top's
  registers and slices 0 and 1.
- The trees' upper nets route on M6 and M7 (``MIN_CLK_ROUTING_LAYER``).
- Stronger buffers, longer buffer spacing, larger clusters, other slew aims
  and wider wires were tried on the placed top and left group 0's tree
  between 502 and 556 ps from its mux at SS, so the tree builder's own
  choices stand.
- No boundary register is skewed (see below and DR-24).
- The flow's extra input hold falls from 40 to 10 ps (DR-25).

Trees
-----

Arrival of ``clk`` at SS and FF with late derates, on the router's extracted
wires of each routed top, one corner a session (``make tree-report``). Slice
registers add the slice's own tree, 239 to 296 ps at SS by the view.

================================  =======================  =======================
figure                            ``a1259f4``              this run
================================  =======================  =======================
group 0 registers, SS             477 to 714, mean 700     273 to 530, mean 516
group 0 registers, FF             282 to 411, mean 403     151 to 301, mean 288
slice pins, SS                    467 to 477               271 to 291
slice pins, FF                    266 to 283               149 to 162
clock path shared by the groups   164 ps at SS             31 ps at SS, 16 at FF
                                  (pin to the muxes)       (pin and port buffer)
sign-off's mean arrival of clk    676 / 497 / 392          482 / 347 / 270
at SS / TT / FF
sign-off's port register skew     23.8 ps                  12.4 ps
hold buffers after the tree       3,359                    1,856
hold buffers after global route   4,012                    950
================================  =======================  =======================

The lowest group 0 arrivals are the lockups of group 1, which hang on slice
0's clock net. The groups now share less clock path than before, but every
path is about 190 ps shorter at SS and 115 ps at FF, which is what on-chip
variation acts on.

Hold buffers by class of path
-----------------------------

``scripts/hold_buffers.py`` follows each hold buffer forward through buffers
and logic to the registers, slice pins and ports that end its chain:

==============================  ===========  ===========
class of path                   ``a1259f4``  this run
==============================  ===========  ===========
sample inputs                   3,941        1,674
return from the slices          1,861        439
moments                         637          135
scan and lockups                607          368
packet and TAP                  129          143
distribution to the slices      60           23
coefficients and solver         14           11
reset                           0            6
shared by two classes           16           7
total                           7,265        2,806
==============================  ===========  ===========

The sample inputs keep most: each of the 449 inputs counts from the budgets'
reference register, and the capture register's late clock against the
reference's early one costs about 30 ps at FF, with 8 ps of uncertainty, the
flow's 10 ps and its 15 ps hold margin on top of a port-to-register path of
20 to 30 ps, about four buffers an input. The return and moment paths cross
from the slices, where only 31 ps of clock is shared. Scan keeps about one
buffer for every 18 chain links at the top.

Boundary skew (DR-21, DR-24)
----------------------------

A trial hung the 788 registers that capture from the slices one tree level
up, to clock them about 25 ps early at FF. It raised the hold buffers after
the tree from 2,928 to 3,915: the level-9 buffers took up to 63 more clock
pins, clock slew reached 97.9 ps at TT against 60 ps, the gain was only 14 to
20 ps, and the paths leaving those registers (``return_*`` to ``out_*`` at
17.3 ps of hold, ``slice_data`` to ``pair_sum`` at 19.9 ps) took the loss.
The launching registers had only 19 to 23 hold buffers on their class, so
skewing them gains nothing. No boundary register is skewed. An independent
review of the structure found no failing case on the routed top without the
skew: hold at FF of 62 ps top to slice 7, 45 ps slice to ``u_output_return``
and 57 ps slice to ``u_moment_sum`` before repair margins, shift and capture
hold of at least 931 ps between groups and at least 134 ps into the lockups.

Port budgets' reference
-----------------------

=======================  ==============================================
who picks                register (clk)
=======================  ==============================================
flow, both corners       ``u_output_return.return_q[252]``
sign-off, SS             ``u_solver.lag_shifted[5][18]``
sign-off, TT             ``u_output_return.return_i[20]``
sign-off, FF             ``u_moment_sum.slice_data[69]``
=======================  ==============================================

They differ, since each picks the register nearest the mean of its own
timing, but all are group 0 registers within a fraction of a picosecond of
that mean. The tree's mean moved by 13.5 ps at FF between the flow's estimate
and extraction, and the input registers moved with it, by -2.8 to +9.2 ps
against the mean, which the flow's 10 ps covers. Sign-off's input hold at FF
is met with the rest (worst hold +11.7 ps at FF in every mode).

Test-only paths in synthesis
----------------------------

Synthesis of the top read the sign-off SDC in its default ``func`` mode, in
which ``test_mode`` is held low, so the scan paths and ``scan_out`` were
constant and timed nothing, while placement and repair read the flow's SDC.
It now reads the flow's SDC, as the slice's synthesis already did: ``clk`` and
the four scan clocks are defined together as physically exclusive groups,
``test_mode`` and ``scan_en`` are free with a 2 ns bound on their wires, the
shift paths are timed on the scan clocks' 4 ns period, and ``scan_out`` counts
1 ns from ``scan_clk3``. Between them the four sign-off modes time the same
paths: ``func`` and ``mbist`` the functional ones with ``scan_out`` held low,
``shift`` and ``capture`` the scan ones. The output delay and false path that
``func`` and ``mbist`` put on ``scan_out``, which matched no path, are gone,
and sign-off's ``exceptions`` check passes. Top synthesis gives 23,618 cells
(23,753 before).

Routing and ECO
---------------

Global routing first left 9, then 8 gcell edges over capacity on M2, M4 and M6
under the north pins, and one on M4 in the south band; a lower-density strip
under the pins could not be legalised over the fixed taps. The reserve on M2
and M6 is now 18% and on M4 15% (``flow/global_route_top.tcl``), which leaves
none, and detailed routing ends with 0 violations. The ECO stage found no
hold miss under 5 ps in any mode and left the database unchanged::

   No hold miss: the database is unchanged (60028 cells besides fillers).

Timing
------

Sign-off ``slack``, ``electrical``, ``clocks`` and ``exceptions`` on this
layout (``--only``, ``build/signoff/top_s3d``) all pass: hold +11.7 ps at FF
in every mode, the worst setup at SS on the lockup latches (time borrowed, 0
ps), and no exception that matches no path, now that the false path to
``scan_out`` is gone. The worst register-to-register setup that does not go through a lockup
is +44.5 ps at SS in ``func`` (``u_solver.u_multiplier.digit[2]`` to
``partial[49]``, the flow's extraction), and the worst port path +25.5 ps.

Unchecked
---------

- The top's registers sit at 516 ps at SS by the router's measure and at a
  mean of 482 ps by sign-off's, about the plan's aim of 500 ps. The slice's own
  tree, about 240 ps at SS, did not get shorter (``runs/015``).
- The shared-path figure before the change is taken at SS only.

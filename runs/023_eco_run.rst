023 The release 1.1 ECO on the routed top
==========================================

``make eco`` ran on the routed 1.0 top of the fresh build of ``runs/021``
(the layouts of release 1.0, byte for byte). The patched copy synthesizes to
24,715 cells against 1.0's 23,610, with the same worst path (the solver's
multiplier, -74 ps at synthesis against -64). ``scripts/eco_cones.py`` finds
two new registers and 209 changed ones: the 208 half-sum bits and
``u_packet.pkt_out_data[2]``, which reads CTRL back. Their cones in the new
netlist hold 2,674 cells, read from 201 register outputs, one port and the
two new registers.

Stage
-----

``flow/eco_function.tcl`` took about two minutes. Its report:

::

   Cells removed: 1960
   Cells added: 2674 (2 registers)
   Data pins moved: 209
   New register u_broadcast.narrow_fit_sent$_DFFE_PP_: clock net clknet_leaf_124__07399_, chain u_solver.half_sum\[6\]\[18\]$_DFF_P_ -> u_broadcast.narrow_fit_sent$_DFFE_PP_ -> u_solver.lag_shifted\[3\]\[7\]$_DFF_P_
   New register u_regs.narrow_fit$_DFFE_PP_: clock net clknet_leaf_87__07399_, chain u_broadcast.narrow_fit_sent$_DFFE_PP_ -> u_regs.narrow_fit$_DFFE_PP_ -> u_solver.lag_shifted\[3\]\[7\]$_DFF_P_
   Patch cells after repair: 3427 (before: 2674)
   Nets rerouted: 5260, 1047 of them port nets. Routing violations: 0
   Antenna violations after routing: 0
   Changed endpoints checked: 215, worst setup 30.205322 at SS, worst hold 23.713439 at FF

The tries that led to this method, on the same database:

==================================  ===================================  ==============================
try                                 result                               change that followed
==================================  ===================================  ==============================
new cells at the mean of their      1,351 cells legalised over 12 rows,  global placement of the new
pins, then legalisation             global route overflow 3,164,         cells alone, every released
                                    11,659 routing violations            cell fixed
global placement, no repair         overflow 40, but 43 opens on M1 of   every port net routed afresh,
                                    north-edge port nets after the       as in the 1.0 hold ECO
                                    router's second pass
port nets routed afresh             0 violations; changed endpoints      repair of the patch alone for
                                    down to -153 ps at SS (synthesis     slew and setup, released
                                    sizes, an inverter with 118 loads)   cells and nets held
repair with 20 ps of margin         +7.4 ps at SS on three half sums     margin 35 ps
repair with 35 ps of margin         one corner-spacing marker left       a further routing call when
                                                                         markers are left
==================================  ===================================  ==============================

The picture ``runs/img/eco_cells.png`` shows the top's own cells: the ECO's
3,427 in two groups under the north edge beside the solver, x 45 to 85 um,
and no released cell moved.

.. image:: img/eco_cells.png
   :width: 640

Sign-off
--------

A first whole run of ``signoff/carpo_iqc_eco.toml`` passed 28 checks and failed
power and IR, which found no bench run named ``test=workload``: the patched
copy's runs carry ``+cases``, so the workload is now given as the run's
plusargs. Record failed as it must before the first ``--record``. The second
whole run, with ``--record``, passed:

::

   SIGNOFF PASS carpo_iqc-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==========================  ====================  ====================
figure                      carpo_iqc (1.0)       carpo_iqc-eco (1.1)
==========================  ====================  ====================
setup at SS                 0 ps on the lockups   0 ps on the lockups
register to register, SS    +54.2 ps              +40.3 ps (half sums)
hold at FF                  +11.7 ps              +11.7 ps
power, functional           102.93 mW             102.96 mW
IR, functional              1.13% (7.91 mV)       1.13% (7.91 mV)
power, shift                54.30 mW              54.50 mW
IR, shift                   0.76% (5.29 mV)       0.77% (5.38 mV)
synthesized cells           23,610                24,707
cell area                   5,856 um²             5,999 um²
wire length                 487,748 um            496,092 um
timed endpoints             58,606                58,630
SLVT share of the top       13.6%                 15.4%
==========================  ====================  ====================

The register-to-register figure is the worst setup at SS in ``func`` of
sign-off's path list, leaving out ports and the lockups' time borrowing.

Frozen figures against the 1.0 database, with the goals of the configuration:

==================  ======  ==================================================
figure              value   goal and what it counts
==================  ======  ==================================================
ports, pins,        0       kept: no change
pin order, outline
clock tree          0       kept, the two new sinks excepted
cells_moved         0       at most 0
cells_resized       0       at most 0
cells_added         3,427   at most 3,500: 2,674 cone cells and 753 repair cells
cells_removed       1,960   at most 2,000: the fanout-free part of the old cones
nets_rerouted       7,470   at most 7,620: 4,213 nets of the patch and its
                            leaves, 1,047 port nets, and 2,210 neighbours
                            that the router moved
==================  ======  ==================================================

Own checks on the ECO'd netlists
--------------------------------

- Scan shift: 4 of 4 chains, every bit, with the staggered phases; chain 0
  is 6,925 bits (6,923 in 1.0) with the same polarity, the others unchanged.
- MBIST: 6 of 6 cases, the sixteen flags read through the TAP. Four-state
  reset: pass.
- Flat timing in every mode at SS and FF: pass, setup 0.0 ps at SS on the
  lockups and hold +11.7 ps at FF, as in 1.0.
- Result checks: pass, IR at 1.25 times the load 11.39 mV functional and
  7.28 mV shift against 19 mV.
- Cell count: the top 46,617 cells without taps and fill (45,150 in 1.0),
  the block 220,545 (+6% on the estimate).

Unchecked
---------

- The ECO's placement and repair run on estimated wires; the changed paths
  lost 5 to 13 ps from repair to routing, which the 35 ps margin covers.
- Routing every port net afresh moved the timing models' port arcs (see
  ``doc/integration.rst``). Sign-off passes every port budget.

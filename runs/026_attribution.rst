026 Where the top's cells, area and power go
============================================

The routed top of release 1.1 holds 46,609 cells beside its eight slices
(46,617 with them, as ``make cell-count`` gives them) against an estimate of
about 16,000, and the block draws 102.96 mW in the functional workload, 20.18
mW of it in the top. We attributed the cells, the cell area and the power of
both levels to units and classes, and every repair buffer of the top to the
kind of path it serves and the stage that added it. No layout was changed.

Method
------

``make attribution`` runs three scripts. ``scripts/attribute_cells.py`` dumps
the routed databases of both levels through the router
(``scripts/dump_layout.tcl``), classes every cell by the name rules of
``scripts/count_cells.py`` and gives it a unit. ``scripts/repair_buffers.py``
follows each repair buffer of the top to its original net and finds the stage
that added it. ``scripts/attribute_power.py`` splits the per-instance power of
the two sign-off runs the same way and estimates the flops' clock pin share.
Every script fails on a missing input, an unparsed line or totals that do not
add up (``tests/attribution/run.sh``, 15 cases, run by ``make unit``).

Units and classes:

- A register, latch, macro or cell placed in the RTL belongs to the unit of
  its name (``u_solver.`` and so on). The top's units group the instances of
  ``rtl/carpo_iqc.sv``, and a new instance that no group names stops the
  script. The slice's units are its instances in ``rtl/iqc_slice.sv``, with
  the four lanes and the two SRAM wrappers each taken together, and its own
  input and valid registers as ``slice registers``.
- A combinational cell belongs to the one unit of the registers its fan-out
  cone reaches. A cone that reaches no register (only ports or slice pins)
  takes the one unit of its fan-in cone and output ports. A cone that reaches
  several units takes the unit that is also in its fan-in cone. Otherwise the
  cell stays ``shared``: 610 cells of the top (1.3%, 502 of them setup-repair
  buffers) and 367 of a slice.
- Resized cells are synthesized cells whose master differs from the
  synthesized netlist that the layout was built from (1.0's, for the ECO'd
  top). The gates that setup repair rebuilt or cloned keep the setup-repair
  class in the cell tables, but are left out of the buffer tables.

A repair buffer is followed up through other repair buffers to its true
driver, and the net from there to the true sinks is the original net, whose
half-perimeter and driver-to-farthest-sink distance are given. Its path kind
comes from the buffer's own sinks and the driver's fan-in cone: a clock pin
makes it a clock buffer, reset, scan-enable and test-mode pins or sources make
it a control buffer, scan-in pins a scan buffer, and otherwise the kind of the
source and the sink (port, top register, slice pin). Its stage is the first of
the newest unbroken run of stage databases in which its name stands for a cell
of the same function, so a buffer resized later keeps the stage that added it
(8,108 were resized later).

The flops' clock pin power is an estimate. Each flop's CLK internal energy is
read from the typical Liberty at the run's clock slew (33.2 ps), with the
states of each rail averaged and the rails added, and is charged at half the
toggle rate of its clock pin in the run's activity file. That share is taken
out of the flop's internal power. On the 1,054 top and 309 slice flops whose
output never toggles in the workload, where the internal power is the clock
pin's alone, the listed power is 0.92 to 1.12 times the estimate (1.113 for
the 6,314 ``SDFHx1_ASAP7_75t_R`` of the top), so the clock pin figures below
are about 10% low.

The per-instance power adds up to the runs' figures: 20.181 mW of the top's
instances plus eight slices at 10.348 mW make the run's 102.964 mW, and a
slice's 9.808 mW plus the 0.27 mW that sign-off adds to each SRAM make its
10.348 mW.

Commands
--------

::

   R=/var/cache/carpo-iqc/rel11_build
   make attribution THREADS=4 \
     ATTR_TOP_DB=$R/carpo_iqc_eco/orfs/results/asap7/carpo_iqc/base/6_final.odb \
     ATTR_TOP_SYNTH=$R/carpo_iqc/synth.v \
     ATTR_STAGES=$R/carpo_iqc/orfs/results/asap7/carpo_iqc/base \
     ATTR_LOGS=$R/carpo_iqc/orfs/logs/asap7/carpo_iqc/base \
     ATTR_SLICE_DB=$R/iqc_slice/orfs/results/asap7/iqc_slice/base/6_final.odb \
     ATTR_SLICE_SYNTH=$R/iqc_slice/synth.v \
     ATTR_TOP_RUN=$R/signoff/carpo_iqc-eco ATTR_TOP_CONFIG=signoff/carpo_iqc_eco.toml \
     ATTR_SLICE_RUN=$R/signoff/iqc_slice

The run took 43 seconds and wrote ``build/attribution/`` (``cells.txt``,
``cells.csv``, ``repair_buffers.txt``, ``repair_buffers.csv``, ``power.txt``,
``power.csv``). The stage databases of the ECO'd top are those of the 1.0 top
it grew from, and its own additions show as ``after 6_final``.

Cells and area
--------------

Top cells by unit and class (``re`` is resized):

==============================  =====  =====  =====  ======  ======  =====  ====  =====  ======
unit                            logic  scan   clock  setup   design  hold   port  re     total
==============================  =====  =====  =====  ======  ======  =====  ====  =====  ======
solver                          7,932  2,451      0   4,966   1,620    191     4  3,228  20,392
input capture and distribution    958  1,283      0   2,580   1,113  1,744   269    370   8,317
output return                     616  1,033      0   2,099     734    464   409    420   5,775
moment sum                        911    807      0   1,363   1,006    188     0    517   4,792
packet and registers            1,471    459      0     598     163    201    44    415   3,351
broadcast                         590    396      0     652     365      9     0    177   2,189
TAP and test                      226     62      0     347     147      9     8     35     834
clock trees                         0      0    349       0       0      0     0      0     349
shared                              4      0      0     502     103      0     0      1     610
total                          12,708  6,491    349  13,107   5,251  2,806   734  5,163  46,609
==============================  =====  =====  =====  ======  ======  =====  ====  =====  ======

The top's 5,998.5 um² of cells split into 1,219 um² of logic, 2,363 of scan
flops, 78 of clock tree, 1,107 of setup-repair, 425 of design-repair, 242 of
hold and 56 of port buffers, and 509 of resized cells. A slice holds 21,742
cells and 6,170 um² (3,112 um² of it the two SRAMs): its FIR lanes have 11,140
cells and 1,627 um², the window 3,532 and 506, the moment accumulators 2,814
and 431. The slice has 1,745 setup-repair, 4 design-repair and 703 hold buffers
and 7,745 resized cells, so its repair is mostly resizing, where the top's is
buffers.

Repair buffers of the top
-------------------------

The top has 21,332 repair buffers (1,772 um²). By path kind and stage:

=====================  ======  =====  =====  =====  =====  =====  ======
path kind              3_3 gp  3_4    3_5    4_1    5_1    ECO    total
=====================  ======  =====  =====  =====  =====  =====  ======
port to top register      860     82     16  1,583    697      2   3,240
top register to slice   1,254    102    310      0    355      0   2,021
slice to top register     891    114    184     25  1,204      0   2,418
top register to port    1,084      0    165      1    403      0   1,653
within a top unit       4,028    192  1,147      7  1,992    620   7,986
between top units         400      0    117      0    144     42     703
reset or scan enable    1,740     83    129     13    449     39   2,453
scan data                 117     28    138    231    329      2     845
clock                      12      0      0      0      1      0      13
total                  10,386    601  2,206  1,860  5,574    705  21,332
=====================  ======  =====  =====  =====  =====  =====  ======

By class and stage the setup-repair buffers came 9,656 from global placement,
2,206 from setup repair and 679 from the ECO; the design-repair buffers 601
after global placement, 4,624 after global routing and 26 from the ECO; the
hold buffers 1,856 with the clock tree and 950 after global routing; the port
buffers 730 from global placement and 4 from the clock tree hook.

Original net lengths, in um:

=====================  ======  ===========  ========  ==========  =======  ===========
path kind              cells   HPWL median  HPWL p90  far median  far max  far > 100
=====================  ======  ===========  ========  ==========  =======  ===========
port to top register    3,240         40.2     189.6        40.2    297.3          923
top register to slice   2,021         40.6     289.1        40.4    392.3          663
slice to top register   2,418         71.8     182.0        71.8    243.5          888
top register to port    1,653        100.6     183.6       100.6    260.6          837
within a top unit       7,986         46.5     242.5        42.9    528.6        2,900
between top units         703         45.7     114.7        39.1    176.5          110
reset or scan enable    2,453        225.2     712.2       189.7    659.7        1,841
scan data                 845         18.3     236.0        15.7    443.7           93
clock                      13        473.5     473.5       439.8    439.8           13
=====================  ======  ===========  ========  ==========  =======  ===========

All 663 buffers on top-register-to-slice nets longer than 100 um are in input
capture and distribution, on the nets of 95 ``u_distribute`` registers to the
slices' sample pins: 436 from global placement, 183 from design repair after
global routing, 34 after global placement and 10 from setup repair.

Causes
------

Global placement (10,386 buffers, 2.72 mW). ``GPL_TIMING_DRIVEN = 1``
(``flow/carpo_iqc/config.mk``) runs the placer's timing-driven mode, which
buffered and kept its buffers under the ``rebuffer`` names that
``count_cells.py`` reads as setup repair. Its log:

::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 935.438 um^2 (+22.89%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: 113.228 um^2 (+2.25%)
   [INFO GPL-1013] Total timing-driven delta area: 1048.67 (+25.67%)
   [INFO GPL-9047] The area went into buffers and sizes for the clock and for limits of slew, load and fanout, ...

The stage also added the port buffers (``RSZ-0027``/``0028``: 489 input and
553 output buffers, of which 730 remain). 9,656 of the final 12,541 setup-repair
buffers stem from this step, not from ``repair_timing``. The log does not say
which limit or path each buffer was for.

Setup repair with ideal clocks (2,206 buffers). ``flow/repair_place.tcl``
started from ``wns max -863.84`` and ``tns max -123069.33`` (299 endpoints,
worst ``u_solver.noise[8]/D``), removed 2,058 buffers and inserted 2,501, and
resized 32,099 instances (16,738 of them threshold swaps). Why global
placement reported a worst slack of +18 ps and this step -864 ps was not
established. The budgets these paths are repaired against are the flow SDC's:
the sample inputs arrive 400 ps and the packet inputs 490 ps into the 889 ps
period, the sample outputs must leave 360 ps and the packet outputs 490 ps
before it, with 27 ps of setup uncertainty and a 20 ps setup margin
(``SETUP_SLACK_MARGIN``) on top. The top-register-to-slice paths end on the
slice's timing model; their slack before repair was not extracted.

Design repair after global routing (4,624 buffers, 0.90 mW). ``5_1_grt``:

::

   [INFO RSZ-0037] Found 2393 long wires.
   [INFO RSZ-9972] Found 4624 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4665 buffers in 4579 nets.

The flow sets no wire-length, slew or capacitance limit of its own, so the
limits are the kit's and the router's. The slice's views allow 265 to 320 ps
of transition at its inputs. Which limit the 4,624 nets of ``RSZ-9972``
missed, and whether they are the same nets as the buffers counted here, was
not established.

Scan enable (785 buffers). ``scan_en`` drives 785 repair buffers, most of
the 2,453 control buffers. The top's scan-enable tree was not built:
``3_3_place_gp.log`` has ``[INFO FLW-0023] scan enable tree: 0 levels``, and
the repair steps buffered the port's 6,475 SE pins instead.

Hold (2,806 buffers, 0.60 mW). 1,809 are on 397 input port nets, five to a
net at the median and up to nine, although those nets are 40 um long at the
median. 545 are on 219 nets from the slices to top registers, and 368 on scan
paths. The flow asks hold of the inputs from -10 ps before the clock's mean arrival
(``constraints/carpo_iqc.sdc``) with ``HOLD_SLACK_MARGIN = 15``. Hold repair
at ``4_1_cts`` started at ``-525.055`` ps on a scan path
(``u_solver.u_divider.remainder[13]/SI``) and, once those were mended, at
``-76.072`` ps on ``u_input_capture.capture_q[221]/D``. The nets are short, so
these buffers are delay, not wire repair. How much of it the clock arrival
spread asks was not established: for the tree that clocks the input registers
(``_07399_``, 6,485 sinks) ``CTS-0901`` gives a latency of 221.7 to 471.1 ps,
``CTS-0912`` a skew of 8.9 ps, and sign-off a clock skew of 231.6 ps.

Power
-----

=========================  ======  ==========
class (mW)                 top     8 slices
=========================  ======  ==========
clock tree                  4.606      12.714
flop clock pins (est.)      7.954      26.389
scan flops, the rest        1.746       9.216
logic                       0.281      13.103
resized                     0.267      10.568
setup-repair buffers        3.298       3.079
design-repair buffers       1.070       0.001
hold buffers                0.604       0.657
port buffers                0.353       0.558
SRAMs (listed and added)        -       6.499
total                      20.181      82.784
=========================  ======  ==========

In the top, input capture and distribution draws 5.47 mW (1.70 of it in
setup-repair buffers, 1.57 in clock pins), the clock trees 4.61, output return
4.25, the solver 3.47 (3.01 of it clock pins) and moment sum 1.10. In a slice
the FIR lanes draw 5.08 mW of 10.35.

By path kind, the top's repair buffers draw 1.24 mW on port-to-register nets,
1.10 on register-to-slice, 1.09 on register-to-port, 0.90 within units and
0.86 on slice-to-register nets.

What can be recovered
---------------------

- Clocking is half the block's power: 51.7 of 102.96 mW in trees and flop
  clock pins. 1,054 top flops (602 in the solver, 219 in the registers) and
  309 flops of each slice never toggle in the workload and draw 1.37 and 0.43
  mW, nearly all of it clock. Clock gating of the solver and registers is the
  largest single target in the top.
- The timing-driven placer's 10,386 buffers are 49% of the top's repair
  buffers and 2.72 mW. A run with ``GPL_TIMING_DRIVEN = 0``, or with its
  buffers removed before design repair, would show how many the later steps
  need anyway.
- 663 buffers sit on distribution nets longer than 100 um to the slices'
  sample pins, and 888 on slice-to-register nets of the same length. These are
  register placement and floorplan questions (one distribute register feeding
  a slice across the die), not timing repair.
- The 785 buffers on ``scan_en`` would go with a built scan-enable tree.
- The 1,809 input hold buffers follow from the input hold budget and the
  clock arrival of the input capture registers, and go down with either.

Not checked
-----------

The clock pin share is an estimate about 10% low. Glitch power is not in
the runs' activity. The SRAM power is the view's plus the 0.27 mW that the
sign-off configuration adds to each. Names that a step removed and gave to a
new buffer of the same function are counted with the older stage: at setup
repair the log's 2,501 inserted buffers against 2,223 new names bound that to
under 300 buffers.

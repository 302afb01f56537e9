Slice placement repair
======================

The slice stage used to stop at global placement, where it read a WNS of
-200 ps at SS with ideal clocks. The stage now goes on through the stock
resizing step (``repair_design``), detailed placement and a setup-only
``repair_timing`` pass in ``flow/repair_place.tcl``, and writes
``build/iqc_slice/place.def`` from the repaired database. All figures are at
SS with the flow SDC (5% derates, 27 ps uncertainty) and ideal clocks.

Cause
-----

The worst paths started at ``u_moment_acc.block_sum[110]`` (SDFHx1, 235 ps
clock-to-output) and ended in ``u_window.change``. The flop's QN also runs to
the SRAM write data in the south-east corner, and that unbuffered wire gave a
421 ps slew against the 320 ps limit::

   u_moment_acc.block_sum[110]$_DFFE_PP_/QN  320.00  421.61 -101.61 (VIOLATED)
   wns max -199.70

The miss was a slew fault, not logic depth. ``repair_design`` put one buffer
in front of the SRAM branch, and the same path then read +62 ps::

   3 1.97 36.81 63.27  63.27 v u_moment_acc.block_sum[110]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...                                 62.46   slack (MET)

A second fault showed up at the top (run 003): the repair step does not
apply ``DONT_USE_CELLS`` by itself, so setup repair chose xp and HB cells,
some as output port drivers (``output261`` became HB1xp67). The hook now
calls ``set_dont_use`` first.

Results
-------

==========================  ========  =========  ==========  ==============
Stage (run 001)             WNS (ps)  TNS (ps)   Instances   Cell area um2
==========================  ========  =========  ==========  ==============
3_3 global placement        -206.6    -3360.0    22,936      2,973
3_4 after repair_design     -4.7      -9.3       22,938      2,973
3_place after setup repair  +32.2     0          22,658      2,963
==========================  ========  =========  ==========  ==============

Cell area excludes the SRAMs and taps. Repair removed 453 buffers, added
169 and resized 10,488 cells (9,063 of them by Vt), so the slice came out 278
cells and 0.3% of area smaller. SLVT is 14% of the cells. The plan's
utilisation reads 46.8% (62.4% as sign-off counts). The four chains hold
663, 663, 663 and 664 flops, and the repaired netlist passes the equivalence
check against the RTL.

The worst endpoints after repair are FIR lane registers
(``u_lane2.cross_low[10]``, ``u_lane3.cross_low[11]``,
``u_lane2.result_q[4]``), all between +27 and +33 ps. No RTL change is needed
at this stage.

Unchecked
---------

- Hold is left to the repair after the clock tree. With ideal clocks at FF
  it reads -9.2 ps (TNS -16.7 ps), on ``scan_in`` ports straight into SI pins.
- Repair uses inverter pairs on some chain nets, so the inversion count of
  each chain must be taken from the placed netlist, not from the flop count.
- The SRAM view is typical only, with the SDC's doubled derate, so slack on
  SRAM paths is an estimate.

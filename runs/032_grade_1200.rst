032 One layout at 833 ps, signed off in both grades
===================================================

Release 1.3 adds a 1.2 GHz grade (833 ps at SS) to the 1.125 GHz part on one
layout. This record covers the trials that closed both levels at 833 ps and
the recording run of the result, ``make signoff SIGNOFF_RECORD=--record`` on
``de6493f`` with the fixes to the result check and the SDC comment of
``DR-48`` in the working tree.

Trials at 833 ps
----------------

========================================  ==================================  ==================================
trial                                     what the reports showed             change
========================================  ==================================  ==================================
slice, synthesized and repaired at 833    +43.8 ps setup, +12.6 ps hold at    synthesize for 889 ps, repair at
                                          833 ps, but 53.6% utilization       833 ps
                                          (band 51 to 53%): 66 um2 more
                                          logic and inverters than 1.2
slice, synthesized at 889, repaired at    +39.0 ps, 52.7%, SLVT 27.7%         kept
833
top, first placement                      -84.4 ps on ``rst_n`` to            the flow times the path; soft
                                          ``pkt_in_ready`` (untimed in the    blockages over the channels
                                          flow); global routing overflowed
                                          141% between slices 2 and 3, where
                                          about 290 solver cells and buffers
                                          stood in the channel (25 in 1.2)
top, second placement                     0 ps at placement, 108% at the      kept
                                          tightest global-route spot
========================================  ==================================  ==================================

Synthesis's estimate of the layout at 833 ps: "the clock of 833 ps is met with
2 ps to spare" for the slice, against +44 ps at sign-off; at 889 ps in 1.2 it
said +3 ps against +45 ps. Repair counts at the slice, placement, tree and
global route: 365, 302 and 207 buffers; 920 and 357 hold buffers (1.2: 115,
119 and 93; 1,034 and 484). At the top the repair after global routing added
3,437 hold buffers (1.2: 2,934).

The recording run
-----------------

All four sign-off runs passed, with both levels run side by side in each
grade:

=========================  =============  ==============  ==============  ==============
figure                     iqc_slice      iqc_slice_1200  carpo_iqc       carpo_iqc_1200
=========================  =============  ==============  ==============  ==============
verdict                    PASS (28)      PASS (28)       PASS (29)       PASS (29)
period                     889 ps         833 ps          889 ps          833 ps
setup at SS, any endpoint  +74.1 ps       +39.0 ps        0 ps (lockups)  0 ps (lockups)
register to register       +95.0 ps       +39.0 ps        +101.0 ps       +45.0 ps
hold at FF                 +10.2 ps       +10.2 ps        +12.2 ps        +12.2 ps
power, functional          9.419 mW       9.972 mW        94.06 mW        99.71 mW
power, shift load          5.103 mW       5.148 mW        53.07 mW        53.20 mW
cell area                  3,104.9 um2    3,104.9 um2     5,020.7 um2     5,020.7 um2
=========================  =============  ==============  ==============  ==============

The worst register-to-register paths (``make reg-slack``) are
``u_lane2.product_i[1][0]`` to ``u_lane2.acc_i[15]`` in the slice and
``u_solver.even[2][0]`` to ``u_solver.half_sum[3][20]`` at the top, in
``func`` and ``mbist``; in ``shift`` and ``capture`` the top's is
``u_distribute.smp_i[174]`` into ``u_slice3/smp_i[27]`` at +241.4 ps. The
slice's worst endpoint at 889 ps is ``rst_n`` into a clock gate's enable
(+74.7 ps). Against the unscaled port budgets at 833 ps the top keeps +19.4 ps
on the sample inputs and +8.1 ps on the packet inputs (``DR-43``).

The grade's limits differ from the locked ones only here::

   period_ns = 0.833                  # 1.2 GHz at SS, the grade's period
   input_ns = [0.0, 0.375]            # ADC interface one partition away, 400 ps x 833/889
   output_ns = [0.0, 0.337]           # the equalizer abuts, 360 ps x 833/889
   input_ns = [0.0, 0.459]            # far sequencer, 490 ps x 833/889
   output_ns = [0.0, 0.459]
   [[goal]] power_mw max 103.0 (top), hold_slack_ns min 0.005 (both)

The run ended with status 2: the result check of the 1.2 GHz grade failed on
a fault of its own, as it looked for the slice's report under the name of the
1.125 GHz run. With the check fixed (``--run-name``) it passed on the same
runs. ``make slvt-by-unit`` joined ``make signoff`` after the run began, and
was run on the same layout after it. The top's layout was built a second time
within the run, after a comment of its SDC changed; its components are the
same as those sign-off read.

Own checks of the run:

- Flat timing, both levels linked: setup 0.0 ps at SS on the lockups in both
  grades, hold +12.0 ps at FF; at FF setup +63.3 ps at 889 ps and +35.3 ps at
  833 ps.
- Result checks: SLVT 27.7% (slice) and 12.2% (top); utilization 52.7%; IR at
  1.25 times the load 11.07 mV (func, 889 ps) and 11.78 mV (func, 833 ps),
  7.32 and 7.36 mV (shift), against 19 mV; shift-load power 53.07 and 53.20
  mW against 54.50 mW; the slice's shift run 5.10 mW against the 5.13 mW
  given at the top (within 2%).
- Cell count: 34,053 top cells against 37,000; 4,799 hold buffers at the top,
  1,959 on the slices' sample returns and 1,124 on the moments.
- Scan shift on the final netlists 4 of 4 chains, reset from unknown, MBIST
  through the TAP, the crossing table, hand-off with both grades' SDCs, view
  check, ECO test, chain description test, abstract check (LEF equal to 1.2's
  and 1.1's; 1,053 pins and the same arcs as 1.2's models), ``equiv-1.1`` and
  its failing case, the bench faults.

SLVT and leakage. Repair at 833 ps swapped thresholds: the slice's SLVT share
rose from 17.3% to 27.7% and the top's from 10.1% to 12.2%. The slice's
leakage at TT rose from 0.303 to 0.326 mW (+7.6%) and the top's own from
0.040 to 0.048 mW, about 0.19 mW for the block. By unit (``make
slvt-by-unit``):

========  ==============================  ======  ======
level     unit                            cells   SLVT
========  ==============================  ======  ======
slice     FIR lanes                       11,502  31.3%
slice     window                          3,599   29.2%
slice     coefficient bank                730     24.0%
slice     BIST                            1,888   23.9%
slice     moment accumulators             2,607   19.8%
top       solver                          15,342  22.1%
top       packet and registers            2,526   11.2%
top       moment sum                      3,669   8.2%
========  ==============================  ======  ======

Hold on the slices' outputs (``make slice-output-hold``, the cause is in the
specification): at FF the sample outputs keep +44.0 ps on average without
their buffers, and 51 of 520 would miss (98 in 1.2); the moments +29.6 ps and
none would miss. The 2,462 buffers on these nets add 44 and 67 ps at FF.

Crosstalk bound at 833 ps (``make crosstalk-bound``, an estimate): with the
coupling capacitance read at a Miller factor of 2, the slice's worst 200
setup endpoints fall by 4 to 77 ps, to -13.3 ps at worst
(``u_window.change[6][22]``, +64.0 ps nominal), and the top's by up to 97 ps,
to -40.4 ps (``u_moment_sum.quad_sum[31]``, +52.0 ps nominal). At a factor of
0 the worst 200 hold endpoints lose up to 19 ps, to -3.7 ps at the slice and
+1.1 ps at the top. The bound takes every neighbour as switching against the
victim at once, ignores timing windows and the slew change beyond the lumped
load, and at the top leaves out the slices' own nets, which their views hold.
Sign-off has no crosstalk analysis, and the noise cures stay off at the top
(``DR-40``).

Report excerpts
---------------

::

   SIGNOFF PASS iqc_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=9.9715 period_ns=0.833 setup_slack_ns=0.038966 hold_slack_ns=0.010191
   SIGNOFF PASS carpo_iqc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=5020.7 ... power_mw=99.706 period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.012216
   flat timing: func FF: setup 35.3 ps, hold 12.0 ps (build/flat_1200)
   PASS register to register at least 15 ps in every mode
   Top target: 34053 cells within the target of 37000

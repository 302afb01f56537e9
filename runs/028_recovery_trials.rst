028 Recovery trials on the merged sources
=========================================

We built the changes of the plan (specification, section "Area and power")
on the merged sources of ``runs/027`` and judged each layout by its repair
counts at every stage, the routed cell count and, where the trial got that
far, sign-off's ``slack``, ``electrical`` and ``power``. Each trial laid out
both levels from scratch in 8 to 10 minutes.

Changes 1 to 3 at the top
-------------------------

With placement's repairs taken back (``GPL-1013 Total timing-driven delta
area: 0.00``), ``scan_en`` got its own tree (``FLW-0023 scan enable tree: 2
levels``, 278 buffers), design repair after placement buffered 1,262 nets and
setup repair with ideal clocks started from -426 ps and added 1,235 buffers.
With the noise cures off, the repair after global routing buffered 4 nets
where the merged top had buffered 5,098 (``RSZ-9972`` no longer appears). The
nets into the slices became faster, and hold repair after global routing
added 2,565 buffers where it had added 879, so change 2 saves about half of
what the plan expected. The top routed at 33,603 cells against 45,427.

Change 4 in the slice
---------------------

The gated slice passed the bench and the equivalence proof against the 1.1
RTL (EQUIVALENT, gates as enables). Its tree passes the four gates
(``CTS-0927 clk reaches a clock gate or divider 165.2 ps before its last
register``), and the gated branches took 1,396 hold buffers against 703.
Sign-off on the first gated slice gave 9.251 mW against 10.348 mW, setup
+43.6 ps at SS and hold +4.6 ps at FF, below the flow's aim of +5 ps, on the
input ``coef_window[0]``, whose register stands 12.8 ps later in the tree
than the register that its budget counts from.

The routed hold ECO of the top was then run on the slice too. With one
margin of 7 ps, and again of 5 ps, it mended the ends under the margin, but
laying the 243 port nets again after the edit moved other inputs by up to
7 ps and left misses (``FLW-0151 2 hold and 0 setup misses are left``). With
a margin of 9 ps and a floor of 5 ps it added 16 buffers and left none.

The hold muxes that the gates replace took the synthesized slice from
2,654.7 to 2,592.0 um², and the floorplan rule narrowed it to 51.104 um, but
the routed slice then measured 53.8% by the plan's measure, over the band of
51 to 53%: the gated slice grows by 1.208 to its routed cells and taps, not
1.165. At the rule's width for that growth, 52.400 um, detailed routing left
one short on M5 beside the SRAMs' pins (``violation type: Short`` at 13.25,
71.51 um). The slice keeps 1.1's width of 51.968 um instead, at 52.4%.

Results
-------

===============================  =============  ==========  ===========  ===========  ===========
figure                           merged (027)   1 to 3      1 to 4       1 to 4, ECO  1 to 4, ECO,
                                                                         51.104 um    51.968 um
===============================  =============  ==========  ===========  ===========  ===========
top cells (target 37,000)        45,427         33,603      34,348       33,571       34,103
top cell area, um² (5,400)       5,952.8        -           -            4,975.6      5,006.4
top hold buffers                 2,834          4,114       4,935        4,190        4,443
top setup-repair buffers         11,826         1,534       -            -            2,185
top design-repair buffers        4,769          1,368       1,335        1,304        1,293
slice cells                      21,742         21,742      21,978       21,994       22,107
slice utilization, plan's        51.9%          51.9%       -            53.8%        52.4%
slice power (sign-off)           10.348 mW      -           9.251 mW     -            -
top's own power (sign-off)       20.149 mW      -           18.935 mW    -            -
===============================  =============  ==========  ===========  ===========  ===========

The last column is the layout that the sign-off runs of ``runs/029`` judge.
The power of the trial with changes 1 to 4 gives a block of 18.94 + 8 x 9.25
= 92.9 mW against the target of 97.8 mW. The trials' power was read from
sign-off runs limited to ``power``, ``slack`` and ``electrical``; the
estimate of ``scripts/power_estimate.tcl`` with a run's activity by name
served only for the top, since the gated slice's synthesis renamed most of
its gates.

Not checked in the trials: the shift-load power, the own checks on the final
netlists and the hand-off, which the release run does.

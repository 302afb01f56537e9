027 The merged sources laid out with the 1.1 flow
=================================================

Release 1.1 reached the block as a functional ECO on the routed 1.0 top. Its
patches are now applied to the sources (commit ``e635a36``), so we laid both
levels out again from them with the flow unchanged, as the reference for
every change of release 1.2. The slice's sources did not change, and its
routed DEF is byte for byte that of ``runs/025``. The top was synthesized
from the merged RTL and laid out from scratch in 8 minutes (both levels).

Sign-off of the top (``signoff run signoff/carpo_iqc.toml``, 46 minutes on 12
threads) passed 28 checks. It failed ``levels``, because this build held no
slice run that had judged the same GDS, and ``record``, whose rows are those
of release 1.0; both are expected of a run outside ``make signoff``. Without
the slice run, its ``power_mw`` counts the top's own instances alone, so the
block's figure below adds the slice's 10.348 mW from ``runs/025`` eight times.

==========================================  ===================  ===================
figure                                      1.1, ECO'd top       merged, 1.1 flow
==========================================  ===================  ===================
top cells without taps and fill             46,617               45,427
top cell area (sign-off)                    5,998.55 um²         5,952.81 um²
top's own power, functional workload        20.18 mW             20.15 mW
block power (eight slices at 10.348 mW)     102.96 mW            102.93 mW
clock, sequential, combinational (top)      4.61, 9.70, 5.87 mW  4.54, 9.72, 5.89 mW
setup at SS, worst                          0 ps (lockups)       0 ps (lockups)
hold at FF, worst                           +11.7 ps             +14.1 ps
wire length (top)                           496,092 um           483,958 um
coverage, lines and branches                98.2%, 97.3%         98.2%, 97.3%
mutants caught, all and control             96.7%, 95.0%         96.7%, 95.0%
==========================================  ===================  ===================

The ECO's 3,427 added and 1,960 removed cells account for most of the
difference in cells. By ``make attribution`` the merged top holds 20,191 repair
buffers, against 21,332 in 1.1 (``runs/026``), in the same pattern:

======================  ============  =================  =======  =======  ======
class x stage           placement     design repair      tree     routes   total
======================  ============  =================  =======  =======  ======
setup-repair buffers    9,838         0                  1,977    11       11,826
design-repair buffers   0             444                0        4,325    4,769
hold buffers            0             0                  1,954    879      2,834
port buffers            759           0                  3        0        762
======================  ============  =================  =======  =======  ======

Placement's repairs (``GPL-1013 Total timing-driven delta area: 1075.60
(+25.45%)``), the scan-enable tree that found ``scan_en`` buffered
(``FLW-0023 scan enable tree: 0 levels``) and the repair after global routing
(``RSZ-9972 Found 5290 net(s) into or over blocks that need sharper edges``)
are the causes of ``runs/026`` again.

Not run here: the shift-load run, the own checks on the final netlists and the
hand-off, which the release run does; the power attribution, which needs a
top run that counts the slices.

Whole sign-off on the 52% outline
=================================

``make signoff SIGNOFF_RECORD=--record`` ran on commit ``22f3ed3`` in the
working tree, on the layouts of ``runs/015`` and ``runs/016``, which the same
rules had built from the committed files. It laid the top out beside the
slice's sign-off, ran both levels whole with ``--record`` (slice on 6 threads,
top on 12) and their shift-load variants, and then the project's own checks
and the hand-off. Both levels say SIGNOFF PASS::

   SIGNOFF PASS iqc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS carpo_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's whole run took 32 minutes and the top's 40, most of it in DRC on
245 of the top's windows. ``runs/signoff.csv`` holds the recorded figures.

Figures
-------

=============================  ===================  =====================
figure                         iqc_slice            carpo_iqc
=============================  ===================  =====================
setup at SS                    +42.1 ps             0 ps on the lockups (time
                                                    borrowed), +44.5 ps
                                                    register to register
hold at FF                     +8.2 ps              +11.7 ps
clock arrival at SS            214 ps               482 ps (clk)
port register skew             9.5 ps               12.4 ps
power, functional              10.35 mW             102.9 mW
IR, functional                 0.17% (1.20 mV)      1.13% (7.91 mV, VSS)
power, shift                   5.10 mW              54.3 mW (slices at 5.10)
IR, shift                      0.06% (0.44 mV)      0.76% (5.29 mV, VSS)
coverage, lines / branches     100% / 100%          98.0% / 97.1%
mutants, all / control         27 of 30, 19 of 20   29 of 30, 19 of 20
cells                          19,310 synthesized,  23,610 synthesized,
                               21,740 placed        45,142 placed
utilization                    51.9% (66.4%)        73.9% sign-off's
die area                       9,878 um²            117,050 um² (goal 117,500)
=============================  ===================  =====================

The top's shift-load run first counted each slice at the 5.20 mW of the old
layout's slice; the slice now draws 5.096 mW, 2.04% less, which the result
check fails, so the top's shift configuration now states 5.10 mW and its
shift-load run was made again (``--only power,ir``).

Own checks
----------

The steps after the sign-off runs failed on four things of the project's own,
each fixed and run again on the same files:

- ``check-results`` found no shift-load report of the top, because the top's
  shift-load run was being made again (see above).
- ``cell-count`` refused the synthesized netlists as newer than the layouts:
  synthesis had been rerun by the bench list's change and gave the same
  netlist. The count now matches the netlist to the layout by its cells.
- ``ir-maps`` found no shift-load report of the top, as above.
- ``scan-sim`` shifted every chain correctly, but the chain tracer took each
  scan clock's new port buffer for the mux input and found no scan clock.

==========================================  ===========================================
check                                       result
==========================================  ===========================================
flat timing, every mode at SS and FF        PASS; setup 0.0 ps at SS on the lockups,
                                            +138.9 ps at FF; hold +32.4 ps at SS, +11.7
                                            ps at FF; every slice pin's net carries
                                            each level's part once (1,952 pins)
flat timing test                            every bad input fails
group crossings in shift and capture        at least 1,399 ps setup and 173 ps hold
                                            into the lockups, 2,654 ps and 938 ps out
                                            of them (``build/crossings``)
check-results                               PASS: SLVT 19.8% slice, 13.6% top;
                                            utilization 51.9%; SRAMs 0.412 and 0.401
                                            mW; IR at 1.25 x load 11.39 mV
                                            functional, 7.17 mV shift (19 mV)
scan shift, final netlists                  4 of 4 chains, 6,922 to 6,930 bits
four-state reset, final netlists            pass, no unknown output
MBIST, final netlists                       6 of 6 cases, 2,951 clk cycles a run
hand-off                                    39 files, MANIFEST and SHA256SUMS
view check and its test                     PASS at both levels; every bad view fails
ECO test on the routed top                  clean database unchanged; a planted miss
                                            of -36.3 ps mended to +9.0 ps, 0 routing
                                            violations
chain description test                      PASS; a longer trace fails
==========================================  ===========================================

The static IR maps of both levels and both loads are in ``runs/img``
(``ir_slice_func.png``, ``ir_slice_shift.png``, ``ir_top_func.png``,
``ir_top_shift.png``), with each phase group's densest scan flops outlined.
The top's worst spots sit on group 0's clock buffers at the north-west and in
the west column (5.29 mV on VSS in shift at (20, 232) um), where the top's own
group 0 flops cluster; group 0 as a whole, the top's 6,473 flops with slices 0
and 1, sees 3.0 to 3.6 mV on average on VSS in shift, against 2.7 to 3.0 mV for
groups 1 to 3.

Release
-------

Beside that make, each level was also run whole with the release bars
(``signoff run ... --release --out build/signoff/release_*``), on the same
layouts and the bench of ``f523200`` onwards::

   SIGNOFF PASS iqc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS carpo_iqc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run also found its 19 main figures within 2% of those
recorded. Release 1.0 is not made: it needs ``make signoff`` from a fresh clone
of the release commit with an empty ``build/``.

Cells
-----

``make cell-count`` classes every routed cell by the names the flow gives:

==========================  =========  =========
class                       iqc_slice  carpo_iqc
==========================  =========  =========
logic                       8,532      11,047
scan                        2,655      6,489
clock tree                  110        349
hold buffers                703        2,806
setup repair                9,490      18,441
design repair (slew, wire)  4          5,257
port buffers                240        734
without taps and fill       21,742     45,150
taps and row ends           1,564      14,878
fillers, decaps, ties       34,788     126,053
==========================  =========  =========

Setup repair counts 7,745 resized cells at the slice and 5,774 at the top, and
12,264 buffers rebuilt at the top. The block holds 219,078 instances without
taps and fill (eight slices and the top), against the specification's
estimate of about 208,000 (+5%), and 650,758 with them; sign-off's own count of
synthesized cells over both levels is 178,048. The plan's sizes are
corrected to about 21,700 a slice and 45,000 for the top: the top's solver is
about 12,000 cells, and repair and hold buffers add about 24,000. The filters
keep T = 4 taps: T was set at the first synthesis to bring the block nearest
the estimate, and the routed block at T = 4 is already 5% above it, so a
fifth tap, which adds a multiply-accumulate to each tributary of every lane,
would move it further away.

Fresh clone
-----------

A fresh clone of ``721eb89`` with an empty ``build/`` rebuilt both levels to
GDS with ``make final-slice views-final-slice final-top`` in 8 minutes. Both
final DEFs are byte for byte those that were signed off, and both GDS files
hold the same layout (KLayout's layout comparison; the files differ only in
the date of their header).

Unchecked
---------

- ``make signoff`` itself did not run from a fresh clone with an empty
  ``build/``: the sign-off runs read layouts built earlier in the same working
  tree by the same rules, which a fresh clone rebuilds identically (above).
- Power, IR and the SRAM paths rest on the SRAMs' typical-only view and are
  estimates.

029 Release 1.2
===============

Release 1.2 is commit ``896a318``. It lays both levels out again with the four
changes of the plan (specification, section "Area and power"; trials in
``runs/028``), and meets every target of the release against 1.1.

The release run
---------------

``make signoff SIGNOFF_RECORD=--release`` on a fresh clone of ``896a318`` with
an empty ``build/`` rebuilt both levels from the RTL to GDS (both final DEFs
byte for byte those of the development runs) and ran for 137 minutes:

- ``iqc_slice``: SIGNOFF PASS, 28 checks, the lock and the record of 18
  figures included; 9.284 mW, setup +45.4 ps at SS, hold +9.4 ps at FF, IR
  0.17%, coverage 100% and 100%, mutants 29 of 30 and 18 of 20.
- ``carpo_iqc``: SIGNOFF PASS, 30 checks, the lock, the record of 19 figures,
  ``levels`` and the goals of 1.2 included (5 of 5); 93.30 mW, cell area
  5,006.4 um², setup 0 ps at SS on the lockups, hold +13.6 ps at FF, IR
  1.13%, coverage 98.2% and 97.3%, mutants 29 of 30 and 19 of 20.
- Shift-load runs: 5.128 mW and 53.45 mW, IR 0.06% and 0.70%.
- Own checks that passed in the run: flat timing in every mode at SS and FF
  (setup 0.0 ps on the lockups, hold +12.1 ps at FF), the result checks (SLVT
  17.3% and 10.1%, utilization 52.4%, SRAMs 0.412 and 0.401 mW, IR at 1.25 x
  11.39 and 6.66 mV against 19 mV, shift power 53.45 mW), the cell count with
  its target (34,103), the reset and MBIST simulations on the final netlists
  (1 of 1, 6 of 6), the crossing table, the IR maps, the view check and its
  test, the abstract check (LEF equal to 1.1's) and the failing case of the
  proof against 1.1.

Six own steps failed, each on a fault of the project's checks or of a test,
not of the layout, and were fixed in later commits and run again on the
same build:

- ``scan-sim``, the hand-off's chain description and its test: setup repair
  had put a CKINVDCx20 on ``scan_en`` before the scan-enable tree, and the
  chain tracer knew only INV cells as inverters (``45295d7``). Rerun: 4 of 4
  chains, every bit, and the hand-off built with its chain description.
- ``flat-test``: the boundary check failed on the test's missing slice as it
  must, but listed the pins of the slice beside it first, which the test's
  pattern did not take (``45295d7``). Rerun: every case as expected.
- ``eco-test``: the test plants a hold miss by taking hold buffers off a pin
  at 8 ps each, and the HB4 cells of 1.2 left no chain long enough
  (``5673dfe``). Rerun: the planted miss of -22.0 ps mended to +12.6 ps, the
  clean database left unchanged.
- ``equiv-1.1``: on the placed slice the proof ended INCONCLUSIVE after its
  20-minute budget (64 compare points); it now runs on the synthesized slice,
  which sign-off's equivalence ties to the final netlist (``05d7748``).
  Rerun: EQUIVALENT, mode replace, the gates read as enables.

The hand-off set was then built again on the release run's files: 39 files
with MANIFEST.rst and SHA256SUMS, the manifest naming ``05d7748``, the commit
with the fixes; the view check and its failing cases passed again.

A clean ``make signoff`` from a fresh clone of the commit with these fixes
has not run yet.

Targets
-------

=========================================  ===============  ===============  ==============
figure                                     1.1 (``025``)    1.2              target
=========================================  ===============  ===============  ==============
top cells without taps and fill            46,617           34,103           37,000
top cell area (sign-off)                   5,998.55 um²     5,006.39 um²     5,400 um²
block power, functional workload           102.96 mW        93.30 mW         97.8 mW
block power, shift load                    54.50 mW         53.45 mW         54.50 mW
=========================================  ===============  ===============  ==============

Cells, area and power by class
------------------------------

``make attribution`` on the release layout and its sign-off runs:

================================  =======  =======  ==========  ==========
top, cells and area               1.1      1.2      1.1 um²     1.2 um²
================================  =======  =======  ==========  ==========
logic                             12,708   13,013   1,219       -
scan flops                        6,491    6,726    2,363       -
clock tree                        349      511      78          -
setup-repair buffers              13,107   2,185    1,107       -
design-repair buffers             5,251    1,293    425         -
hold buffers                      2,806    4,443    242         -
port buffers                      734      1,051    56          -
resized                           5,163    4,873    509         -
total                             46,609   34,095   5,998.5     5,006.4
================================  =======  =======  ==========  ==========

=============================  ========  ========  ========  ========
power, mW                      1.1 top   1.2 top   1.1 x 8   1.2 x 8
=============================  ========  ========  ========  ========
clock tree                     4.606     5.082     12.714    10.792
flop clock pins (estimate)     7.954     7.952     26.389    19.792
scan flops, the rest           1.746     2.127     9.216     8.904
logic and resized              0.548     1.191     23.671    23.544
setup-repair buffers           3.298     0.428     3.079     3.152
design-repair buffers          1.070     0.653     0.001     0.016
hold buffers                   0.604     0.681     0.657     1.032
port buffers                   0.353     0.914     0.558     0.544
SRAMs, listed and added        -         -         6.499     6.496
total                          20.181    19.027    82.784    74.276
=============================  ========  ========  ========  ========

In each slice the window now draws 0.38 mW and the coefficient bank 0.03 mW
in all, where their flops alone drew 0.69 and 0.32 mW in 1.1, and the
slice's tree 1.35 mW against 1.59. At the top the repair buffers of 1.1 drew
5.33 mW and now draw 2.68 mW; the top's tree rose by 0.48 mW with the
scan-enable tree and the new placement.

The top's 7,227 repair buffers by kind of path and stage:

====================  ============  ==============  ============  =======  =======  =======
class x stage         placement     design repair   setup repair  tree     routes   total
====================  ============  ==============  ============  =======  =======  =======
setup-repair buffers  0             0               129           86       225      440
design-repair buffers 0             1,287           0             0        6        1,293
hold buffers          0             0               0             1,509    2,934    4,443
port buffers          1,037         0               0             14       0        1,051
====================  ============  ==============  ============  =======  =======  =======

Of the hold buffers 2,748 sit on nets from the slices' moment and sample
outputs to top registers and 1,202 on the input ports. They are the largest
class left, and the next place to look.

Margins
-------

The slice gave slack to power only through its clock gates: setup at SS is
+45.4 ps in every mode against +42.1 ps in 1.1, and hold at FF +9.4 ps against
+8.2 ps. The top keeps 0 ps at SS on the lockups (time borrowed, as before)
and +13.6 ps of hold at FF against +11.7 ps.

Not done or open
----------------

- The clean fresh-clone run of the fixed own checks, above.
- Slice mutant survivor 107 (the active set's gate without its reset term) is
  observable, and the locked testbench never resets the core after a commit;
  ``tests/coef_bank`` covers it.
- On the gated RTL the k-induction proofs of survivors 90 and 108 return
  UNKNOWN; they pass twelve cycles from reset.
- The top's hold buffers rose to 4,443, most of them on the slices' outputs
  into top registers (2,748).

Report excerpts
---------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS carpo_iqc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   shift-load power, block            53.45 mW   at most 54.50 mW  PASS
   Top target: 34103 cells within the target of 37000
   abstract: the LEF equals release 1.1's
   equiv-1.1-test: the proof fails on the wrong enable, as it must

Release run from a fresh clone
==============================

The closure runs of ``runs/017`` read layouts that the working tree had built
earlier. This run makes the whole flow from committed files alone. Commit
``5b2425c`` was cloned into a new folder with an empty ``build/`` (a plain
folder, not a link), and ``make signoff SIGNOFF_RECORD=--release
SIGNOFF_THREADS=6 TOP_SIGNOFF_THREADS=12`` ran there, so that both whole
sign-off runs judged the release bars. The clone stayed clean.

==============  ========  ===============================================
step            ended     result
==============  ========  ===============================================
start           09:07:45
slice to GDS    09:10:38  ``build/iqc_slice/final.def``, same bytes as before
top to GDS      09:18:54  ``build/carpo_iqc/final.def``, same bytes as before
                          (laid out beside the slice's sign-off)
iqc_slice       09:33:48  SIGNOFF PASS, release bars, 27 passed
slice shift     09:44:51  power and IR pass, 5.096 mW
carpo_iqc       10:37:24  SIGNOFF PASS, release bars, 29 passed
top shift       10:50:33  power and IR pass, 54.30 mW
own checks      11:03:24  all pass (below), hand-off built
view checks     11:07:29  all pass; make exited 0 after 119 min 44 s
==============  ========  ===============================================

Both final DEFs are byte for byte those of the working tree that
``runs/015`` to ``runs/017`` measured. The verdicts::

   SIGNOFF PASS iqc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS carpo_iqc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports hold ``"release": true`` and nothing under ``not_run``. The
record check passed 18 of 18 figures at the slice and 19 of 19 at the top
against ``runs/signoff.csv``. The lock check had nothing to judge, since the
clone's folder has no locked limits beside it; in the working tree the same
check passes (``signoff lock``, and the release runs of ``runs/017``, 28 and
30 checks).

Figures of the sign-off runs::

   iqc_slice  setup_slack_ns=0.042126 hold_slack_ns=0.008175 power_mw=10.348
              synth_cells=19310 cell_area_um2=3057.6 timed_endpoints=22703
   carpo_iqc  setup_slack_ns=0 hold_slack_ns=0.011654 power_mw=102.93
              synth_cells=23610 die_area_um2=1.1705e+05 timed_endpoints=58606
              exceptions=18 excepted_endpoints=572
   shift      iqc_slice 5.0961 mW, carpo_iqc 54.295 mW

The project's own checks on the final netlists and reports:

- flat timing, every mode at SS and FF: PASS; func SS setup 0.0 ps on the
  lockups, hold 11.7 ps at FF in every mode; its test fails on every bad
  input (missing SPEF, corner, view, LEF; bad mode; garbled; tight; a
  boundary net missing, twice or overlapping);
- result checks: PASS; SLVT 19.8% (4,311 of 21,740) and 13.6% (6,152 of
  45,142); slice utilization 51.9% by the plan's measure; SRAMs 0.412 and
  0.401 mW; IR at 1.25 times the load 8.60 and 11.39 mV functional, 4.37 and
  7.17 mV shift (at most 19 mV); the slices' shift power given to the top
  (5.1 mW) equals the slice's run within 2%;
- cell count: block 219,078 instances without taps and fill (+5% on
  208,000), 650,758 with them; top hold buffers 2,806 by class;
- scan shift on the final netlists with the staggered phases: 4 of 4
  chains (6,922 to 6,930 bits), every bit;
- four-state reset on the final netlists: pass;
- MBIST through the TAP on the final netlists: 6 of 6 cases (clean, stuck
  at 1, stuck at 0, open, two faults, a fault on the last read);
- hand-off: 39 files with ``MANIFEST.rst`` and ``SHA256SUMS``; view check
  PASS at both levels and its test fails on a pin moved or dropped; ECO test
  leaves a clean database unchanged and mends a planted miss with no
  routing violation; chain description test passes and fails as it should.

Every figure equals the one of ``runs/017``. Release 1.0 is made from these
files; the release commit adds documents, records and the mutant proofs of
``tb/formal``, none of which ``make signoff`` reads.

The release commit itself
-------------------------

The same make then ran on a fresh clone of the release commit ``026f09c``,
this time inside the tree that holds the locked limits, so that the lock
check had something to judge, with ``build/`` a link to a new, empty folder::

   SIGNOFF PASS iqc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS carpo_iqc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============  ========  ===============================================
step            ended     result
==============  ========  ===============================================
start           11:10:47
slice to GDS    11:12:45  same DEF bytes as the run above
top to GDS      11:18:31  same DEF bytes as the run above
iqc_slice       11:33:29  SIGNOFF PASS, release bars, 28 passed
slice shift     11:42:07  5.096 mW
carpo_iqc       12:25:28  SIGNOFF PASS, release bars, 30 passed
top shift       12:35:55  54.30 mW
own checks      12:47:13  all pass, hand-off built (MANIFEST names ``026f09c``)
view checks     12:51:20  all pass; make exited 0 after 100 min 33 s
==============  ========  ===============================================

Both reports hold ``"release": true`` with nothing under ``not_run``, the
record check passed 18 of 18 and 19 of 19 figures, and every figure and own
check result above came out the same. The hand-off files differ from the
first run's only in the GDS and SPEF headers' dates; the three SPEF files of
a level are one extraction, since the kit has one set of RC rules
(``doc/integration.rst``).

A clean-clone CI run of ``026f09c`` (``.ci/run`` with an empty ``HOME``)
passed in 10 min 37 s beside it.

025 Release 1.1 from a fresh clone
==================================

Commit ``d6f38c1`` ("Carpo-IQC release 1.1") was cloned beside the working
tree with an empty build folder, so that the locked limits lie beside it, and
``make signoff SIGNOFF_RECORD=--release SIGNOFF_THREADS=6
TOP_SIGNOFF_THREADS=12`` ran there. A CI trial of a later commit with the same
build inputs and a whole run of the 1.0 top's configuration ran beside it for
part of the time, so the times below are longer than on a quiet machine.

==============  ========  ===============================================
step            ended     result
==============  ========  ===============================================
start           21:48:15
slice to GDS    21:50:46  ``build/iqc_slice/final.def``
1.0 top to GDS  21:58:27  ``build/carpo_iqc/final.def``
ECO to GDS      22:01:44  ``build/carpo_iqc_eco/final.def``
iqc_slice       22:24:39  SIGNOFF PASS, release bars, 28 passed
slice shift     22:36:48  power and IR pass, 5.096 mW
carpo_iqc-eco   23:27:24  SIGNOFF PASS, release bars, 31 passed
ECO shift       23:39:00  power and IR pass, 54.50 mW
own checks      23:59:55  all pass, hand-off built; make exited 0 after
                          131 min 40 s
==============  ========  ===============================================

::

   SIGNOFF PASS iqc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS carpo_iqc-eco: 31 passed; not applicable: antenna, rebuilt, faults

Both reports hold ``"release": true`` and nothing under ``not_run``. The lock
check passed at both levels, the record check 18 of 18 figures at the slice
and 19 of 19 at the ECO'd top, frozen 6 of 6 and goals 8 of 8 (3,427 cells
added, 1,960 removed, none moved or resized, 7,470 nets rerouted). The ECO's
DEF is byte for byte the one of ``runs/023``, and the 1.0 top's DEF the one of
``runs/021``.

Figures
-------

=============================  ===================  =======================
figure                         iqc_slice            carpo_iqc-eco
=============================  ===================  =======================
setup at SS                    +42.1 ps             0 ps on the lockups,
                                                    +40.3 ps register to
                                                    register
hold at FF                     +8.2 ps              +11.7 ps
power, functional              10.35 mW             102.96 mW
IR, functional                 0.17% (1.20 mV)      1.13% (7.91 mV)
power, shift                   5.10 mW              54.50 mW
IR, shift                      0.06% (0.44 mV)      0.77% (5.38 mV)
coverage, lines / branches     100% / 100%          98.2% / 97.3%
mutants, all / control         27 of 30, 19 of 20   29 of 30, 19 of 20
=============================  ===================  =======================

Own checks
----------

Every own check ran on the ECO'd netlists and layout of this build:

- flat timing in every mode at SS and FF: pass, setup 0.0 ps at SS on the
  lockups and hold +11.7 ps at FF; its test fails on each bad input;
- result checks: pass, SLVT 19.8% at the slice and 15.4% at the top, IR at
  1.25 times the load 11.39 mV functional and 7.28 mV shift (VSS) against
  19 mV, the slice's shift power as given within 2%;
- cell count: the top 46,617 cells without taps and fill, the block 220,545
  (+6%); IR maps, crossing table and both pictures drawn;
- scan shift 4 of 4 chains, every bit (chain 0 6,925 bits), four-state reset
  pass, MBIST 6 of 6 cases;
- hand-off of release 1.1, 39 files with ``MANIFEST.rst`` and ``SHA256SUMS``;
  view check pass and its test; the 1.0 hold ECO's test and the chain
  description's test pass;
- ``eco-equiv`` EQUIVALENT, ``eco-equiv-test`` NOT-EQUIVALENT as required;
- ``abstract-check``: the LEF equals release 1.0's; every timing model has the
  same 1,053 pins and arcs, with the largest change ``in_valid``'s hold
  requirement, +62.95 ps at SS, as ``doc/integration.rst`` lists.

The release 1.0 configuration
-----------------------------

``signoff/carpo_iqc.toml``, release 1.0's configuration, lost its ``design``
and ``[files]`` to its own file when the base settings became shared with the
ECO's. A whole run of it with ``--release`` on the 1.0 database of the working
build (the layouts of ``runs/021``) ran beside this one on three threads:
it gave ``SIGNOFF PASS carpo_iqc: 30 passed; not applicable: frozen, antenna,
rebuilt, faults``, with the lock and the record (19 of 19) included, in 172
minutes on three threads. Release 1.0's configuration still passes.

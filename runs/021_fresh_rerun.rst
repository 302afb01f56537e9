Release bars again on a fresh clone of 17ce343
==============================================

After release 1.0, ``tb/formal`` gained the induction proofs and the
``zerophase`` case its segment beyond the skew table (``runs/020``). The
machine image had also changed (Debian 13, sign-off 1.6d, the same synthesis,
router, simulator and equivalence versions as ``tools/README.rst`` gives).
Commit ``17ce343`` was cloned beside the working tree with an empty build
folder, so that the locked limits lie beside it, and ``make signoff
SIGNOFF_RECORD=--release SIGNOFF_THREADS=6 TOP_SIGNOFF_THREADS=12`` ran there
while a CI trial of the same commit ran beside it.

==============  ========  ===============================================
step            ended     result
==============  ========  ===============================================
start           15:03:23
slice to GDS    15:07:53  ``build/iqc_slice/final.def``
top to GDS      15:20:47  ``build/carpo_iqc/final.def``
iqc_slice       15:37:28  SIGNOFF PASS, release bars, 28 passed
slice shift     15:49:23  power and IR pass, 5.096 mW
carpo_iqc       16:40:23  SIGNOFF PASS, release bars, 30 passed
top shift       16:53:20  power and IR pass, 54.30 mW
own checks      17:14:23  all pass, hand-off built; make exited 0 after
                          129 min 44 s
==============  ========  ===============================================

::

   SIGNOFF PASS iqc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS carpo_iqc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports hold ``"release": true`` and nothing under ``not_run``. The lock
check passed at both levels, and the record check 18 of 18 figures at the
slice and 19 of 19 at the top. The bench ran its twelve runs at both levels
(15 and 20 items) and on both final netlists (gatesim 24 of 24 at each
level), with the extended ``zerophase``. The mutant survivors are those of
``runs/020``.

Every figure equals the release run's (``runs/019``): slice setup +42.1 ps at
SS and hold +8.2 ps at FF, 10.348 mW; top setup 0 ps on the lockups and hold
+11.7 ps at FF, 102.93 mW; shift 5.096 and 54.295 mW; flat timing in every
mode at SS and FF with setup 0.0 ps on the lockups and hold +11.7 ps;
``check-results`` PASS (SLVT 19.8% and 13.6%, utilization 51.9%, SRAMs 0.412
and 0.401 mW, IR at 1.25 times the load 11.39 mV functional and 7.17 mV
shift); scan shift 4 of 4 chains (6,922 to 6,930 bits); four-state reset and
MBIST 6 of 6 on the final netlists; hand-off of 39 files with the view check,
the ECO test and the chain description test passing.

The CI trial of ``17ce343`` on a clean clone with an empty HOME passed in
1,096 s, slower than the 637 s of ``026f09c`` because it shared the machine
with this run. The first CI trial of this stop, on a commit that had added
the skew segment as a thirteenth bench run, failed the top's ``design``
check and is described in ``runs/020``.

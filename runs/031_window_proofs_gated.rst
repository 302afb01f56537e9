031 Window proofs on the gated RTL
==================================

Since the slice's window sums sit behind a clock gate (release 1.2), the
window miter runs with every clock edge a step of its own. Its bounded checks
passed for twelve cycles from reset, but the k-induction proofs of the window
survivors (90 at the slice, 108 at the top) returned UNKNOWN.

Cause
-----

The induction traces did not point at the gate's latch, which follows the
enable in the low step before every edge. They held the clock low for 19
steps with the reset count at 3: with the clock free to stop, a trace of any
length can sit in the first reset, and the old invariants tied the two copies
only once the input rules had settled. One edge later the copies' moment words
differed, loaded from sums that nothing had tied. More steps cannot help, so
every invariant has to carry over a single cycle.

Fix
---

The invariants of ``tb/formal/mutant_miters.sv`` now hold from the first edge
of the first reset, each as an assertion that the base case checks and the
induction proves (no state is assumed):

- Until the rules settle, the last edge sampled reset low.
- From the first edge every register with a reset, the sums and the gate's
  latched enable are equal in both copies, since that edge resets both and the
  gate is open for the clear.
- After an edge in reset or MBIST the original's write step, update step and
  full flag are clear.
- From the second edge the registers without a reset, the moment word and the
  change step are equal. The change step waits one edge because the mutant of
  survivor 108 loads it on the first edge from the power-up value of the
  update step.

The mutants' own differences are left as before, and the checks that leave
them out (``_strict``) or drop the MBIST select rule (``_any_select``) fail
as they must, now at steps 11 to 13 on the intended differences.

Results
-------

``bash tb/formal/run.sh build/formal/all`` on ``79cb39a`` with the new
invariants, 12 passed and 0 failed:

==========================  ====================  ======
check                       result                time s
==========================  ====================  ======
coef_9                      PASS                  102
window_90                   PASS (24 steps)       22
window_107                  PASS (24 steps)       27
window_90_proof             PASS, k-induction     95
window_107_proof            PASS, k-induction     88
solver_2                    PASS                  3
window_90_any_select        FAIL, as it must      4
window_90_proof_any_select  FAIL, as it must      21
window_90_proof_strict      FAIL, as it must      15
window_107_proof_strict     FAIL, as it must      18
solver_2_any_state          FAIL, as it must      2
solver_2_no_clear           FAIL, as it must      2
==========================  ====================  ======

::

   SBY [window_90_proof] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY [window_90_proof] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [window_90_proof] summary: successful proof by k-induction.

Not done
--------

The moment miter's invariants still start once the rules settle. Its mutant
(window_19 and moment_29 of release 1.1) no longer matches the gated RTL and
is not in the default list, so it was not run.

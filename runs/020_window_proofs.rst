Proofs for the window survivors and a bench run beyond the skew table
=====================================================================

Four mutant survivors rested on bounded checks of 16 and 24 cycles from
reset (``runs/014``, ``runs/018``): slice 19, 29 and 90 in the window and
block sums and top 107 in the window's change step. The prover had not
closed their miters because each copy holds nine 29-bit sums, and the top's
bench had no run that raised FLAGS bit 3, so the solver's branch for a skew
beyond the table was checked only in the solver's unit test.

Induction with tied copies
--------------------------

The window and block record miters now carry state invariants under the
define ``STATE_INVARIANTS``. Once the input rules are settled, every register
of the mutant equals the original's, with one exception for each mutant:

============  ==================================================================
mutant        register allowed to differ
============  ==================================================================
window 90     ``update_step``, as the mutant's 1 in the cycle after select rises
window 107    ``change_step``, as the mutant's 1 in the cycle after reset falls
window 19     ``window_sum[3]`` in the cycle after select rises or reset falls,
              and ``mom_data`` only with ``mom_valid`` low in that cycle
block 29      ``block_sum`` except when the window takes the record in, and the
              window's ``change`` except when it is added to the sums
============  ==================================================================

The reset counter of the input rules is bounded by an assertion, so that an
induction trace cannot start in the middle of the first reset. These are
assertions, proved in the same run as the output comparison, and no input
rule was added or changed. The four ``_proof`` checks end with ``successful
proof by k-induction`` at a depth of 10.

Each exception is needed. A ``_strict`` variant of each check asserts the
register equal throughout and fails on a reachable trace whose difference
never reaches a compared output (window 107 at step 7, with reset held low,
window 90 at step 6, window 19 at step 8, block 29 at step 4), and ``window_90_proof_any_select``, without the rule on
MBIST select, fails at step 7. The bounded checks stay in the list.

The run script also made its output folder absolute. With the default
relative folder, sby could not find the mutant copies and every miter check
but the solver's ended with no result, which the script counted as a
failure.

``bash tb/formal/run.sh``, 155 s::

   ok   window_19_proof: PASS as expected, 8 s
   ok   window_90_proof: PASS as expected, 8 s
   ok   window_107_proof: PASS as expected, 8 s
   ok   moment_29_proof: PASS as expected, 11 s
   ...
   ok   window_107_proof_strict: FAIL as expected, 3 s
   ok   moment_29_proof_strict: FAIL as expected, 4 s
   18 passed, 0 failed

A skew beyond the table
-----------------------

The generated case ``zerophase`` now goes on after its held-skew set is
active. It reads SKEW, FLAGS and two ACTIVE_COEF words (skew 0, FLAGS 0x20),
and then drives gain 1.1, phase 8 degrees and skew 0.45 sample with a carrier
offset of 0.15 rad/sample. The first-order estimate of that signal lies
beyond the table, as ``doc/solver.rst`` gives it, and the model expects FLAGS
0x28 at the end with 4 of 6 solves committed. The first 916 input lines and
800 output vectors are those of the old case. The run passes in Verilator,
and fails with ``FLAGS: expected 00000020, got 00000028`` on a copy with the
expected word set back to the old case's. The other cases regenerate
unchanged.

A first try added the segment as a thirteenth run, ``skewrange``. Its
sign-off passed bench and mutants, but the clean-clone CI trial failed the
top's ``design`` check (``bench/runs: 13 runs (at most 12)``), since sign-off
takes twelve runs at most, so the segment went into ``zerophase``.

``make function`` on the working tree, both levels::

   iqc_slice  PASS lock, design (14 of 14), bench (15 of 15, 131 s), mutants (212 s)
   carpo_iqc  PASS lock, design (14 of 14), bench (20 of 20, 132 s), mutants (448 s)
           note: survivor 2 (all): rtl/iqc_solver.sv:725: u_solver.skew_new[5] stuck at 1 ...
           note: survivor 107 (control): rtl/iqc_window.sv:124: '!rst_n' stuck at 0 ...

The extended run passes through the skew divide's branch beyond the table,
and top mutant 2 still survives, as its proof in ``runs/018`` says it must.

Survivors left
--------------

============  ==================================  ===========================
level         survivors                           evidence
============  ==================================  ===========================
slice         9 (coefficient shadow reset)        proved, all time
slice         19, 29, 90 (window and block sums)  proved, all time (this run)
top           2 (solver skew bit)                 proved, all time
top           107 (window change step reset)      proved, all time (this run)
============  ==================================  ===========================

Every survivor of the sign-off's draw is now proved unobservable. The
sign-off's mutant figures are unchanged (slice 27 of 30 and 19 of 20, top 29
of 30 and 19 of 20), since a proof is not a caught mutant.

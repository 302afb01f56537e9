Proof for the solver's skew survivor
====================================

Top mutant 2 of the sign-off's draw survived every bench run and, until this
run, rested on that mutant run alone (``runs/014``). The sign-off's mutant
report gives it as::

   rtl/iqc_solver.sv:725: u_solver.skew_new[5] stuck at 1 in 'divide_state <= D_SKEW;',
   in the logic of u_solver.skew_new (Yosys's $mux, pin B, bit 5 of 6)

On the cycle that takes the solver from ``D_WAIT_FIT`` to the skew divide,
the original keeps ``skew_new`` and the mutant sets its bit 5. The zerophase
run, which takes the other branch with a zero skew and passes on the mutant,
confirms that pin B is this branch.

Two copies
----------

A miter of two solvers (``iqc_solver`` and its mutant, every input free
after the first reset, every output compared on every cycle) did not close.
Property-directed reachability ran 26 minutes and reached frame 12 with 1,338
clauses; the prover's sequential equivalence script (signal correspondence,
retiming, interpolation, then reachability) ended undecided after 390 s with
3,533 of the 3,912 registers left, since the two copies' registers without a
reset start from different values and cannot be paired by induction. That
miter is not kept.

Marking the changed value
-------------------------

``tb/formal/mutant_miters.sv`` now binds a small checker, ``solver_mark``,
into the original solver. It marks ``skew_new`` on the write that the mutant
changes, clears the mark on the three writes that load ``skew_new`` from
elsewhere (reset, the held skew when the fit is not significant, the divide's
quotient when the skew lies in the table), and follows the mark through the
row indices and the table rows, which load every cycle. It asserts that no
marked value is read: ``skew`` and the I rows only in the commit, the Q rows
only when the multiplier starts in the tap build. These are every reader of
``skew_new``, ``skew_clamped``, the indices and the rows in the solver. If no
marked value is ever read, the mutant's outputs equal the original's for all
time.

The run script cuts the outputs of the multiplier, divider and square root,
so that their done, overflow and result words take any value on any cycle.
This only adds behaviours, so a proof of the cut design holds for the solver.
Without the cut the same check ran into the script's 30-minute limit at
frame 23 with no result.

``bash tb/formal/run.sh build/formal/mutants solver_2 solver_2_any_state
solver_2_no_clear``::

   ok   solver_2: PASS as expected, 8 s
   ok   solver_2_any_state: FAIL as expected, 6 s
   ok   solver_2_no_clear: FAIL as expected, 7 s

``solver_2`` is proved for all time by property-directed reachability. The
two checks that must fail show that the proof can fail: without the reset
rule the solver may start in ``D_WAIT_FIT`` with ``solve_ok`` high and commit
a marked skew (step 2); with the mark kept through the in-table write of the
divide, the tap build reads a marked row after a solve from reset (step 24).

The whole list of ``tb/formal/run.sh`` ran again with the new checks, since
the input rules gained the ``ANY_STATE`` switch: nine of nine as expected in
109 s (``coef_9``, ``window_19``, ``window_90``, ``window_107``,
``moment_29`` and ``solver_2`` hold; ``window_90_any_select``,
``solver_2_any_state`` and ``solver_2_no_clear`` fail).

Survivors left
--------------

============  ==================================  ===========================
level         survivors                           evidence
============  ==================================  ===========================
slice         9 (coefficient shadow reset)        proved, all time
slice         19, 29, 90 (window and block sums)  bounded, 16 and 24 cycles
top           2 (solver skew bit)                 proved, all time (this run)
top           107 (window change step reset)      bounded, 16 cycles
============  ==================================  ===========================

The sign-off's own mutant figures are unchanged (slice 27 of 30 and 19 of 20,
top 29 of 30 and 19 of 20): a proof is not a caught mutant, and the sign-off
draw is the same.

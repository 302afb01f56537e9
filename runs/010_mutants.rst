Mutants after the bench was strengthened
========================================

The first mutation runs caught 24 of 30 drawn mutants at both levels, two
short of the 26 needed, while control logic passed (16 of 20). The
survivors sat in the BIST's compare and sequencing, the window clear, the
moment reset, the solver's skew and square root, the TAP's Shift-DR exit and
the capture enable at reset release. The bench gained the runs and checks
that reach them:

- a run with five faulty SRAMs (three decoder opens that only the
  every-address test finds, and two stuck-at cells), which expects exactly
  their flags;
- a bound on every BIST's duration, 2,951 cycles at the slice, polled through
  the TAP four ``tck`` cycles either side of the expected end;
- scans through Pause-IR and Pause-DR, and a capture without shift;
- an MBIST with traffic running and 18 block ends inside it, with the moment
  totals checked after the window restarts;
- ``in_valid`` high with random samples through the core reset, the dropped
  vectors marked in the case file, and the totals of the first window after
  the reset checked;
- a timed solve and a second solver segment that moves the skew across the
  table.

======================  ===============  ===============
Level                   before           after
======================  ===============  ===============
slice, all / control    24/30, 16/20     27/30, 17/20
top, all / control      24/30, 16/20     28/30, 18/20
======================  ===============  ===============

The figures after come from the slice's sign-off run (run 008) and the CI
run of commit ``434ee62``.

Survivors left
--------------

No test reaches these at the ports. Each is listed with the reason.

- Slice: the shadow set's reset values (``u_coef_bank.shadow``) are never
  used, because a commit only follows all nine words.
- Slice: the block record reloaded every cycle (``u_moment_acc.block_sum``)
  is read only on the edge after the correct load.
- Slice: a window sum that adds instead of clearing (``u_window.window_sum``)
  differs only if a reset or MBIST select reaches the slice in the one update
  cycle; both last longer, so the next cycle clears it.
- Slice control: ``u_window.update_step`` differs only if MBIST select rises
  in the single cycle between the write and update steps.
- Slice control: ``u_bist.drain_count`` and ``u_bist.phase`` move done by 1
  to 4 cycles, far below one 20 ns ``tck`` poll.
- Top: an inverted clock on an SRAM's clock gate moves each access half a
  cycle earlier, which zero-delay simulation cannot tell apart, because
  neither the BIST nor the window reads twice in a row.
- Top: ``u_solver.skew_new`` bit 5 forced for one cycle is overwritten
  before use.
- Top control: BIST reads of address 0 before the BIST starts, which nothing
  uses; ``u_window.change_step`` without reset, where the sums are cleared by
  the same reset.

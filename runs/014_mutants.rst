Mutants after the exact BIST timing and the late read faults
=============================================================

The mutant runs of the last sign-off left three survivors in each draw of
the slice and two in each draw of the top. We read each mutant in the
sign-off's mutant report and either added a check that catches it at the
ports or kept it with a run that shows it cannot be seen.

Two slice survivors change only when the BIST raises done. Without a reset
of ``u_bist.drain_count`` every BIST after the first ends 4 cycles late, and
the stuck step compare in ``u_bist.phase`` drops the last decoder triple, so
done comes 2 cycles early. The status poll was 4 ``tck`` cycles either side
of the expected end, about 90 ``clk`` cycles, far too coarse. The TAP model
can now hold ``tck`` low, which a static TAP allows, and the testbench places
the first edge of a status scan 1.5 ``clk`` cycles before or after the edge
that raises done at the top. That edge is predicted from the ``clk`` edge
that follows the Update-DR of the start bit, with the cycle counts of the
interface note (section TAP and MBIST). The first BIST of a run looks early
and the next one late. The run ``mbist`` caught the drain count and
``mbist_fault`` the phase.

Two top survivors move the SRAM reads. An inverted clock on the clock gate
of ``u_slice4.u_sram1`` clocks the macro on the falling edge, so a compare of
two reads in a row sees the second. Only March element 5 reads back to back,
and its first read (read 257 from power-up) is the only read whose data the
mutant never compares. A BIST ``ram_ce`` that resets to 1 reads address 0
for the hundreds of cycles between select and start. A new run,
``mbist_late``, injects a late read fault at read 257 in all sixteen SRAMs
and expects every fail flag. The first mutant loses the flag of its SRAM and
the second those of slice 6, whose fault falls on a read before the start.
The run was first tried as a further bench of the same top (``extra_bench``
in both sign-off configurations), which sign-off does not count at a
release. It is now the twelfth run of the design files' bench at both
levels.

The remaining survivors cannot be seen at the ports. For each we wrote a
miter of the module and its mutant (``tb/formal/run.sh``), which feeds both
the same inputs under the input rules that the top guarantees and asserts
that every output the rest of the design reads agrees:

- a core reset reaches a slice for at least two cycles;
- MBIST select stays high for at least two cycles (in practice many ``tck``
  cycles);
- block ends come at least four cycles apart (256 valid vectors in
  practice), each with a valid vector;
- the slice's coefficient inputs come from the top's broadcast, so a
  commit follows all nine words of its set.

The SRAM pins count only with select low, where the slice gives them to the
ring, and a moment word counts only with ``mom_valid``. The coefficient
miter was proved for all time. The window and block record miters did not
close in half an hour of property-directed reachability, so they were run as
bounded checks from reset, of 16 cycles (all four) and of 24 cycles
(``window_sum``, 799 s). With L = 1, 16 cycles cover a full window, the first
words of its moment stream and reset and select edges at any offset from a
block end, but the check is bounded. Dropping the select rule makes the
miter of ``u_window.update_step`` fail at step 9, which shows that the check
can fail.

The bench also lacked ``rtl/iqc_scan_gate.sv`` in ``tb/bench.f``, so
``tests/run_bench.sh`` no longer built. It was added.

======================  ===============  ===============
Level                   before           after
======================  ===============  ===============
slice, all / control    27/30, 17/20     27/30, 19/20
top, all / control      28/30, 18/20     29/30, 19/20
======================  ===============  ===============

The figures before come from the mutant reports of the last sign-off runs.
The figures after come from ``signoff run ... --only
lock,design,bench,mutants -j 2`` of both levels on the working tree, with
the same draw, with ``mbist_late`` still as the further bench. At the top
both gains come from ``mbist_late``, which is now a run of the design bench
itself, so the whole sign-off runs of ``runs/017`` give the figures as a
release counts them. The slice took 317 s for the bench and 530 s for the
mutants, the top 528 s and 1,236 s.

Survivors left
--------------

======  =======  ================================================  ==================================
Level   Number   Change                                            Evidence
======  =======  ================================================  ==================================
slice   9        the reset of ``u_coef_bank.shadow[2]`` is lost    coefficient miter with the top's
                 (its write goes to word 3, which its own reset    broadcast and reset fan-out,
                 then overwrites)                                  proved
slice   19       ``u_window.window_sum[3]`` adds the change when   window miter, 16 and 24 cycles
                 a clear meets ``change_step``
slice   29       ``u_moment_acc.block_sum`` reloads every cycle    moment and window miter, 16
                                                                   cycles
slice   90       ``u_window.update_step`` ignores MBIST select     window miter, 16 cycles, and
                                                                   its failure without the select
                                                                   rule
top     2        ``u_solver.skew_new[5]`` forced while the skew    the top's mutant run
                 divide runs
top     107      ``u_slice4.u_window.change_step`` without reset   window miter, 16 cycles
======  =======  ================================================  ==================================

Top mutant 2 has no miter, because its cone runs through the solver's
multiplier. The skew is written again on the edge that leaves the divide for
the table lookup, and the cases ``solver``, ``window`` and ``mbist`` commit
solved sets with skews of 12, 3 and -4 through that divide, with every output
sample, coefficient and SKEW word checked, and all runs passed on the mutant.
A divide that ends with the skew beyond the table (FLAGS bit 3) is in no
case, so that branch is unchecked.

The bounded depth of the window and block record checks is a weakness. A
proof would need invariants that tie the two copies' sums together, or sums
of fewer bits in a reduced copy.

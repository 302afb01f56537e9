024 Equivalence of the release 1.1 ECO
======================================

Three proofs cover the ECO, each on the netlists of ``runs/023``.

- Sign-off's ``equiv`` compares the ECO'd top's final netlist with the
  resynthesized patched RTL (``build/carpo_iqc_eco/synth.v``), register by
  register: 6 of 6 items, the two new registers matched by name. Its ``rtl``
  check passes against the patched RTL, with 207 of 21,231 compare points
  (the half sums and the multiplier's words) on 20,000 random cycles, as the
  note of the check says.
- ``make eco-equiv`` ties the two new registers (``u_regs.narrow_fit`` and
  ``u_broadcast.narrow_fit_sent``) to their reset value, by driving each one's
  inverted output high in a copy of the ECO'd netlist, and compares it with
  the 1.0 netlist, register by register, ``scan_en`` held low and the scan
  outputs left out. The equivalence tool gives EQUIVALENT in 14 s.
- ``make eco-equiv-test`` applies ``tests/cases/eco_wrong_weight.patch`` to the
  patched RTL (pair 1 of the nominal phase fit, 48 made 49), synthesizes it,
  runs the ECO stage up to its netlist and the same comparison. The tool
  gives NOT-EQUIVALENT (exit 1), which the test needs. Any other exit fails
  the test.

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0; boxes, compared at their pins alone: 8
   Verdict: NOT-EQUIVALENT (exit 1)
   eco-equiv-test: the proof fails on the wrong weight, as it must

The own proof shows that with CTRL[2] clear the ECO'd top is release 1.0. It
does not cover the new registers, which it ties, nor scan, which it holds
off. Sign-off's ``equiv`` covers the registers against the patched RTL, and
the scan shift simulation on the ECO'd netlists covers the chains
(``runs/023``).

The two mutant survivors of the top's draw are those of release 1.0 (mutants
2 and 107). Their proofs run again on the patched copy with ``make
eco-formal``, where ``eco/05-formal.patch`` gives the solver's miter the new
input as a free input. All 18 checks end as expected in 3 minutes, as on
the released sources (``runs/020``): the proofs of mutants 2 and 107 pass, and
their strict variants fail as they must. A first call failed 14 of them
with no result, because the shell that started it stood in the copy's folder,
which the same call had just made anew; the second call, from the project's
root, is the one above.

030 Release 1.2, clean run
==========================

The release run of ``896a318`` (``runs/029``) passed sign-off at both levels,
but six of the project's own steps failed there on faults of the checks and
passed only when run again after their fixes. This run repeats the whole
release build on the commit with those fixes, ``f1edbf7``, from a fresh clone
with an empty ``build/``, on a newly installed machine (sign-off 1.6d, the
other tools at the versions of ``tools/README.rst``).

The run
-------

``make signoff SIGNOFF_RECORD=--release`` ran for 65 minutes (14:34 to 15:39)
and ended with status 0. Every step passed:

- ``iqc_slice``: SIGNOFF PASS, 28 checks, the lock (3 of 3) and the record
  (18 of 18) included; 9.2844 mW, setup +45.38 ps at SS, hold +9.36 ps at FF,
  cell area 3,090.4 um².
- ``carpo_iqc``: SIGNOFF PASS, 30 checks, the lock, ``levels``, the goals of
  1.2 (5 of 5) and the record (19 of 19) included; 93.303 mW, cell area
  5,006.4 um², setup 0 ps at SS on the lockups, hold +13.60 ps at FF.
- Shift-load runs: 5.1278 mW and 53.452 mW.
- Flat timing in every mode at SS and FF: setup 0.0 ps on the lockups (func
  and mbist at SS), hold +12.1 ps at FF; its test cases fail as they must.
- Result checks: SLVT 17.3% and 10.1%, utilization 52.4% by the plan's
  measure, SRAMs 0.412 and 0.401 mW, IR at 1.25 times the two levels' drops
  7.30 and 11.39 mV (functional) and 4.17 and 6.66 mV (shift) against 19 mV,
  shift-load power 53.45 mW against 54.50 mW.
- Cell count: 34,103 top cells against the target of 37,000.
- Scan shift simulation on the final netlists: 4 of 4 chains, every bit
  (6,923, 6,923, 6,923 and 6,930 flops). Reset from an unknown start: 1 of
  1. MBIST through the TAP: 6 of 6 cases, every macro's flag as expected.
- Crossing table, IR maps, hand-off (40 files with MANIFEST.rst naming
  ``f1edbf7``, chain description with 12 lockups), view check and its nine
  cases, ECO test (planted hold miss mended, clean database unchanged), chain
  description test (five cases), abstract check (LEF equal to 1.1's),
  ``equiv-1.1`` (EQUIVALENT, clock gates read as enables) and its failing case
  (NOT-EQUIVALENT on the wrong enable).

Every sign-off figure equals the ``896a318`` run's, as its layout inputs are
the same files. The routed top's picture is byte for byte
``runs/img/top_units_1_2.png``, and ``runs/signoff.csv`` is unchanged. The
final DEFs hash to ``b0068630b2e8aa87`` (slice) and ``a1a963119a9ac4b9``
(top), the first 16 digits of SHA-256, and the merged GDS to
``0fe977b6b9a83433``.

Report excerpts
---------------

::

   SIGNOFF PASS iqc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS carpo_iqc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: func FF: setup 108.3 ps, hold 12.1 ps, 8 s
   shift-load power, block            53.45 mW                              at most 54.50 mW  PASS
   Top target: 34103 cells within the target of 37000
   ok   chain 3: length 6930 parity 0, 6995 bits checked, 6929 unknown before the first bit
   abstract: the LEF equals release 1.1's
   equiv-1.1-test: the proof fails on the wrong enable, as it must

Bench checks seen to fail
-------------------------

Two checks of the locked testbench had not been seen to fail. On ``79cb39a``,
outside the release run:

- ``make bench-fault-test`` builds the bench on a register file whose STATUS
  drops its busy bit after any register write, as if the write ended the
  solve. The ``solver`` run fails with "solver done before the write of
  00000005 to 00000001 completed". A copy of the test whose fault leaves
  STATUS unchanged reported "the solver run passes on the faulty RTL" and
  failed, as it must.
- ``tests/regs`` (in ``make unit``) checks the CTRL word's reset value, a
  write and a core reset after it, and fails on a register file that keeps
  ``narrow_fit`` through the reset ("CTRL reads 00007f05, expected 00007f01").

Not done or open
----------------

The open points of ``runs/029`` stand, except the clean run: the mutant
survivor 107 of the slice (covered by ``tests/coef_bank``), the window proofs
that were bounded on the gated RTL (proved for all time in ``runs/031``), and
the top's 4,443 hold buffers.

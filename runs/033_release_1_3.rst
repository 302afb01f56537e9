033 Release 1.3, clean run
==========================

Release 1.3 was rebuilt and signed off by one ``make signoff
SIGNOFF_RECORD=--release`` on a fresh clone of ``3613132`` with an empty
``build/``, on the same machine as ``runs/032`` (sign-off 1.6d, the other tools
at the versions of ``tools/README.rst``).

The run
-------

The run started at 20:45 and ended at 22:30 with status 0 (105 minutes). Both
levels were built from the RTL to GDS and signed off in both grades with the
release bars:

=========================  =============  ==============  ==============  ==============
figure                     iqc_slice      iqc_slice_1200  carpo_iqc       carpo_iqc_1200
=========================  =============  ==============  ==============  ==============
verdict                    PASS (29)      PASS (29)       PASS (30)        PASS (30)
period                     889 ps         833 ps          889 ps          833 ps
setup at SS, any endpoint  +74.1 ps       +39.0 ps        0 ps (lockups)  0 ps (lockups)
register to register       +95.0 ps       +39.0 ps        +101.0 ps       +45.0 ps
hold at FF                 +10.2 ps       +10.2 ps        +12.2 ps        +12.2 ps
power, functional          9.419 mW       9.972 mW        94.06 mW        99.71 mW
power, shift load          5.103 mW       5.148 mW        53.07 mW       53.20 mW
=========================  =============  ==============  ==============  ==============

Each run's lock, goals and record checks passed (the top's goals 6 of 6 in
each grade, with 94.06 mW against 97.8 mW and 99.71 mW against 103.0 mW),
and the record found every figure within its tolerance of ``runs/032``'s. The
final DEFs hash to ``70531982a909f86a`` (top) and ``f2159ef5cb3269a4``
(slice), the first 16 digits of SHA-256, equal to the recording run's, and
the top's picture is byte for byte ``runs/img/top_units_1_3.png``.

Own steps of the run, every one passed:

- ``make reg-slack``: at least +15 ps register to register in every mode of
  all four runs (+39.0 ps at the slice and +45.0 ps at the top at 833 ps).
- Flat timing of both levels linked, every mode at SS and FF, in both
  grades: setup 0.0 ps on the lockups, hold +12.0 ps at FF; at FF setup
  +63.3 ps (889 ps) and +35.3 ps (833 ps); its test cases fail as they must.
- Result checks in both grades: SLVT 27.7% and 12.2%, utilization 52.7%,
  SRAMs 0.412 and 0.401 mW, IR at 1.25 times the load 11.07 and 11.78 mV
  (functional) and 7.32 and 7.36 mV (shift) against 19 mV, shift-load power
  53.07 and 53.20 mW against 54.50 mW.
- Cell count 34,053 against 37,000; IR maps of both grades; slice-output
  hold (51 of 520 sample paths would miss without their buffers, none of the
  moments); crosstalk bound as in ``runs/032``; SLVT by unit.
- Scan shift on the final netlists 4 of 4 chains, every bit; reset from an
  unknown start; MBIST through the TAP; crossing table.
- Hand-off of 48 files with both grades' SDCs and MANIFEST.rst naming
  ``3613132``; view check and its cases; ECO test; chain description test;
  abstract check (LEF equal to 1.2's and 1.1's, the models' 1,053 pins and
  arcs as 1.2's); ``equiv-1.1`` and its failing case; the bench faults.

Report excerpts
---------------

::

   SIGNOFF PASS iqc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS iqc_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS carpo_iqc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS carpo_iqc_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: func FF: setup 35.3 ps, hold 12.0 ps, 5 s
   shift-load power, block                 53.20 mW                              at most 54.50 mW  PASS
   Top target: 34053 cells within the target of 37000

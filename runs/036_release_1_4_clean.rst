036 Release 1.4, clean run
==========================

Release 1.4 was rebuilt and signed off by one ``make signoff
SIGNOFF_RECORD=--release`` on a fresh clone of ``0c7a43c`` with an empty
``build/``, on the same machine as ``runs/035`` (sign-off 1.6d, the other
tools at the versions of ``tools/README.rst``). The run started at 08:00 and
ended at 09:49 with status 2, as it must while the power goals are open.

The run
-------

Both levels were built from the RTL to GDS and signed off in both grades with
the release bars:

=========================  =============  ==============  ==============  ==============
figure                     iqc_slice      iqc_slice_1200  carpo_iqc       carpo_iqc_1200
=========================  =============  ==============  ==============  ==============
verdict                    PASS (29)      PASS (29)       FAIL            FAIL
period                     889 ps         833 ps          889 ps          833 ps
setup at SS, any endpoint  +74.1 ps       +39.0 ps        0 ps (lockups)  0 ps (lockups)
register to register       +95.0 ps       +39.0 ps        +90.3 ps        +34.3 ps
hold at FF                 +10.2 ps       +10.2 ps        +12.4 ps        +12.4 ps
power over the stream      12.615 mW      13.406 mW       123.40 mW       131.24 mW
power, shift load          5.103 mW       5.148 mW        52.90 mW        53.02 mW
=========================  =============  ==============  ==============  ==============

The slice is 1.3's layout, byte for byte (final DEF ``f2159ef5cb3269a4``).
The top's final DEF hashes to ``1e7654c0ce2dc2e2``; it differs from the
recording run's, since the SDC changed after that run (the half-period bound
on the MBIST result wires and the flow's hold budget on the reset-gated
outputs). Each top run passed 28 checks and failed two::

   fail power_mw: 123.4 (at most 97.8) [open: ...]
   fail excepted_endpoints: 870, recorded as 836 (within 0.02)
   fail exceptions: 18, recorded as 17 (within 0.02)
   fail max_delays_ns: 1.3335, recorded as 0.889 (within 0.0178)
   fail wire_length_um: 4.375e+05, recorded as 4.5401e+05 (within 9.08e+03)
   SIGNOFF FAIL carpo_iqc (not signed off): 28 passed; failed: goals, record

The power goal is the open item of ``tb/pending``, as planned. The four record
figures are those that the constraint change moved: one more exception, 34
more endpoints under it, its bound, and 3.6% less wire. They had been
recorded from the recording run's layout. We renewed them from this run's
layout (``signoff run ... --only exceptions,routing --record``, both grades)
and ran the two top configurations again with ``--release`` on the same
build. The record check then passed, and each top run failed only the open
power goal (section Top runs again).

Own steps
---------

Every own step passed:

- ``make reg-slack``: at least +15 ps register to register in every mode of
  all four runs (+34.3 ps at the top and +39.0 ps at the slice at 833 ps).
- Flat timing of both levels linked, every mode at SS and FF, in both
  grades: setup 0.0 ps on the lockups, hold +12.8 ps at FF, FF setup +47.8 ps
  (889 ps) and +19.8 ps (833 ps). The reset gates, timed through the
  synchroniser's set: at least +141.1 ps at 889 ps and +116.1 ps at 833 ps
  (``rst_n`` to ``pkt_out_valid`` at SS). Its cases fail as they must,
  ``reset_gate_arc`` and ``reset_gate_tight`` included.
- Result checks in both grades: SLVT 27.7% (slice) and 7.9% (top),
  utilization 52.7%, SRAMs at least 0.4 mW, IR at 1.25 times the load 12.88
  and 13.70 mV (functional) and 6.96 and 7.00 mV (shift) against 19 mV,
  shift-load power 52.90 and 53.02 mW against 54.50 mW.
- Cell count 35,255 against 37,000 (212,791 in the block, +2% on the estimate); 5,749 hold
  buffers at the top, 3,915 of them on the slices' sample and moment
  outputs. Without those, 194 of 520 sample paths and 69 of 268 moment paths
  would miss at FF (slice-output hold). Crosstalk bound: the top's worst 200
  setup paths at a Miller factor of 2 reach -19.6 ps, the slice's -13.3 ps.
- Scan shift on the final netlists, 4 of 4 chains, every bit; reset from an
  unknown start on the netlists; MBIST through the TAP (6 of 6 cases); the
  crossing table.
- Hand-off of 47 files with both grades' SDCs; view check and its cases; ECO
  test (a planted miss of -31 ps mended); chain description and its cases;
  abstract check (LEF equal to 1.3's, 1.2's and 1.1's; 1,053 pins and every
  arc of 1.3's models, with the two new ``rst_n`` arcs named);
  ``equiv-1.1`` and its failing case; the bench faults.

The hand-off's manifest says "with changes not committed": the record
renewal above had changed ``runs/signoff.csv`` in the clone while the run
went on. The design files were those of ``0c7a43c``. Once the renewed file
was committed (``68494e9``), ``make handoff`` on the same build wrote the set
again, 47 files, with a manifest naming ``68494e9`` and no uncommitted
change.

Top runs again
--------------

With ``runs/signoff.csv`` renewed, ``signoff run signoff/carpo_iqc.toml
--release`` and the same for ``carpo_iqc_1200`` ran on the clean run's build,
09:41 to 10:28::

   PASS  record       21 of 21 items passed, 0 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 123.4 (at most 97.8) [open: ...]
   SIGNOFF FAIL carpo_iqc (not signed off): 29 passed; failed: goals
           fail power_mw: 131.24 (at most 103) [open: ...]
   SIGNOFF FAIL carpo_iqc_1200 (not signed off): 29 passed; failed: goals

Every other check of both top runs passed, ``lock`` and ``levels`` included.
The release bars allow no open item, so the top is not signed off in either
grade until the power goals are met or changed by the specification's owner.

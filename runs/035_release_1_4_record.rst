035 Release 1.4, recording run
==============================

One ``make signoff SIGNOFF_RECORD=--record`` on ``bf8e135`` (the three RTL
repairs, the MBIST select timed and the power window) built both levels from
the RTL to GDS and signed off all four runs, 06:01 to 07:54 (113 minutes, with
the trials of ``runs/034`` beside it). It renewed ``runs/signoff.csv``.

Results
-------

=========================  =============  ==============  ==============  ==============
figure                     iqc_slice      iqc_slice_1200  carpo_iqc       carpo_iqc_1200
=========================  =============  ==============  ==============  ==============
verdict                    PASS (28)      PASS (28)       FAIL (goals)    FAIL (goals)
setup at SS, any endpoint  +74.1 ps       +39.0 ps        0 ps (lockups)  0 ps (lockups)
register to register       +95.0 ps       +39.0 ps        +95.0 ps        +39.0 ps
hold at FF                 +10.2 ps       +10.2 ps        +13.3 ps        +13.3 ps
power over the stream      12.615 mW      13.406 mW       123.97 mW       131.84 mW
power, shift load          5.103 mW       5.148 mW        53.24 mW        53.37 mW
=========================  =============  ==============  ==============  ==============

The slice's layout is 1.3's, byte for byte (final DEF ``f2159ef5cb3269a4``),
since its RTL did not change and its flow constraints read the same; its
sign-off now times ``bist_mode`` (22,720 timed endpoints against 22,719). At
the top the MBIST select into the slices met setup by +346 to +438 ps and hold
by at least +196 ps at SS, and ``crossings`` passed 12 of 12 with the fail
flags' new reason. The one miss is the power goal of each grade::

   fail power_mw: 123.97 (at most 97.8)
   fail power_mw: 131.84 (at most 103)
   SIGNOFF FAIL carpo_iqc (not signed off): 28 passed; failed: goals

The top's own logic drew 23.05 mW (24.60 at 1.2 GHz) and cell area rose by
67 um2 to 5,087.7 um2, most of it the TAP's 32 new flops and the gates of
the three repairs. Top cells 35,057 against 37,000, hold buffers 5,213.

Own steps
---------

Passed: ``make reg-slack`` (register to register at least +15 ps in all four
runs), flat timing of both grades (setup 0 ps on the lockups, hold +11.2 ps
at FF, FF setup +47.9 and +19.9 ps), ``check-results`` of both grades (IR at
1.25 times the load 13.32 and 14.25 mV functional, 7.58 and 7.63 mV shift,
shift power 53.24 and 53.37 mW), the cell count, the slice-output hold,
the crosstalk bound, SLVT by unit, the reset simulation on the netlists, the
MBIST simulation, the crossing table, the view check and its cases,
``equiv-1.1`` and its failing case, and the bench faults.

Failed, each on a fault of the project's own check, mended before the
release run:

- ``ir-maps`` at 1.2 GHz: the script read the report's worst drop as two
  decimals, but above 10 mV the report gives three digits (10.2 mV for the
  nodes' 10.154 mV).
- ``scan-sim`` and the chain description: the tree builder used a
  CKINVDCx10 at the leaf of group 0's tree, which the clock trace did not
  pass, so slices 0 and 1 showed no scan clock. The shift simulation itself
  passed on every chain, every bit.
- ``eco-test``: the planted hold miss took two HB4 buffers off a capture
  register, -42.5 ps, which four delay cells a pin could not mend (+2.2 ps
  against the floor of 5 ps). The planting now keeps the estimated miss under
  25 ps; on this layout it planted -31.5 ps and the stage mended it to
  +14.3 ps.
- ``abstract-check``: the models have the two new arcs from ``rst_n``, which
  the comparison now names as new, against the new reference of 1.3's views.

After the run
-------------

An independent review of the repairs found no fault in the RTL and two gaps
in the constraints, both mended after this run and so not in its layout
(DR-56, DR-57): the MBIST result wires are bounded to half a period, and flat
timing times ``rst_n`` through the synchroniser's set. A rebuild with the
first change left ``pkt_out_valid`` at +1.3 ps of hold in ``shift`` at FF,
which the routed ECO cannot mend at a port, so the flow now gives the three
reset-gated outputs the early end of their test budget as well. That rebuild
then met every timing check of ``carpo_iqc_1200`` (hold +12.4 ps at FF).

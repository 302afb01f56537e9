Own checks on the final netlists
================================

The project's own checks ran on the final netlists that the sign-off runs
wrote from the routed layouts: the top of commit ``a1259f4`` (its
``--only slack,electrical`` run, ``build/carpo_iqc/so_timing8``) and the
slice of its whole run on the same GDS. Each check was first seen to fail on
a bad input (``make flat-test``, ``tests/check_results``, and the failing
cases of the scan and MBIST simulations).

Scan shift
----------

``make scan-sim`` traced and shifted every chain at the staggered phases::

   ok   chain 0: length 6923 parity 1, 7002 bits checked, 6922 unknown before the first bit
   ok   chain 1: length 6922 parity 0, 7003 bits checked, 6921 unknown before the first bit
   ok   chain 2: length 6922 parity 0, 7003 bits checked, 6921 unknown before the first bit
   ok   chain 3: length 6930 parity 0, 6995 bits checked, 6929 unknown before the first bit

Each chain holds 1,618 or 1,619 top flops, then 663 or 664 flops in each
slice, with the three lockups at the group crossings and the new entry gate
ahead of slice 0.

Reset and MBIST
---------------

- ``make reset-sim-netlist``: 136 cycles from an unknown start, 39 vectors
  out and no control output unknown after reset.
- ``make mbist-sim``: the clean run and five faulty ones (stuck-at 0 and 1,
  a decoder open, two faults in two slices, and a fault that only the BIST's
  last read finds, read 1088 of slice 2's first SRAM) gave the expected 16
  fail flags through the TAP, done 3.28 us after the start on the seventh
  status read::

     ok   last_read_slice2_sram0: fail flags 0010 after 7 status reads, 3280 ns after start
     6 passed, 0 failed

Flat timing
-----------

``make flat-timing`` linked each slice as its gate netlist with its own SPEF,
and read port budgets resolved as sign-off resolves them (the same reference
registers in every mode and corner). Worst slack in ps:

=======  ========  =======  ========  =======
mode     SS setup  SS hold  FF setup  FF hold
=======  ========  =======  ========  =======
func     0.0       34.8     99.7      10.8
shift    203.6     34.8     526.4     9.6
capture  203.6     34.8     526.4     9.6
mbist    0.0       34.8     99.7      10.8
=======  ========  =======  ========  =======

The setup figure of 0.0 in ``func`` and ``mbist`` is time borrowed through a
lockup latch, with no failing endpoint. In ``shift`` and ``capture`` every
crossing between groups has 204 ps or more of setup at SS and 914 ps or more
of hold at FF; hold into the lockups is +179 ps at FF and +336 ps at SS.

Not covered
-----------

- The slices' SPEF and the top's both annotate the nets at a slice's pins,
  and the last one read decides them, so part of each such wire is left out.
- 4,229 endpoints are unconstrained in ``shift`` and ``capture``: the SRAMs'
  inputs (their clock is stopped in test mode) and five unread packet bits.
- The SRAM paths rest on the typical-only view, derated 0.90 and 1.10 as in
  the slice's sign-off, so they are estimates.

Top placement with the slices as macros
=======================================

The top now runs from its floorplan through global placement, scan
stitching, resizing, detailed placement and setup repair with ideal clocks
(``make place-top``). The eight slices are macros with the LEF and Liberty
views of the placed slice (run 001), written one corner a session from the
view SDC. Those views have no clock tree yet, so every figure here is an
estimate. Timing is judged at SS in ``func`` with the sign-off SDC, after
repair against the flow SDC.

Scan
----

The swap after the floorplan replaced 6,137 flops and left 55 plain: the
TAP (``u_tap.*``, on ``tck``), the reset synchroniser and the two test
synchronisers (``SCAN_PLAIN_FLOPS``). After global placement the top's flops
are walked as one loop (up the west column, east along the north band, back
west along the south band) and dealt round the four chains, so that each
chain starts at the west scan pins and ends beside slice 0. Chain ``c`` runs
from ``scan_in[c]`` through the top's flops into ``u_slice0/scan_in[c]``::

   [INFO FLW-0072] top scan chain 0: 1535 flops into u_slice0/scan_in[0]
   [INFO FLW-0072] top scan chain 1: 1534 flops into u_slice0/scan_in[1]

The placed-top check traces the chains through repair buffers and reads
[1535, 1534, 1534, 1534]. On the unstitched floorplan DEF it fails, as it
should.

Cause and fix
-------------

The first pass that used the repaired slice read -144 ps, with every worst
path starting at a slice's ``mom_data`` output (578 ps clock-to-output in the
view) and ending in ``u_moment_sum.pair_sum``. Setup repair in the slice had
sized the output port drivers down to HB1xp67, which the kit's barred list
names, because the repair step does not apply that list itself. With
``set_dont_use`` in the repair hook the same output reads 265 ps into 4 fF
inside the slice, and the top reaches -22 ps.

=====================================  ========  =========  ==========  =============
Stage (run 003), func at SS            WNS (ps)  TNS (ps)   Instances   Own area um2
=====================================  ========  =========  ==========  =============
3_3 global placement                   -116.2    -768.7     49,751      5,290
3_4 after repair_design                -320.9    -3,558.5   49,824      5,296
3_place, slices with xp port drivers   -143.9    -4,597.9   --          5,338
3_place                                -22.2     -22.2      50,653      5,367
=====================================  ========  =========  ==========  =============

Instances include taps and the slices, and own area leaves out the eight
slice outlines. The top has 35,479 cells besides taps (6,192 flops, 12,367
buffers), and SLVT is 3% of them.

The remaining miss is one endpoint. ``u_packet.pkt_in_ready`` was placed at
(80.7, 62.9) um, in the channel between slices 0 and 1, while its port is on
the west edge at y = 153.9 um, so the path carries four repair buffers before
the ``rst_sync_n`` gate and misses its 372 ps by 22 ps. The next endpoints
are ``u_solver.half_sum[0][23]`` (+26 ps), ``u_solver.sum_phase[25]``
(+30 ps) and ``u_moment_sum.pair_sum[127]`` (+32 ps, two slices' ``mom_data``
added straight from their pins).

Unchecked
---------

- Repair ran against the flow SDC, in which eleven ends miss at the end, and
  it took fewer steps because of the far ones. ``test_mode`` and ``scan_en``
  into slices 2 and 3 miss by 0.91 to 1.01 ns and into slices 4 and 5 by 7
  to 99 ps (their 1 ns input budget counts from ``scan_clk0``, and a later
  group's edge captures them). The ``rst_n`` to ``pkt_in_ready`` path delay
  misses by 265 ps under the 1 ns test output budget, and the gating check at
  ``u_clock_mux1`` by 157 ps.
- Hold is left to the repair after the tree. With ideal clocks at FF it
  reads -6.5 ps (TNS -96 ps), on input ports into ``u_input_capture``.
- Clock latency inside the slices and shift-mode setup were not judged.
- The slice views come from a placed slice with ideal clocks.

Top placement after the solver and scan-out fixes
=================================================

Two RTL changes followed the netlist runs of the placed top, and the whole
CI flow was run again from a clean clone of commit ``434ee62`` to see their
effect at placement (SS, ``func``, ideal clocks, slice views from the placed
slice, so the figures are estimates).

Cause
-----

- A placement of the top after a small change elsewhere read -56.7 ps on
  ``u_solver.u_multiplier.product[1]`` to ``u_solver.significant``. The path
  runs through the threshold shift and a 62-bit compare that synthesis had
  built as a long AO/OA chain::

     u_solver.u_multiplier.product[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   60.03
     ...
     u_solver.significant$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)               888.77
     -56.65   slack (VIOLATED)

  The -22 ps of run 003 had hidden it behind ``pkt_in_ready``, and the
  solver's own trial synthesis had flagged it at -80 ps. The shifted product
  is now registered (``threshold``) and compared one cycle later. The solve
  grows by one cycle and still ends within 138.
- The reset simulation on the placed netlists left ``scan_out[2]`` unknown
  in functional mode, because slice chain 2 ends on a block-sum flop with no
  reset. ``scan_out`` is now gated with ``test_mode``. The chain trace of the
  scan simulation follows the chain through that gate.

Results
-------

=========================  ==============  ==============
Top, run 007               run 003         run 007
=========================  ==============  ==============
worst setup slack (SS)     -22.2 ps        +42.6 ps
TNS                        -22.2 ps        0
logic cells (no taps)      35,479          35,398
SLVT share of all cells    3%              4.6%
chains                     1535/1534 x3    1552/1551 x3
static IR (assumed load)   8.91 mV         9.02 mV (1.29%)
=========================  ==============  ==============

The slice is unchanged at +32.2 ps. In the same run the scan shift
simulation passed on all four chains (6,855 to 6,863 bits each), the
four-state reset simulation passed on the RTL and on the netlists, and MBIST
on the netlists passed its five cases.

Unchecked
---------

- The chains grew by 17 flops each at the top because of the new
  ``threshold`` register (62 flops) and moved flops; the top check reads them
  balanced.
- Hold, clock trees and routing of the top are not part of this run.

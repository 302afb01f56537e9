Static IR at placement
======================

Both levels were analysed on their placed databases with the bumps or straps
as sources, at TT (0.70 V), where sign-off takes power. No workload has run,
so power comes from an assumed activity of 0.25 transitions a cycle on every
pin but the clocks and 0.5 on the inputs, with 0.4 mW for each SRAM. Each
slice counts at the top with the power of its own run. M8 and M9 get 8.4e-3
and 8.9e-3 with ``set_layer_rc``, since the kit gives them none.

The top is fed at its 50 bumps (25 VDD and 25 VSS, at 25 + 50i and 25 + 50j
um, each a 16 um pad on M9). The slice is fed over all of its M6 straps.

Cause and fix
-------------

The first top run read 313 mV, all of it at the four group clock muxes in
the south-west corner. With ideal clocks each clock net's switching (3.0 mW on
group 0, 1.4 mW on each of the others) is charged to its one driver, a hot
spot that the tree will not have. ``flow/ir.tcl`` now moves that power to the
net's sinks in proportion to their pin capacitance, so most of the groups' share
goes to the slices' clock pins. The first try spread it evenly over the
sinks and put 0.23 mW on each lockup latch, which read 68 mV.

==============================  ==========  =========  =========  ==========
Run 004                         Power (mW)  VDD (mV)   VSS (mV)   Limit (mV)
==============================  ==========  =========  =========  ==========
Slice, M5 at 2.7 um             12.5        1.47       1.64       2.10
Top, clock power at drivers     131.2       223.7      313.0      12.95
Top, clock power at sinks       131.2       6.97       8.91       12.95
==============================  ==========  =========  =========  ==========

::

   [INFO FLW-0080] power 131.179 mW (macros 100.081 mW), 1.10 W/mm2 over the core
   [INFO FLW-0082] worst static drop 8.91 mV (1.27 %), limit 12.95 mV

The top's 1.27% and the slice's 0.23% add to 1.50%, against 2.17% at the
simulated load. The average drop at the top is 2.2 mV on VDD and 3.8 mV on
VSS.

Unchecked
---------

- The activity is assumed. The functional peak and shift loads need the
  workload's activity, and power then comes from the final netlist.
- The clock trees are not built, and their buffers' own power is not
  counted.
- Slice power rests on the SRAM view, which is typical only, and on a placed
  slice.

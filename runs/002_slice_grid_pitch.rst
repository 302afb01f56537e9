Slice grid pitch for static IR
==============================

The slice's static IR was run for the first time on the placed slice, fed
over its M6 straps (the whole M6 layer as source), against its 0.3% share of
0.70 V (2.1 mV). Power is 12.5 mW at TT from an assumed activity of 0.25
transitions a cycle on every pin but the clocks and 0.5 on the inputs, with
0.4 mW for each SRAM. No workload has run yet, so this is an estimate.

Cause
-----

The first run read 9.1 mV on VDD. All of it sat on one rail, the first one
above ``u_sram1``: the SRAM grid's 2 um halo stopped the core's M5 straps
0.03 um short of that rail, which then hung on its west end alone. With the
halo at 1 um (inside the rows' 2 um keep-out) the hot spot went away, and the
drop fell to 3.9 mV, still above the share. Most of that came from the rails
between M5 straps 5.4 um apart, with the worst cells beside the SRAM's west
edge.

Fix
---

The M5 straps of the core and SRAM grids now stand 2.7 um apart. This takes
about 14% of the M5 tracks, which routing has not yet tested.

===============================  =========  =========  ==========
Grid (run 002)                   VDD (mV)   VSS (mV)   Share
===============================  =========  =========  ==========
M5 5.4 um, SRAM halo 2 um        9.09       3.91       4.3x over
M5 5.4 um, SRAM halo 1 um        3.67       3.88       1.8x over
M5 5.4 um, SRAM halo 0 um        3.79       4.30       2.0x over
M5 2.7 um, SRAM halo 1 um        1.47       1.64       0.78
===============================  =========  =========  ==========

The halo and pitch trials ran on trial placements of the same netlist, so
their figures differ from the final one by up to 0.1 mV.

The limit check in ``flow/ir.tcl`` failed on the 5.4 um grid (``static drop
3.88 mV exceeds 2.10 mV``) and passes on the new one::

   [INFO FLW-0080] power 12.510 mW (macros 0.800 mW), 1.27 W/mm2 over the core
   [INFO FLW-0082] worst static drop 1.64 mV (0.23 %), limit 2.10 mV

Unchecked
---------

- Routability of the denser M5 straps (routing has not run).
- The M6-to-M7 feed from the top is taken as ideal along every M6 strap.
- The shift load, and the functional load from a workload rather than an
  assumed activity.

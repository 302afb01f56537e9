Slice sign-off
==============

The routed slice of run 005 (``build/iqc_slice/final.def`` and ``final.gds``,
built by ``make final-slice``) went through two whole sign-off runs on commit
``5c8c45f`` with the bench of that commit. Nothing in the slice's RTL or
layout scripts changed between them.

First whole run
---------------

The first whole run (``signoff run signoff/iqc_slice.toml --record``) passed
every check but ``record``::

   PASS  gatesim      22 of 22 items passed, 740 s
   PASS  mutants      2 of 2 items passed, 808 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row iqc_slice:record:run: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared

The pending row had been written while ``runs/signoff.csv`` had no slice
figures, and the record run made it stale. The gate-level ``mbist_fault``
failure of run 005 was gone, because the SRAM model now matches the
flattened SRAM names (``u_u_sram0.u_macro``) of a netlist. The row was
removed and ``runs/signoff.csv`` committed.

Second whole run
----------------

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

=======================  ==============================================
Figure (second run)      Value
=======================  ==============================================
setup slack              +19.4 ps (SS, every mode)
hold slack               +11.5 ps (FF, every mode)
synthesized cells        19,310
cell area                3,041 um2 in a 9,820 um2 core
power (workload, TT)     10.2 mW
static IR                0.20%, against 0.3%
wire length              138,072 um
timed endpoints          22,703, none excepted
run time                 18 minutes with 10 threads
=======================  ==============================================

Third whole run
---------------

The power report's instance list of the second run gave the SRAMs 0.142 and
0.131 mW by their view, which with the 0.25 mW added made 0.39 and 0.38 mW,
short of the 0.4 mW each that the requirements take. The added power is now
0.27 mW (commit ``bbab01a``), and a third whole run gave::

   PASS  power        3 of 3 items passed, 876 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS iqc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with 0.812 mW over the two SRAMs (0.41 and 0.40 mW), 10.3 mW in all, and the
same slack and IR as the second run.

Notes and what went unchecked
-----------------------------

- Paths through the SRAMs rest on their typical-only view with a 10% derate,
  and SRAM power is the view's plus the configured macro power, so timing on
  those paths, power and IR are estimates.
- ``rtl`` rests on 20,000 random cycles for 865 of 8,596 compare points
  (the FIR accumulators), as its note says.
- DRC judges the rules that a stock ASAP7 block passes. 19,636 markers lie in
  11 rules that stock blocks break too, and are not judged.
- The shift-load variant (``signoff/iqc_slice_shift.toml``) was not run, so IR
  under the shift load is open.
- The slice is not yet timed flat inside the top.

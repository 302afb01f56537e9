Whole sign-off runs of both levels
==================================

The slice and the top were run whole, each with its shift-load variant for
power and IR (``--only power,ir``), on the routed layouts of ``runs/005`` and
``runs/011``. The RTL is that of commit ``a1259f4``.

Slice
-----

The fifth whole run of the slice (``signoff run signoff/iqc_slice.toml``,
36 minutes with ``-j 4``) said SIGNOFF PASS on the same GDS as ``runs/008``,
with the top's RTL of ``a1259f4`` in its bench::

   SIGNOFF PASS iqc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures did not move: setup +19.4 ps at SS, hold +11.5 ps at FF, 10.28 mW,
IR 0.20%. The shift load (``iqc_slice-shift``) drew 5.20 mW and dropped 0.59
mV on VDD and 0.68 mV on VSS (0.10%).

Top
---

The first whole runs of the top failed on four things, each fixed before the
next layout:

- ``structure``: five unread inputs, ``pkt_in_data[15]`` and ``[27:24]``,
  which the packet format keeps at zero and no register holds. They are
  listed under ``[[allow]]``.
- ``equiv`` and ``rtl``: four of 1,080 macro inputs differed,
  ``u_slice0/scan_in[0..3]``, because stitching put the top's chains in front
  of slice 0, and ``[[inserted]]`` takes ports only (``u_slice0/scan_in*
  matches no port of the final netlist``). An AND2 with ``scan_en`` now holds
  each entry low outside shifting, in the RTL and in the layout, and the top's
  chain is stitched into the gate's input. With that difference gone the
  random runs also settled the 201 undecided solver registers.
- ``ir``: ``power.sources: ['M9', 25.0, 25.0] lies on no wire of VDD``. The
  bump centres fall between M9 straps; the sources are now the straps'
  centres under each pad, generated from the final DEF
  (``signoff/carpo_iqc_bumps.toml``).
- ``exceptions``: the false path to ``scan_out`` in ``func`` and ``mbist``
  matches no path, since ``test_mode`` gates the outputs low there. Without
  it synthesis came out different, and that routed top missed setup at SS by
  61 ps on 238 endpoints. The exception was restored, which gave back the
  layout of ``runs/011`` byte for byte, and stands in ``signoff/pending``.

The whole run of that layout (``signoff run signoff/carpo_iqc.toml -j 12
--record``, 52 minutes, most of it in DRC on 250 of the die's 1,250 windows)
passed every check but the dead exception::

   OPEN  exceptions   2 of 3 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 3129 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN carpo_iqc (not signed off): 28 passed; open: exceptions

==========================  ============================================
figure                      top, whole run
==========================  ============================================
cells                       23,753 synthesized, 47,493 routed; 178,191
                            with the slices
setup, hold                 0 ps at SS (borrowed through a lockup), +10.8
                            ps at FF, every mode
coverage                    98.0% of lines, 97.1% of branches
mutants                     28 of 30, 18 of 20 in control
power (func, TT)            103.8 mW, 82.2 mW of it the eight slices
IR (func)                   5.21 mV VDD, 7.74 mV VSS (1.11%)
DRC                         0 judged markers; 180,931 in 16 stock rules
die                         121,268 um², within its goal
==========================  ============================================

The shift load of the top (``carpo_iqc-shift``) drew 95.7 mW, of which 82.2
mW are the eight slices at the 10.28 mW of their functional run, because the
top counts each copy with its own level's run. The drop was 3.97 mV on VDD
and 6.83 mV on VSS (0.98%), against 1.85%.

Not checked here
----------------

- The SRAMs' power and timing rest on their typical-only view, so the power,
  IR and SRAM path figures are estimates.
- The top's shift load counts the slices at their functional power, which
  overstates it.

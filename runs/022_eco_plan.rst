022 Functional ECO plan: second skew-fit weight set (release 1.1)
=================================================================

Release 1.0 fits the skew with one weight set, derived for a flat spectrum
over 0.8 of the sample rate. A signal over 0.6 of the sample rate biases the
skew by up to 0.18 samples with phase error alone and 0.43 with a 0.15
rad/sample carrier offset. Release 1.1 adds a second set for the 0.6 band,
selected by a CTRL bit, as a functional ECO on the signed-off 1.0 database.

Function
--------

- CTRL[2], ``narrow_fit``, reset 0, read back in CTRL. With the bit clear the
  block is release 1.0.
- The bit is sampled on the edge that samples L, at every block end, into a
  register beside the window length in the broadcast unit. The solve of the
  window that this block end closes uses the sampled value. The window reaches
  the solver a few cycles after the block end and the solve ends within 180
  cycles, before the next block end (at least 256 cycles later), so a running
  solve never sees a change.
- The solver's eight half-sum registers of the fit take the lag sums weighted
  by the selected set. Both sets fit 8-bit words, so no width changes and the
  threshold stays at 32 (false alarm 5.5e-5 for the 0.6 set, 7.5e-5 for the
  nominal one, from each set's noise variances).
- The model first (``model/skew_table.py``, ``model/solver.py``,
  ``model/iqc_model.py``, ``model/estimator_error.py``), then the RTL
  (``iqc_regs``, ``iqc_broadcast``, ``iqc_solver``, ``carpo_iqc``,
  ``iqc_skew_table_pkg``), then the cases and the testbench. Each change is a
  patch in ``eco/``, which make applies to a copy of the sources in
  ``build/eco/src``; ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` stay
  as released.

Layout method
-------------

The ECO runs on the routed, signed-off 1.0 top (``6_final.odb``). The slices,
ports, pins, pin order, outline, grid and abstract are not touched.

1. The patched RTL is synthesized with the 1.0 script. A comparison of the two
   netlists finds the new registers and the registers whose fan-in cone in
   the new netlist reaches a new register's output: these are the changed
   registers. Their fan-in cones, from register outputs, ports and macro pins,
   make the patch.
2. On the 1.0 database, the script finds the old fan-in cone of each changed
   register by tracing its D pin back to registers, ports and macros, and
   removes the cells whose every load lies in that cone. Shared cells stay.
3. The patch's cells are created under new names, registers under their RTL
   names, and connected to the existing register outputs, ports (after their
   input buffers) and macro pins. New registers become SDFH scan flops like
   every other chain flop. Each takes the clock net of the nearest flop on
   the same clock, and is linked into the chain of that flop right after it,
   so the chain keeps its phase group and lockups.
4. Fillers are removed, each new cell is put at the mean position of the pins
   it connects to, and detailed placement legalizes them with every 1.0 cell
   locked. Fillers go back after routing.
5. The nets whose pins changed lose their wires, and global and detailed
   routing run incrementally.
6. Setup at SS and hold at FF are checked on the changed endpoints in every
   mode on extracted wires. A hold miss there gets a delay cell at the pin; a
   setup miss there gets its new cells resized. Nothing else is repaired.
7. The final stage writes the GDS with the slices merged, as in 1.0.

Checks
------

- Sign-off configuration ``carpo_iqc_eco`` with the locked limits and the 1.0
  base settings, the patched design, and a ``[frozen]`` table against the 1.0
  routed database keeping ports, pins, pin order and outline; goals bound
  ``cells_moved`` at 0 and ``cells_added``, ``cells_removed`` and
  ``nets_rerouted`` by the counts of the changed cones.
- Sign-off's equivalence compares the ECO'd netlist with the resynthesized
  patched RTL. An own proof compares the ECO'd netlist, with ``narrow_fit``
  and its sampled copy tied to 0, with the 1.0 netlist, and must fail on an
  ECO built from a patch with one nominal weight changed.
- The 1.0 flow aims hold on the ECO'd top: setup +15 ps register to register
  at SS, hold +5 ps at FF in every mode, IR within the limits under both
  loads, DRC and LVS clean, chains within 5% and lockups untouched.

Review
------

The plan above, with the requirements and the field's specification, went to
a reviewer who had no part in it. The findings are DR-26 to DR-33 in
``doc/design_review.rst``. The method was changed before the stage was built:

- Only the fanout-free part of the old cones goes (DR-26), and the stage fails
  when a net it touched keeps loads without a driver.
- The new cells are spread by global placement with every released cell fixed
  and then legalised, in place of the mean of their pins (DR-27).
- The patch is repaired for slew, capacitance, fanout and setup, with every
  released cell and every released net outside the patch held (DR-28, DR-29).
- Both new flops go into one chain next to each other, which keeps every
  bit's polarity (DR-30).
- The own proof holds ``scan_en`` low and ties the flops' inverted outputs
  high (DR-31). The stage checks and repairs antennas, and the frozen table
  keeps the clock tree but for the new sinks (DR-32). The shift load has its
  own configuration (DR-33).

Cases that showed no fault, worked on the patched RTL, its synthesis and the
routed 1.0 top:

- A write that completes one edge before the block-end edge is sampled there,
  a write on that edge is sampled at the next block end, and of two writes
  before one block end the last is sampled.
- L and ``narrow_fit`` are taken on the same edge, so an L change at the same
  block end is solved with the new weights as soon as the new window is full.
- MBIST select around a block end sends no window, and the first window after
  select falls uses the copy of its own block end.
- The solve starts about 20 cycles after the block end, the half sums settle
  six cycles after start, and the multiplier reads the fit by 40 cycles after
  start. The copy changes next 256 or more cycles after the block end.
- A core reset alone clears both new flops. A TAP reset touches neither. A
  write in the first cycle after a core reset waits for ``pkt_in_ready``.
- The top has no clock gate on its own registers, and both new flops are on
  the group 0 tree with the solver and the broadcast, so no crossing or
  lockup is added. 1,620 against 1,618 top flops keeps the chains within 5%.
- The 1.0 CTRL read paths have 82 ps or more at SS, and both weight sets fit
  the 8-bit words of the fit sums.

Slice clock tree, routing and first sign-off
============================================

The slice now goes on from its repaired placement (run 001) through the
clock tree, timing repair, global and detailed routing, filler cells and the
GDS merge (``make cts-slice route-slice final-slice``). Each stage keeps its
database in the stock flow's results folder, and ``build/iqc_slice/final.def``
and ``final.gds`` are copies of ``6_final``. This is the project's first
routed level and its first complete sign-off report.

Clock tree
----------

The tree is sized for M5 wires (``set_wire_rc -clock -layer M5``), with a
skew bound of 25 ps and a sink slew aim of 70 ps. Timing repair runs in the
hook after the tree, once the SDC has been read again with the tree built, so
that the port budgets count from the mean clock arrival. The repair covers
setup and hold at the slow and fast corners with a hold margin of 15 ps, and
the SRAM view is loaded at both.

::

   [INFO CTS-0010]  Clock net "clk" has 2653 sinks.
   [INFO CTS-0018]     Created 105 clock buffers.
   [INFO CTS-0901]  Latency 236.3 - 247.5 ps, skew 11.1 ps, largest slew at a register 37.7 ps, wire 3701 um

The tree sees the clock gate of each SRAM (``u_sram*.u_clock_gate.u_cell``)
rather than the SRAM, since the SRAM clock pin is driven by the gate's GCLK.
The gates are taken off the clock before the tree is built and hung on the
register tree afterwards. Two faults showed up on the way.

- The wrapper's ICGx1 drove the SRAM's 25 fF clock pin with a 398 ps slew
  and 198 ps of delay at SS. The tree's repair leaves clock gates alone, so
  the SRAM was clocked 250 ps after the registers, and hold repair put 2,511
  buffers on the SRAM inputs. ICGx4 alone still gave 105 ps of slew, against
  the 60 ps allowed at TT. Each gate is now an ICGx2 that drives the SRAM
  through a BUFx12f of its own (32 ps at SS).
- Hung on the leaf net of its nearest register, the gate and buffer add about
  one tree level. Each gate now hangs one level above that leaf, and the
  SRAMs are clocked at 281 and 278 ps against 212 to 250 ps at the registers
  (SS, placement estimate). Hold repair then needed 562 buffers (581 in the
  final layout, and 120 more at global routing).

Sign-off reads a mean arrival of 221 ps at SS (164 at TT, 131 at FF), a skew
of 20 ps, a clock slew of 27.4 ps at TT and 13 ps of skew among the port
registers on the final layout. The clocks check passes.

Routing
-------

Signals use M2 to M6, and the M6 straps are the slice's supply pins. Global
routing of the final layout ended with 9 gcell edges one track over their
adjusted capacity (5 on M3, 4 on M5) and 13 after the repair at global
routing, all with free tracks. The congestion report puts most of them at
x = 14 to 18 um, along the SRAMs' pin edge, and the tightest area reads 110%
of what detailed routing can fill, with 3.0% of the die above 100%. Detailed
routing ended with no violation, so the layer adjustments were left as they
are. The routed slice is shown in ``runs/img/slice_route.png``.

Sign-off
--------

The whole sign-off ran once on the routed slice (``build/route/signoff_slice``)
and said FAIL, with 24 checks passed::

   FAIL  electrical   24 of 25 items passed, 498 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: coef_commit, scan_out[0], scan_out[1]
   FAIL  gatesim      20 of 22 items passed, 1053 s
           fail synth/test=mbist_fault,...: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist_fault: 2 errors, first: MBIST_STATUS after 1 reads: expected 0b049, got 00001
           fail final/test=mbist_fault,...: (the same)
   FAIL  mutants      2 of 3 items passed, 1151 s
           fail pending/*: nothing fails under the pending row iqc_slice:mutants: remove the row
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iqc_slice: run once with --record, and commit it
   SIGNOFF FAIL iqc_slice (not signed off): 24 passed; failed: mutants, gatesim, electrical, record

Setup repair after the tree had removed or rebuilt the placement's port
buffers on ``coef_commit``, and the scan outputs that share a flop output with
functional loads never had one. The repair hook now gives every switching
port a BUFx4 of its own where it has none (nine ports) and marks all 243 port
buffers so that later repair leaves them in place. The first try moved each
port onto a new net, and the written netlist merged the old net, which bore
the port's name, with the port: structure failed on 7 undriven buffer inputs
and 7 nets whose drivers can fight (``coef_commit``, ``coef_value[6]`` and
more). The port now keeps its net and the cells move to the new one. The
slice was rebuilt from the clock tree stage, and every layout, timing and
logic check ran again (``build/route/signoff_slice_ports``).

The gate-level failure of ``mbist_fault`` was the same on the synthesized
netlist as on the routed one, so it did not come from the layout. The SRAM
model looked for the faulty instances by their hierarchical names, which a
flattened netlist does not keep, and it now matches those too. With that
model the remaining checks ran again on the final layout
(``build/route/signoff_slice_rest``), and gate simulation and mutants pass.
The mutants row of the pending list had gone with the same bench change.

Between the two runs on the final layout every check passes but ``record``,
which stays open because ``runs/signoff.csv`` has no row for the slice yet.

Results
-------

Slack in ns as sign-off reads it on the final layout, with port buffers
(``build/route/signoff_slice_ports``), worst over each mode's paths. Setup
TNS is 0 everywhere.

==========  ==========  ==========  ==========  ==========  ==========  ==========
Mode        Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
==========  ==========  ==========  ==========  ==========  ==========  ==========
func        +0.0194     +0.1513     +0.2130     +0.0300     +0.0216     +0.0115
mbist       +0.0194     +0.1513     +0.2130     +0.0300     +0.0216     +0.0115
shift       +2.4874     +2.6193     +2.6810     +0.0300     +0.0216     +0.0115
capture     +2.4874     +2.6193     +2.6810     +0.0300     +0.0216     +0.0115
==========  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path now runs from ``rst_n`` into ``block_end`` within the
port budget, and the worst hold end is ``samples_q[12]`` from ``smp_q[12]``
at FF. On the first layout they were ``u_lane2.product_i[1][0]`` to
``u_lane2.acc_i[20]`` and the write data of ``u_sram1``, whose view is
typical only, so SRAM paths are estimates.

================================  =========  =========  ========  =========  =========  ========
Slice                             Setup SS   Hold FF    Cells     Area um2   Wire um    Router
                                  (ps)       (ps)                                       markers
================================  =========  =========  ========  =========  =========  ========
Run 001, placed, ideal clocks     +32.2      -9.2       --        2,963      --         --
First routing (signoff_slice)     +22.5      +10.1      21,626    3,042.7    137,103    0
With port buffers (_ports)        +19.4      +11.5      21,546    3,041.2    138,072    0
================================  =========  =========  ========  =========  =========  ========

Cells and area leave out fill, decap, taps and the SRAMs, as sign-off counts
them. Utilisation reads 63.2% (cells, taps and SRAMs over the 9,820 um2
core). On the final layout DRC finds no violation, and the static IR drop is
1.41 mV (0.20%, against the 0.3% share) at 10.2 mW.

Unchecked
---------

- The final layout was judged by two runs with ``--only`` that together
  cover every check, not by one whole run, and its figures are not recorded
  in ``runs/signoff.csv``.
- DRC ran on 36 of the die's 120 windows, and 19,636 markers in rules that
  stock blocks break too were not judged.
- The near-full columns along the SRAMs' pin edge at global routing were
  not relieved, since detailed routing met them.
- Flat timing of the slice inside the top, and the top itself after its
  trees (run 006), are not judged.

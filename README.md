# Carpo-IQC

Carpo-IQC is the blind I/Q gain, phase and skew corrector at the front of a 200G
coherent DSP, one per polarization, between the ADC interface and the dispersion
equalizer. Every cycle of a 1.125 GHz clock it takes 32 complex samples of 7-bit
I and Q and returns 32 corrected 8-bit samples 10 cycles later. Eight hardened
slices (`iqc_slice`), each with a four-tap FIR bank, moment accumulators and two
SRAMs holding a 128-block window, sit in the top `carpo_iqc`, which distributes
the samples, sums the moments, solves gain, phase and skew, and broadcasts the
coefficients so that all 32 lanes switch on one vector. The skew fit uses
weights for a flat signal spectrum over 0.8 or, with CTRL[2] set, over 0.6 of
the sample rate. The block has full scan with four staggered shift phases,
memory BIST through an IEEE 1149.1 TAP, and is built in ASAP7.

<img src="runs/img/top_units_1_1.png" alt="Routed top of release 1.1, cells coloured by unit" width="640">

*The routed top of release 1.1, 483.84 by 241.92 um, with the cells of both
levels coloured by unit and no wire drawn: the eight slices in a row, each with
its FIR lanes in the north, moments and window below them and the two SRAMs in
the south-east corner; the top's sample path and return under the north pins,
the moment sum and coefficient broadcast in the south band, the solver, packet
interface and TAP in the west column, and the clock muxes at the middle of the
south edge. The ECO's cells (grey, as other logic) lie in the north-west
corner beside the solver (`runs/img/eco_cells.png`).*

## Status

**Release 1.1.** Release 1.1 is commit `d6f38c1` ("Carpo-IQC release 1.1"), a
functional ECO on the routed top of release 1.0. The figures below come from
`make signoff SIGNOFF_RECORD=--release` on a fresh clone of it with an empty
`build/` (`runs/025`): it built both 1.0 layouts from the RTL to GDS, made
the ECO on the routed top, ran the whole sign-off of `iqc_slice` and of the
ECO'd top (`carpo_iqc-eco`) with the release bars and the locked limits,
their shift-load runs, every own check of the project on the ECO'd
netlists and the hand-off set of 1.1. Both say SIGNOFF PASS with the release bars and nothing
pending (`iqc_slice` 28 checks, `carpo_iqc-eco` 31, the locked limits, the
frozen table against 1.0 and its goals included), every own check passed,
and the make took 132 minutes with no step failing. The commits after
`d6f38c1` add the run records and this file and change no build input.
Power, IR and the SRAM paths rest on the SRAMs' typical-only view and are
estimates.

| target | limit | measured (release 1.1) | run |
|---|---|---|---|
| throughput | 32 samples/cycle | 32 | bench `workload` |
| latency | at most 12 cycles, constant | 10 on every vector | bench `workload` |
| skew with CTRL[2] set, 0.6 band | within the 0.8 weights' figures on 0.8 (0.04, 0.10, 0.05 sample) | 0.013, 0.037 and 0.019 sample | `model/estimator_error.py` |
| bench runs | all pass | 12 of 12 at both levels, and on both final netlists from random starts | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 100% and 100% at the slice; 98.2% and 97.3% at the top on the patched copy | sign-off `coverage` |
| mutants caught | 26 of 30 and 14 of 20 | slice 27 and 19, top 29 and 19; the survivors proved unobservable | sign-off `mutants`, `make eco-formal` |
| ECO against 1.0 | equal with CTRL[2] at reset | equal, register by register; fails on a wrong weight | `make eco-equiv`, `runs/024` |
| ECO frozen figures | no 1.0 cell moved; cone-bound counts | 0 moved, 0 resized, 3,427 added, 1,960 removed, 7,470 nets rerouted | sign-off `frozen`, `goals`, `runs/023` |
| block abstract | as 1.0 | LEF equal to 1.0's; models with the same pins and arcs | `make abstract-check` |
| block instances | about 208,000 | 220,545 routed without taps and fill (+6%; slice 21,742 each, top 46,617) | `make cell-count` |
| setup, slice | no negative slack | +42.1 ps at SS, every mode | sign-off `slack` |
| hold, slice | no negative slack | +8.2 ps at FF, every mode | sign-off `slack` |
| setup, top | no negative slack; ECO +15 ps register to register | 0 ps at SS on the lockups (time borrowed); +40.3 ps register to register | sign-off `slack`, `runs/023` |
| hold, top | no negative slack; ECO +5 ps | +11.7 ps at FF, every mode | sign-off `slack` |
| flat timing | no negative slack, every mode | setup 0.0 ps at SS on the lockups, hold +11.7 ps at FF | `make flat-timing` |
| slice utilization | 51 to 53% (plan's measure) | 51.9% routed (sign-off's 66.4%) | `make check-results` |
| die area | at most 117,500 um² | 117,050 um² | sign-off `goals` |
| SLVT share | at most 32% | 19.8% slice, 15.4% top | `make check-results` |
| chain balance | within 5% | slice 663 to 664, top 1,618 to 1,621 (chains of 6,922 to 6,930 bits) | `make scan-sim` |
| SRAM power in func | 0.4 mW each | 0.41 and 0.40 mW | `make check-results` |
| static IR, slice | 0.3% | 0.17% functional (10.35 mW), 0.06% shift (5.10 mW) | sign-off `ir` |
| static IR, top | 1.85% | 1.13% functional (102.96 mW), 0.77% shift (54.50 mW) | sign-off `ir` |
| IR at 1.25 x load, both levels | 19 mV | 11.4 mV functional, 7.3 mV shift (worst rail) | `make check-results` |
| scan shift, final netlists | every chain, every bit | 4 of 4 chains, every bit, with the staggered phases | `make scan-sim` |
| reset, four states | no control output unknown | pass on RTL and final netlists | `make reset-sim-netlist` |
| MBIST, final netlists | 16 flags read through the TAP | 6 of 6 cases, one found on the last read | `make mbist-sim` |
| hand-off views | agree with each other and the layout | both levels agree; a view with a pin moved or dropped fails | `make view-check` |
| sign-off | SIGNOFF PASS at both levels | PASS with the release bars at `iqc_slice` and `carpo_iqc-eco` | `runs/025` |

Every figure in the table comes from the release run of `runs/025` on
`d6f38c1`; the last column names the check or record that explains it.
`signoff/pending` is empty. The run table is `runs/runs.csv`, and each run
that decided something has a record in `runs/`.

## Release 1.1

Release 1.1 adds CTRL[2], `narrow_fit`, which selects a second set of skew-fit
weights, derived for a flat spectrum over 0.6 of the sample rate, with the
present set as the reset value. On a 0.6 spectrum it brings the skew error
from up to 0.18 sample to within 0.02 with phase error alone, and from up to
0.43 to within 0.04 with a 0.15 rad/sample carrier offset (`doc/solver.rst`).
With the bit clear the block is release 1.0, as an equivalence proof against
the 1.0 netlist shows.

It is built as a functional ECO on the signed-off 1.0 database, and `make`
still builds release 1.0 from the same files:

- `eco/` holds the change as patches to a copy of the sources: the model
  (`01`), the RTL (`02`), the testbench and its cases (`03`) and the solver's
  unit test (`04`). `make eco-source` applies them in `build/eco/src`; `rtl/`,
  `model/`, `tb/` and `tests/cases/` stay as released.
- `make eco` synthesizes the copy with the released script, finds the 209
  registers whose cones reach the two new registers (`scripts/eco_cones.py`),
  and runs `flow/eco_function.tcl` on the routed 1.0 top: it removes the
  fanout-free part of the old cones (1,960 cells), places the new cones where
  fill stood with every 1.0 cell fixed, repairs only the patch, adds the new
  registers to chain 0 on the existing tree, routes incrementally and fills
  again (3,427 cells added, none moved or resized; `runs/023`).
- `signoff/carpo_iqc_eco.toml` and its shift-load twin sign off the ECO'd top
  against the patched copy, with the locked limits, a `[frozen]` table against
  the 1.0 database (ports, pins, pin order, outline, clock tree) and goals on
  the cells added, removed, moved and resized and the nets rerouted.
- `make eco-equiv` proves the ECO'd netlist, with the new registers tied to
  their reset value, equal to the 1.0 netlist, and `make eco-equiv-test` needs
  the proof to fail on an ECO with one nominal weight changed (`runs/024`).
- The block abstract equals 1.0's line for line, and the timing models have
  the same pins and arcs; `doc/integration.rst` lists what changed for the
  top-level team and `doc/test.rst` the chain change for the test team.

## Release 1.0

Release 1.0 is commit `026f09c`, signed off from a fresh clone with the release
bars (`runs/019`, again in `runs/021`). `make signoff RELEASE=1.0` still signs
off its top, `make handoff RELEASE=1.0` builds its hand-off set, and
`signoff/carpo_iqc.toml` is its configuration, which passed whole with the
release bars again beside the 1.1 release run (`runs/025`). The hand-off set of either
release holds:

- `carpo_iqc`: GDS with the slices merged, block abstract (LEF), timing
  models of `func`, `shift` and `capture` at SS, TT and FF (Liberty),
  logical and physical netlists, parasitics per corner (one extraction, as
  the kit has one set of RC rules), resolved SDC per mode, pin order, chain
  description, test description and integration notes (`doc/test.rst`,
  `doc/integration.rst`);
- `iqc_slice`: GDS, LEF, Liberty at SS, TT and FF, both netlists,
  parasitics per corner and SDC per mode.

`make view-check` compares the views with each other and with the layout.

## RTL freeze and outline

The RTL is frozen from commit `a1259f4`. A later change needs a reason from a
report, a review or a failing test, and is recorded in `runs/`. The slice is
sized from the growth that the routed slice of that commit showed, so that it
lands at the plan's 52% utilization, and the outline follows from it
(derivation in the specification, section Floorplan):

| item | size |
|---|---|
| die | 483.84 x 241.92 um (117,050 um², locked goal 117,500 um²) |
| slice | 51.968 x 190.08 um, eight in a row |
| channels between slices | 5.3 to 5.6 um |
| north band, south band, west column | 31.6, 20.2 and 25.0 um |
| bumps | 50 um grid, 25 VDD and 25 VSS, 16 um pads |
| clock pins | `clk` and `scan_clk0` to `scan_clk3` side by side at the middle of the south edge |

## Size

| count | plan | measured (routed, without taps and fill) |
|---|---|---|
| slice | about 24,000 | 21,742 (19,310 synthesized) |
| top's own cells | about 16,000 | 46,617 in 1.1 (24,707 synthesized; solver about 13,000, repair and hold buffers about 24,000); 45,150 in 1.0 |
| block, eight slices and the top | about 208,000 | 220,545 in 1.1 (+6%), 651,226 with taps and fill; 219,078 in 1.0 |

The plan's sizes are corrected to the measured ones. The filters keep four taps
per tributary: the tap count was set at the first synthesis to bring the block
nearest the estimate, and at four taps the routed block is already 5% above
it (`runs/017`), and 6% with the ECO of release 1.1 (`runs/023`).

## Known open points

- Global routing keeps less reserve than the platform's 25% on some layers:
  18% on M3 and M5 of the slice, where the column beside the SRAMs' pins
  overflowed whatever the placement, and 18% on M2 and M6 and 15% on M4 of
  the top, under the north pins. Detailed routing meets both with no
  violation (`runs/015`, `runs/016`).
- The slice's own tree takes about 214 ps at SS, as before; stronger buffers
  and larger clusters did not shorten it. The top's registers are clocked at
  482 ps at SS by sign-off's mean.
- The plan's skew of the boundary registers (DR-21) was tried and dropped,
  since it broke the clock slew limit and moved hold onto the paths leaving
  them (DR-24).
- Six mutant survivors stay listed, each proved unobservable for all time:
  the coefficient shadow reset, the solver's skew bit by a mark that no
  reader ever sees (`runs/018`), and the window and block sums and the
  window's change step by induction on the two copies held equal
  (`runs/020`). `bash tb/formal/run.sh` runs the proofs and the checks that
  must fail, and `make eco-formal` runs them on the patched copy of 1.1,
  whose draw leaves the same two survivors at the top (`runs/024`).
- The top's shift-load run is given each slice's shift power by hand; the
  result check fails if it differs from the slice's own run by over 2%.
- The skew estimator assumes a flat signal band, over 0.8 of the sample rate
  or over 0.6 with CTRL[2] set, and a spectrum other than the selected one
  biases it (`doc/solver.rst`).
- The ECO's detailed routing left port nets at the north edge open when it
  ran over their old wires, as the 1.0 hold ECO did, so it routes all 1,047
  port nets afresh from their guides. Sign-off passes every port budget, but
  the timing models' port arcs moved (`in_valid`'s hold requirement by
  +63 ps at SS, other ports by up to 16 ps; `doc/integration.rst`).
- Two checks of the 1.1 bench were not seen to fail on a bad input: that the
  solver is still busy after the CTRL write of the `solver` run, which needs
  the write delayed in a rebuilt bench, and no run checks on its own that a
  core reset clears CTRL[2], since the `reset` run writes the bit again in the
  first cycle.
- Power, IR and the SRAM paths rest on the SRAMs' typical-only view.

## Using it

The tools the project needs are the `signoff` command, the synthesis, router,
simulator and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout's Python
module, Verilator and Python 3 with numpy.

    make ci                 # the test command: what CI runs
    tests/run_bench.sh      # the top-level testbench in Verilator
    make final-slice        # slice synthesis through routing and GDS
    make final-top          # release 1.0's top: synthesis through routing, its hold ECO and GDS
    make eco                # release 1.1: the patched copy, its synthesis and the ECO on the routed top
    make eco-unit           # the solver's unit test on the patched copy
    make eco-equiv          # the ECO'd netlist against 1.0's with CTRL[2] tied (eco-equiv-test: must fail)
    make abstract-check     # 1.1's abstract and port arcs against 1.0's
    make signoff            # both levels to GDS, the ECO, every sign-off run, own checks and hand-off
    make signoff SIGNOFF_RECORD=--record   # the same, renewing runs/signoff.csv
    make signoff SIGNOFF_RECORD=--release  # the same, judged by the release bars
    make flat-timing        # flat timing across the levels on the sign-off runs' netlists
    make check-results      # SLVT share, utilization, SRAM power, IR under both loads
    make cell-count         # routed cells by class and hold buffers by class of path
    make handoff            # the hand-off set in build/handoff, with MANIFEST and SHA256SUMS
    make view-check         # hand-off views against each other and the layout
    make early              # constraints of both levels in every mode

`build/` holds every result and is never committed. Each stage reruns when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file (release 1.0) |
| `eco/` | the release 1.1 ECO as patches to the model, RTL, testbench and unit test |
| `model/` | bit-exact reference model, solver model, skew table and case generators |
| `tb/` | top-level testbench, our SRAM model and the mutant miters |
| `tests/` | generated cases, unit tests of the model, solver and BIST, netlist simulations, tests of our checks |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, grid, pin, scan, tree, repair, routing, ECO, view and hand-off scripts and settings |
| `scripts/` | floorplan and chain checks, flat timing, result checks, cell counts, view comparison, pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, solver, test, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | the synthesis, router, simulator and equivalence specifics |

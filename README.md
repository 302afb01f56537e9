# Carpo-IQC

Carpo-IQC is the blind I/Q gain, phase and skew corrector at the front of a 200G
coherent DSP, one per polarization, between the ADC interface and the dispersion
equalizer. Every cycle of a 1.125 GHz clock it takes 32 complex samples of 7-bit
I and Q and returns 32 corrected 8-bit samples 10 cycles later. Eight hardened
slices (`iqc_slice`), each with a four-tap FIR bank, moment accumulators and two
SRAMs holding a 128-block window, sit in the top `carpo_iqc`, which distributes
the samples, sums the moments, solves gain, phase and skew, and broadcasts the
coefficients so that all 32 lanes switch on one vector. The block has full scan
with four staggered shift phases, memory BIST through an IEEE 1149.1 TAP, and is
built in ASAP7.

<img src="runs/img/top_units.png" alt="Routed top, cells coloured by unit" width="640">

*The routed top, 483.84 by 241.92 um, with the cells of both levels coloured by
unit and no wire drawn: the eight slices in a row, each with its FIR lanes in
the north, moments and window below them and the two SRAMs in the south-east
corner; the top's sample path and return under the north pins, the moment sum
and coefficient broadcast in the south band, the solver, packet interface and
TAP in the west column, and the clock muxes at the middle of the south edge.*

## Status

**Release 1.0.** Both levels are routed to GDS on the outline that the plan's
52% slice utilization gives, and say SIGNOFF PASS in whole sign-off runs of
every mode at SS, TT and FF with sign-off's release bars, with nothing on the
pending lists.
The release is commit `026f09c`. The figures below come from
`make signoff SIGNOFF_RECORD=--release` on a fresh clone of it with an empty
`build/` (`runs/019`): it built both levels from the RTL to GDS, ran both
whole sign-off runs with the release bars (`iqc_slice` 28 checks passed,
`carpo_iqc` 30, the locked limits included), the shift-load runs and every
own check of the project, and built and checked the hand-off set, in 101
minutes with no step failing. The same make on a fresh clone of `5b2425c`,
whose build inputs the release keeps, gave the same figures, and both runs'
layouts are byte for byte those of `runs/015` to `runs/017`. Since the
release, the mutant survivors of the window have been proved and the
`zerophase` run goes on past the skew table (`runs/020`), and the same make
on a fresh clone of `17ce343` passed whole again with the release bars and
the same figures, on sign-off 1.6d (`runs/021`). Power, IR and the SRAM
paths rest on the SRAMs' typical-only view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 samples/cycle | 32 | bench `workload` |
| latency | at most 12 cycles, constant | 10 on every vector | bench `workload` |
| bench runs | all pass | 12 of 12 at both levels, and on both final netlists from random starts | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 100% and 100% at the slice; 98.0% and 97.1% at the top | sign-off `coverage` |
| mutants caught | 26 of 30 and 14 of 20 | slice 27 and 19, top 29 and 19; the six survivors proved unobservable | sign-off `mutants`, `runs/014`, `runs/020` |
| block instances | about 208,000 | 219,078 routed without taps and fill (+5%; slice 21,742 each, top 45,150); 178,048 synthesized | `make cell-count`, `runs/017` |
| setup, slice | no negative slack | +42.1 ps at SS, every mode | `runs/017` |
| hold, slice | no negative slack | +8.2 ps at FF, every mode | `runs/017` |
| setup, top | no negative slack | 0 ps at SS on the lockups (time borrowed); +44.5 ps register to register | `runs/016`, `runs/017` |
| hold, top | no negative slack | +11.7 ps at FF, every mode | `runs/017` |
| top clock insertion | about 500 ps at SS | 482 ps mean arrival of clk (676 before) | `runs/016` |
| top hold buffers | under half of 7,371 | 2,806 | `runs/016` |
| global routing | no overflow | 0 edges at both levels | `runs/015`, `runs/016` |
| flat timing | no negative slack, every mode | setup 0.0 ps at SS on the lockups, hold +11.7 ps at FF; every boundary net annotated once | `make flat-timing`, `runs/017` |
| slice utilization | 51 to 53% (plan's measure) | 51.9% routed (sign-off's 66.4%) | `make check-results` |
| die area | at most 117,500 um² | 117,050 um² | sign-off `goals` |
| SLVT share | at most 32% | 19.8% slice, 13.6% top | `make check-results` |
| chain balance | within 5% | slice 663 to 664, top 1,618 to 1,619 (chains of 6,922 to 6,930 bits through the block) | `runs/017` |
| SRAM power in func | 0.4 mW each | 0.41 and 0.40 mW | `make check-results` |
| static IR, slice | 0.3% | 0.17% functional (10.35 mW), 0.06% shift (5.10 mW) | `runs/017` |
| static IR, top | 1.85% | 1.13% functional (102.9 mW), 0.76% shift (54.3 mW) | `runs/017` |
| IR at 1.25 x load, both levels | 19 mV | 11.4 mV functional, 7.2 mV shift (worst rail) | `make check-results` |
| scan shift, final netlists | every chain, every bit | 4 of 4 chains, every bit, with the staggered phases | `make scan-sim`, `runs/017` |
| reset, four states | no control output unknown | pass on RTL and final netlists | `make reset-sim-netlist` |
| MBIST, final netlists | 16 flags read through the TAP | 6 of 6 cases, one found on the last read | `make mbist-sim`, `runs/017` |
| hand-off views | agree with each other and the layout | both levels agree; a view with a pin moved or dropped fails | `make view-check` |
| sign-off | SIGNOFF PASS at both levels | PASS with the release bars at both levels, from a fresh clone of `026f09c` | `runs/019` |

Every figure in the table was given again by the release run of `runs/019`
on `026f09c`, and by `runs/021` on `17ce343`, on the same layouts; the last column names the record that
explains it. `signoff/pending` is empty: no sign-off check fails at either
level. The run
table is `runs/runs.csv`, and each run that decided something has a record in
`runs/`.

## Release 1.0

The release holds the RTL of both levels (frozen from `a1259f4`, with the
changes that `runs/` records), the constraints of every mode, the layout flow
and its settings, the sign-off configurations and locked limits, the
testbench, unit tests, netlist simulations and mutant proofs, the documents
in `doc/`, and the run records. `make handoff` builds the hand-off set from
these files into `build/handoff`, with `MANIFEST.rst` and `SHA256SUMS`:

- `carpo_iqc`: GDS with the slices merged, block abstract (LEF), timing
  models of `func`, `shift` and `capture` at SS, TT and FF (Liberty),
  logical and physical netlists, parasitics per corner (one extraction, as
  the kit has one set of RC rules), resolved SDC per mode, pin order, chain description, test description and integration
  notes (`doc/test.rst`, `doc/integration.rst`);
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
| top's own cells | about 16,000 | 45,150 (23,610 synthesized; solver about 12,000, repair and hold buffers about 24,000) |
| block, eight slices and the top | about 208,000 | 219,078 (+5%); 650,758 with taps and fill |

The plan's sizes are corrected to the measured ones. The filters keep four taps
per tributary: the tap count was set at the first synthesis to bring the block
nearest the estimate, and at four taps the routed block is already 5% above
it (`runs/017`).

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
  must fail.
- The top's shift-load run is given each slice's shift power by hand; the
  result check fails if it differs from the slice's own run by over 2%.
- The skew estimator assumes a flat signal band of 0.8 of the sample rate, and
  a narrower spectrum biases it (`doc/solver.rst`).
- Power, IR and the SRAM paths rest on the SRAMs' typical-only view.

## Using it

The tools the project needs are the `signoff` command, the synthesis, router,
simulator and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout's Python
module, Verilator and Python 3 with numpy.

    make ci                 # the test command: what CI runs
    tests/run_bench.sh      # the top-level testbench in Verilator
    make final-slice        # slice synthesis through routing and GDS
    make final-top          # top synthesis through routing, the routed ECO stage and GDS
    make signoff            # both levels to GDS, every sign-off run, own checks and hand-off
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
| `rtl/` | SystemVerilog of both levels, one module per file |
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

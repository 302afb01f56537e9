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

**Main line after release 1.1.** The sources now hold the function of release
1.1 (CTRL[2]), which that release built as a functional ECO on the routed 1.0
top; the ECO stage and its patches have left the main line, and `make` lays
out both levels from these sources. Release 1.2, which recovers area and power
in the top and the slices without changing the function, the interface or the
margins, is in progress (see Release 1.2 below). Until it is released the
figures below are release 1.1's, from `make signoff SIGNOFF_RECORD=--release`
on a fresh clone of `d6f38c1` with an empty `build/` (`runs/025`), which gave
SIGNOFF PASS with the release bars at `iqc_slice` (28 checks) and at the ECO'd
top (31 checks, the locked limits and the frozen table against 1.0 included),
every own check passing. Power, IR and the SRAM paths rest on the SRAMs'
typical-only view and are estimates.

| release | commit | contents | record |
|---|---|---|---|
| 1.0 | `026f09c` | first release, both levels laid out from the RTL | `runs/019`, `runs/021` |
| 1.1 | `d6f38c1` | CTRL[2] (`narrow_fit`) as a functional ECO on the routed 1.0 top | `runs/025` |

Each release was rebuilt by one `make signoff SIGNOFF_RECORD=--release` from
a fresh clone of its commit with an empty `build/`, and passed.

| target | limit | measured (release 1.1) | run |
|---|---|---|---|
| throughput | 32 samples/cycle | 32 | bench `workload` |
| latency | at most 12 cycles, constant | 10 on every vector | bench `workload` |
| skew with CTRL[2] set, 0.6 band | within the 0.8 weights' figures on 0.8 (0.04, 0.10, 0.05 sample) | 0.013, 0.037 and 0.019 sample | `model/estimator_error.py` |
| bench runs | all pass | 12 of 12 at both levels, and on both final netlists from random starts | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 100% and 100% at the slice; 98.2% and 97.3% at the top on the patched copy | sign-off `coverage` |
| mutants caught | 26 of 30 and 14 of 20 | slice 27 and 19, top 29 and 19; the survivors proved unobservable | sign-off `mutants`, `runs/024` |
| ECO against 1.0 | equal with CTRL[2] at reset | equal, register by register; fails on a wrong weight | `runs/024` |
| ECO frozen figures | no 1.0 cell moved; cone-bound counts | 0 moved, 0 resized, 3,427 added, 1,960 removed, 7,470 nets rerouted | `runs/023` |
| block abstract | as 1.0 | LEF equal to 1.0's; models with the same pins and arcs | `runs/025` |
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
The pending list is `tb/pending`, and it is empty. The run table is `runs/runs.csv`, and each run
that decided something has a record in `runs/`.

## Release 1.2

Release 1.2 is to recover area and power: the top holds 46,617 routed cells
against the plan's 16,000, about 21,000 of them added by repair, and the block
draws 102.96 mW in the functional workload. Its targets against release 1.1:

| figure | 1.1 (`runs/025`) | 1.2 target |
|---|---|---|
| top routed cells without taps and fill (`make cell-count`) | 46,617 | at most 37,000 |
| top cell area (sign-off `cell_area_um2`) | 5,998.55 um² | at most 5,400 um² |
| block functional power (sign-off `power_mw`) | 102.96 mW | at most 97.8 mW |
| block shift-load power | 54.50 mW | at most 54.50 mW |

Everything else stays at 1.1's level or better: the function, latency and
throughput, the pins, pin order, outline and abstract (`make abstract-check`
compares them with 1.1's views, kept in `releases/1.1`), every port budget,
the timing aims, IR, SLVT share, chain balance, slice utilization, DRC, LVS
and every own check.

## Release 1.1

Release 1.1 added CTRL[2], `narrow_fit`, which selects a second set of
skew-fit weights, derived for a flat spectrum over 0.6 of the sample rate,
with the 1.0 set as the reset value. On a 0.6 spectrum it brings the skew
error from up to 0.18 sample to within 0.02 with phase error alone, and from
up to 0.43 to within 0.04 with a 0.15 rad/sample carrier offset
(`doc/solver.rst`). It was built as a functional ECO on the signed-off 1.0
database: patches to a copy of the sources, the changed cones placed into the
routed 1.0 top with no 1.0 cell moved or resized (3,427 cells added, 1,960
removed; `runs/023`), a frozen table against 1.0 in its sign-off, and a proof
that with CTRL[2] tied to its reset value the ECO'd netlist equals 1.0's
(`runs/024`). Its abstract equals 1.0's, and `doc/integration.rst` lists the
port arcs that moved. The ECO stage stays in its commit; the main line has
applied the patches to the sources.

## Release 1.0

Release 1.0 is commit `026f09c`, signed off from a fresh clone with the release
bars (`runs/019`, again in `runs/021`). The hand-off set of every release
holds:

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
  must fail. The 1.1 draw leaves the same two survivors at the top
  (`runs/024`).
- The top's shift-load run is given each slice's shift power by hand; the
  result check fails if it differs from the slice's own run by over 2%.
- The skew estimator assumes a flat signal band, over 0.8 of the sample rate
  or over 0.6 with CTRL[2] set, and a spectrum other than the selected one
  biases it (`doc/solver.rst`).
- In release 1.1 the ECO's detailed routing left port nets at the north edge
  open when it ran over their old wires, as the 1.0 hold ECO did, so it
  routed all 1,047 port nets afresh from their guides. Sign-off passes every port budget, but
  the timing models' port arcs moved (`in_valid`'s hold requirement by
  +63 ps at SS, other ports by up to 16 ps; `doc/integration.rst`).
- Two checks of the bench were not seen to fail on a bad input: that the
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
    make final-top          # the top: synthesis through routing, its hold ECO and GDS
    make abstract-check     # the top's abstract and port arcs against release 1.1's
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
| `tb/` | top-level testbench (locked), the SRAM model, the mutant miters and the pending list |
| `tests/` | generated cases, unit tests of the model, solver and BIST, netlist simulations, tests of our checks |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, grid, pin, scan, tree, repair, routing, ECO, view and hand-off scripts and settings |
| `scripts/` | floorplan and chain checks, flat timing, result checks, cell counts, view comparison, pictures |
| `signoff/` | sign-off configurations and locked limits |
| `releases/` | the abstract and timing models of release 1.1, to compare later layouts with |
| `doc/` | specification, interface, solver, test, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | the synthesis, router, simulator and equivalence specifics |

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

<img src="runs/img/top_route.png" alt="Routed top" width="430"> <img src="runs/img/slice_route.png" alt="Routed slice" height="215">

*The routed top (left): eight slices in a row, the north band with the sample
registers under the bit-plane pins, the south band and the west column. The
routed slice (right), with its two SRAMs in the south-east corner.*

## Status

STATUS_TEXT

| target | limit | measured | run |
|---|---|---|---|
TABLE_ROWS

Open items with their figures stand in `signoff/pending`. The run table is
`runs/runs.csv`, and each run that decided something has a record in `runs/`.

## RTL freeze

The RTL is frozen from commit `a1259f4`. A later change needs a reason from a
report, a review or a failing test, and is recorded in `runs/`. The outline at
freeze follows from the slices at the plan's 52% utilization:

| item | size |
|---|---|
| die | 492.48 x 246.24 um (121,268 um², a goal of the top's sign-off) |
| slice | 53.264 x 194.4 um, eight in a row |
| channels between slices | 5.1 to 5.4 um |
| north band, south band, west column | 31.6, 20.2 and 25.0 um |
| bumps | 50 um grid, 25 VDD and 25 VSS, 16 um pads |

## Known open points

KNOWN_OPEN

## Using it

The tools the project needs are the `signoff` command, the synthesis, router,
simulator and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Verilator and
Python 3.

    make ci                 # the test command: what CI runs
    tests/run_bench.sh      # the top-level testbench in Verilator
    make place-slice        # slice synthesis through placement and repair
    make final-slice        # slice clock tree, routing and GDS
    make final-top          # top synthesis through routing and GDS
    make signoff            # both levels to GDS, every sign-off run and own check, hand-off views
    make flat-timing        # flat timing across the levels on the sign-off runs' netlists
    make check-results      # SLVT share, utilization, SRAM power, IR under both loads
    make handoff            # the hand-off set in build/handoff
    make early              # constraints of both levels in every mode

`build/` holds every result and is never committed. Each stage reruns when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model, solver model, skew table and case generators |
| `tb/` | top-level testbench and our SRAM model |
| `tests/` | generated cases, unit tests of the model, solver and BIST, netlist simulations, tests of our checks |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, grid, pin, scan, tree, repair and routing scripts and settings |
| `scripts/` | floorplan and chain checks, flat timing, result checks, netlist tracing |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, solver, test, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | the synthesis, router, simulator and equivalence specifics |

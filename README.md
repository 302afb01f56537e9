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

<img src="runs/img/top_place.png" alt="Placed top" width="430">

*The top after placement: eight slices in a row, the north band with the
sample registers under the bit-plane pins, the south band and the west column.*

## Status

The design is **not signed off**. The RTL of both levels, the reference model,
the testbench, the constraints of every mode and the flow through placement and
setup repair of both levels are in. Clock trees, hold repair, routing, GDS,
hand-off views and the full sign-off run are open, and so are the scan shift
and MBIST simulations on the netlist. Figures come from a clean CI run of commit `434ee62` unless a row names another run. Every
layout figure is taken with ideal clocks before routing, and rests on the
typical-only SRAM view and, at the top, on slice views written from the placed
slice, so all of them are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 samples/cycle | 32 | bench `workload` |
| latency | at most 12 cycles, constant | 10 on every vector | bench `workload` |
| bench runs | all pass | 11 of 11 | sign-off `bench`, both levels |
| mutants caught | 26 of 30 and 14 of 20 | slice 27 and 17, top 28 and 18 | sign-off `mutants` |
| slice cells | about 24,000 | 22,658 with taps (20,900 logic) | `runs/001` |
| top cells (own) | about 16,000 | 35,398 placed, of which 12,000 are buffers | `runs/007` |
| slice WNS at SS, placed | -45 ps or better | +32 ps | `runs/001` |
| top WNS at SS, placed | -45 ps or better | +42.6 ps worst slack | `runs/007` |
| hold at FF, placed | no miss after repair | -9 ps slice, -7 ps top, before the tree | `runs/001`, `runs/003` |
| slice utilization | 52% (plan's measure) | 46.8% (sign-off's 62.4%) | `runs/001` |
| SLVT share | at most 32% | 14% slice, 4.6% top | `runs/001`, `runs/007` |
| chain balance | within 5% | slice 663 to 664, top 1,551 to 1,552 | `runs/001`, `runs/007` |
| static IR, slice | 0.3% | 0.23% at assumed activity | `runs/004` |
| static IR, top | 1.85% | 1.29% at assumed activity | `runs/007` |
| scan shift, netlist | every chain, every bit | 4 of 4 chains, 6,855 to 6,863 bits | `make scan-sim`, placed |
| reset, four states | no control output unknown | pass on RTL and netlists | `make reset-sim`, placed |
| MBIST on the netlist | 16 flags read through the TAP | 5 of 5 cases | `make mbist-sim`, placed |
| sign-off | SIGNOFF PASS at both levels | not run past lock, design, bench, mutants, early | |

Open items with their figures stand in `signoff/pending`. The run table is
`runs/runs.csv`.

## Using it

The tools the project needs are the `signoff` command, the synthesis, router,
simulator and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, Verilator and Python 3.

    make ci                 # the test command: what CI runs
    tests/run_bench.sh      # the top-level testbench in Verilator
    make place-slice        # slice synthesis through global placement
    make floorplan-top      # top synthesis and floorplan
    make early              # constraints of both levels in every mode

`build/` holds every result and is never committed. Each stage reruns when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model, solver model, skew table and case generators |
| `tb/` | top-level testbench and our SRAM model |
| `tests/` | generated cases, unit tests of the model, solver and BIST |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, grid, pin, scan and placement scripts and settings |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, solver, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | the synthesis, router, simulator and equivalence specifics |

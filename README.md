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

<img src="runs/img/top_place.png" alt="Placed top" width="430"> <img src="runs/img/slice_route.png" alt="Routed slice" height="215">

*The top after placement (left): eight slices in a row, the north band with
the sample registers under the bit-plane pins, the south band and the west
column. The routed slice (right), with its two SRAMs in the south-east corner.*

## Status

The design is **not signed off**. The slice `iqc_slice` is routed to GDS and
its whole sign-off run says SIGNOFF PASS (`runs/008`, third run). The top is placed and has
its four group clock trees, but its repair after the trees, routing, GDS,
hand-off views and sign-off run are open, and so are flat timing across the
levels and IR under the shift load. Slice figures come from that sign-off run
on commit `bbab01a`; top figures come from a clean CI run of commit `434ee62`
with ideal clocks and slice views written from the placed slice, so they are
estimates. Paths through the SRAMs rest on their typical-only view and are
estimates too.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 samples/cycle | 32 | bench `workload` |
| latency | at most 12 cycles, constant | 10 on every vector | bench `workload` |
| bench runs | all pass | 11 of 11, and on the slice's netlists from random starts | sign-off `bench`, `gatesim` |
| mutants caught | 26 of 30 and 14 of 20 | slice 27 and 17, top 28 and 18 | sign-off `mutants` |
| coverage | 90% of lines and branches | passes at the slice | sign-off `coverage`, `runs/008` |
| slice cells | about 24,000 | 21,546 routed (19,310 synthesized) | `runs/005` |
| top cells (own) | about 16,000 | 35,398 placed, of which 12,000 are buffers | `runs/007` |
| slice setup, routed | no negative slack | +19.4 ps at SS, every mode | `runs/008` |
| slice hold, routed | no negative slack | +11.5 ps at FF, every mode | `runs/008` |
| top WNS at SS, placed | -45 ps or better | +42.6 ps worst slack | `runs/007` |
| slice utilization | 52% (plan's measure) | 46.8% placed (sign-off's 63.2% routed) | `runs/001`, `runs/005` |
| SLVT share | at most 32% | 14% slice, 4.6% top | `runs/001`, `runs/007` |
| chain balance | within 5% | slice 663 to 664, top 1,551 to 1,552 | `runs/001`, `runs/007` |
| static IR, slice | 0.3% | 0.20% at the workload's power (10.3 mW) | `runs/008` |
| SRAM power in func | 0.4 mW each | 0.41 and 0.40 mW | `runs/008` |
| static IR, top | 1.85% | 1.29% at assumed activity | `runs/007` |
| scan shift, netlist | every chain, every bit | 4 of 4 chains, 6,855 to 6,863 bits | `make scan-sim`, placed |
| reset, four states | no control output unknown | pass on RTL and netlists | `make reset-sim`, placed |
| MBIST on the netlist | 16 flags read through the TAP | 5 of 5 cases | `make mbist-sim`, placed |
| sign-off | SIGNOFF PASS at both levels | slice PASS; top not run | `runs/008` |

Open items with their figures stand in `signoff/pending`, which is empty
because the top has not reached a sign-off run. The run table is
`runs/runs.csv`.

## Known open points

- The top's flow SDC leaves three ends unmet at placement: the `test_mode` and
  `scan_en` budgets into groups 1 to 3, the `rst_n` path into `pkt_in_ready`
  against the 1 ns test output budget (-265 ps) and a gating check at
  `u_clock_mux1` (-157 ps). The sign-off modes have not been timed at the top.
- The top's own logic synthesizes to 23,330 cells against the plan's 16,000,
  because the solver takes about 12,000. The locked size limit is met.
- The skew estimator assumes a flat signal band of 0.8 of the sample rate, and
  a narrower spectrum biases it (`doc/solver.rst`).
- The remaining mutant survivors are argued as unobservable at the ports in
  `runs/010_mutants.rst`, and are not covered by a test.
- Flat timing across the levels and IR under the shift load have not been
  run.

## Using it

The tools the project needs are the `signoff` command, the synthesis, router,
simulator and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, Verilator and Python 3.

    make ci                 # the test command: what CI runs
    tests/run_bench.sh      # the top-level testbench in Verilator
    make place-slice        # slice synthesis through placement and repair
    make final-slice        # slice clock tree, routing and GDS
    make signoff            # the slice to GDS and its sign-off; the top is open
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

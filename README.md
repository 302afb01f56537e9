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

Both levels are routed to GDS and have had whole sign-off runs in every mode
at SS and FF. The slice `iqc_slice` says SIGNOFF PASS. The top `carpo_iqc`
says SIGNOFF OPEN: 28 checks pass, and one, a false path that matches no
path, stands in `signoff/pending`. Every figure below comes from commit
`a1259f4`, whose RTL is frozen: from those sign-off runs (`runs/012`) and
from the project's own checks on the final netlists (`runs/013`). Power, IR
and the SRAM paths rest on the SRAMs' typical-only view and are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 32 samples/cycle | 32 | bench `workload` |
| latency | at most 12 cycles, constant | 10 on every vector | bench `workload` |
| bench runs | all pass | 11 of 11 at both levels, and on both final netlists from random starts | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 100% and 100% at the slice; 98.0% and 97.1% at the top | sign-off `coverage` |
| mutants caught | 26 of 30 and 14 of 20 | slice 27 and 17, top 28 and 18 | sign-off `mutants` |
| slice cells | about 24,000 | 21,546 routed (19,310 synthesized) | `runs/012` |
| top cells (own) | about 16,000 | 47,493 routed, 23,753 synthesized | `runs/012` |
| setup, slice | no negative slack | +19.4 ps at SS, every mode | `runs/012` |
| hold, slice | no negative slack | +11.5 ps at FF, every mode | `runs/012` |
| setup, top | no negative slack | 0 ps at SS (time borrowed through a lockup), every mode | `runs/011`, `runs/012` |
| hold, top | no negative slack | +10.8 ps at FF, every mode | `runs/011`, `runs/012` |
| flat timing | no negative slack, every mode | setup 0.0 ps at SS, hold +9.6 ps at FF | `make flat-timing`, `runs/013` |
| slice utilization | 52% (plan's measure) | 48.0% routed (sign-off's 63.2%) | `make check-results` |
| SLVT share | at most 32% | 10.4% slice, 13.5% top | `make check-results` |
| chain balance | within 5% | slice 663 to 664, top 1,618 to 1,619 | `runs/013` |
| SRAM power in func | 0.4 mW each | 0.41 and 0.40 mW | `make check-results` |
| static IR, slice | 0.3% | 0.20% functional (10.3 mW), 0.10% shift (5.2 mW) | `runs/012` |
| static IR, top | 1.85% | 1.11% functional, 0.98% shift | `runs/012` |
| IR at 1.25 x load, both levels | 19 mV | 11.4 mV functional, 9.4 mV shift (worst rail) | `make check-results` |
| scan shift, final netlists | every chain, every bit | 4 of 4 chains, 6,922 to 6,930 bits | `make scan-sim`, `runs/013` |
| reset, four states | no control output unknown | pass on RTL and final netlists | `make reset-sim-netlist` |
| MBIST, final netlists | 16 flags read through the TAP | 6 of 6 cases, one found on the last read | `make mbist-sim`, `runs/013` |
| sign-off | SIGNOFF PASS at both levels | slice PASS; top OPEN, one pending item | `runs/012` |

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

- The false path to `scan_out` in `func` and `mbist` matches no path, since
  `test_mode` gates the outputs low there, and sign-off's exceptions check
  fails on it (`signoff/pending`). Without it synthesis came out different
  and that layout missed setup at SS by 61 ps (`runs/012`).
- The slice is at 48.0% by the plan's measure, below the plan's 52%: its
  outline was sized from the synthesized area with an allowance of 1.25 for
  scan, tree and repair, and the routed slice grew less.
- The top's own logic routes to 47,493 cells against the plan's 16,000: the
  solver is about 12,000 cells, and hold and repair buffers add about 11,000.
  The locked size limit, on the synthesized netlist, is met.
- The top's shift-load IR counts each slice at its functional power, which
  overstates the load.
- Flat timing reads both levels' SPEF, which annotate the nets at the slices'
  pins twice; the last one read decides them.
- The skew estimator assumes a flat signal band of 0.8 of the sample rate, and
  a narrower spectrum biases it (`doc/solver.rst`).
- The remaining mutant survivors are argued as unobservable at the ports in
  `runs/010_mutants.rst`, and are not covered by a test.
- The top's last hold miss was mended by a delay buffer whose pin is named in
  `flow/eco_hold_top.tcl`; a changed netlist needs that pin read again from
  sign-off's hold report.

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

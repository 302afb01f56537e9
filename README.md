# Carpo-IQC

Carpo-IQC is the blind I/Q gain, phase and skew corrector at the front of a 200G
coherent DSP, one per polarization, between the ADC interface and the dispersion
equalizer. Every cycle of a 1.125 GHz clock, or 1.2 GHz in the faster grade,
it takes 32 complex samples of 7-bit I and Q and returns 32 corrected 8-bit
samples 10 cycles later. Eight hardened
slices (`iqc_slice`), each with a four-tap FIR bank, moment accumulators and two
SRAMs holding a 128-block window, sit in the top `carpo_iqc`, which distributes
the samples, sums the moments, solves gain, phase and skew, and broadcasts the
coefficients so that all 32 lanes switch on one vector. The skew fit uses
weights for a flat signal spectrum over 0.8 or, with CTRL[2] set, over 0.6 of
the sample rate. The block has full scan with four staggered shift phases,
memory BIST through an IEEE 1149.1 TAP, and is built in ASAP7.

<img src="runs/img/top_units_1_4.png" alt="Routed top of release 1.4, cells coloured by unit" width="640">

*The routed top of release 1.4, 483.84 by 241.92 um, with the cells of both
levels coloured by unit and no wire drawn: the eight slices in a row, each with
its FIR lanes in the north, moments and window below them and the two SRAMs in
the south-east corner; the top's sample path and return under the north pins,
and the moment sum, coefficient broadcast and solver in the south band.*

## Status

**Release 1.4, three interface repairs.** Release 1.4 mends three rules of the
block's own interface that release 1.3 broke, times the MBIST select into every
slice, and judges functional power and IR over the full-scale stream alone. It
is one new layout of both levels, built from the RTL and run through sign-off
at 1.125 GHz under the locked limits and at 1.2 GHz under the grade's limits. Every check of
the four sign-off runs passes except one goal: the block's functional power,
measured over the stream, misses its target in both grades (123.40 mW against
97.8 mW, 131.24 mW against 103.0 mW), because eight slices alone draw 100.9 mW
on a full-scale stream. Three layout trials saved at most 1.1% of the slice's
power (`runs/034`), so both goals stand in `tb/pending`, and the top's runs are
not signed off. Release 1.4 is commit `0c7a43c` ("Carpo-IQC release 1.4"). The
figures below come from `make signoff SIGNOFF_RECORD=--release` on a fresh
clone of `0c7a43c` with an empty `build/` (`runs/036`): both slices passed with
the release bars (29 checks each), and each top run passed 28 checks and
failed the open power goal and, on that first pass, four record figures that
had been recorded from the earlier layout of `runs/035`. With those four
renewed from this layout, both top runs again failed the power goal alone
(`runs/036`). Every own step of the run passed. Power, IR and the SRAM paths
rest on the SRAMs' typical-only view and are estimates.

| target | limit | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | release 1.3 (`runs/033`) | run |
|---|---|---|---|---|---|
| setup at SS, every mode, slice | at least 0, and +15 ps register to register | +74.1 ps; +95.0 ps register to register | +39.0 ps; +39.0 ps | +74.1 ps; +39.0 ps | sign-off `slack`, `make reg-slack` |
| setup at SS, every mode, top | the same | 0 ps on the lockups; +90.3 ps register to register | 0 ps on the lockups; +34.3 ps | 0 ps; +101.0 and +45.0 ps | sign-off `slack`, `make reg-slack` |
| hold at FF, every mode | at least +5 ps | slice +10.2 ps, top +12.4 ps | the same | +10.2, +12.2 ps | sign-off `slack`, `goals` |
| flat timing, both levels linked | no negative slack | setup 0 ps (lockups), hold +12.8 ps | the same | 0, +12.0 ps | `make flat-timing` |
| port budgets (in, out, packet) | the grade's | 400 / 360 / 490 ps met | 375 / 337 / 459 ps met | met | sign-off `slack` |
| `rst_n` to the reset-gated outputs | one period less the port's budget | +141.1 ps at least, through the synchroniser's set | +116.1 ps | not timed | `make flat-timing` |
| block power, full-scale stream | 97.8 mW; 103.0 mW at 1.2 GHz | **123.40 mW** (slice 12.61 mW), open | **131.24 mW** (slice 13.41 mW), open | 94.06, 99.71 mW over the whole run | sign-off `power`, `goals` |
| block power, shift load | at most 54.50 mW | 52.90 mW | 53.02 mW | 53.07, 53.20 mW | `make check-results` |
| static IR, 1.25 x load, worst rail | at most 19 mV | 12.88 mV func, 6.96 mV shift | 13.70 mV, 7.00 mV | 11.07, 11.78 mV func | `make check-results` |
| top cells / top cell area | 37,000 / 5,400 um² | 35,255 / 5,086.8 um² | the same layout | 34,053 / 5,020.7 um² | `make cell-count`, sign-off `goals` |
| SLVT share | at most 32% at each level | slice 27.7%, top 7.9% | the same layout | 27.7%, 12.2% | `make check-results` |
| slice utilization (plan's measure) | 51 to 53% | 52.7% | the same layout | 52.7% | `make check-results` |
| latency, throughput | 10, 32 | 10, 32 | 10, 32 | 10, 32 | bench `workload` |
| pins, pin order, outline, die, abstract | equal to 1.3's | LEF equal to 1.3's; models with the same 1,053 pins and two new arcs | the same | - | `make abstract-check` |
| interface repairs | each rule of the interface note | directed tests pass, and fail on the 1.3 RTL | the same | broken | `make unit` |
| sign-off | SIGNOFF PASS with the release bars | slice PASS; top fails the open power goal | the same | PASS | `runs/036` |
| own checks on the final netlists | all pass | all pass | all pass | all pass | `runs/036` |

The last column names the check or record that explains each figure. The
pending list is `tb/pending`. The run table is `runs/runs.csv`, and each run
that decided something has a record in `runs/`.

| release | commit | contents | record |
|---|---|---|---|
| 1.0 | `026f09c` | first release, both levels laid out from the RTL | `runs/019`, `runs/021` |
| 1.1 | `d6f38c1` | CTRL[2] (`narrow_fit`) as a functional ECO on the routed 1.0 top | `runs/025` |
| 1.2 | `f1edbf7` | 1.1's function laid out again: top's repair buffers and slice clock power recovered (tagged in `896a318`) | `runs/029`, `runs/030` |
| 1.3 | `3613132` | one layout closed at 833 ps, signed off at 1.125 and 1.2 GHz | `runs/032`, `runs/033` |
| 1.4 | `0c7a43c` | three interface repairs, the MBIST select timed, power on the stream | `runs/034` to `runs/036` |

Each release was rebuilt by one `make signoff SIGNOFF_RECORD=--release` from a
fresh clone of its commit with an empty `build/`. Everything passed for
releases 1.0 to 1.3, and release 1.4's top runs fail its open power goal. The
first such run of 1.2, on `896a318`, passed sign-off at both levels but failed
six own steps on faults of the checks (`runs/029`).

## Release 1.4

Release 1.3 broke three rules of its interface note, and 1.4 mends them in the
RTL:

- A core reset let `out_valid` and `pkt_out_valid` take one more edge, since
  the top's registers reset from a register after the synchroniser. A waiting
  response word could be taken in reset, or after a pulse shorter than a
  cycle. Both valids are now gated with the asynchronous reset state, as
  `pkt_in_ready` was, so they fall with `rst_n` rather than at a clock edge
  (`doc/integration.rst`, Resets).
- `pkt_in_ready` rose while the last word of a response still waited. A
  response now ends once the host has taken its last word.
- A core reset just before an MBIST_STATUS capture could read done with every
  flag clear. The core's flags now move only while done is low, and the TAP
  takes them through two `tck` stages beside done.

The MBIST select into each slice is timed at both levels, no longer held by
case analysis, and the MBIST result wires into the TAP are bounded to half a
period. Functional power and IR are averaged over the bench's full-scale
stream. Each repair has a directed test in `make unit` that fails on the 1.3
RTL (`tests/core_reset`, `tests/packet_flight`, `tests/mbist_reset`,
`tests/test_sync`). The findings and the review of the repairs are DR-51 to
DR-57. No ECO script or patch was written for 1.4, which is a new layout from
the RTL; the ECO stage of release 1.1 stays at its commit, `d6f38c1`.

For integration, the pins, the pin order, the outline and the abstract are
1.3's. The timing models have two new arcs, from `rst_n` to `out_valid` and to
`pkt_out_valid`, and the other arcs move by up to 133 ps at SS with the new
layout, within the port budgets of both grades (`doc/integration.rst`).
Sign-off's timer leaves preset and clear
arcs out, so it meets the bound from `rst_n` to the three gated outputs on the
reset mux's bypass term; flat timing times the path through the synchroniser's
set instead (`make flat-timing`).

## Release 1.3

The DSP's faster part runs its ADC at 38.4 GS/s, so Carpo-IQC also runs at
1.2 GHz. Both grades are the same silicon: pins, pin order, outline,
abstract and latency are release 1.2's, and the function is unchanged. What
changed against 1.2:

- The SDCs take the core period as a setting, 889 or 833 ps, and derive the
  port budgets, the reset and `tck` bounds and the slice's split from it. The
  flow closes the layout at 833 ps, and `make signoff` signs off both grades
  side by side, with flat timing, result checks, IR maps and hand-off SDCs
  for each.
- The slice is synthesized for 889 ps and repaired at 833 ps, which kept it
  in its utilization band; repair swapped thresholds, so the slice's SLVT
  share rose to 27.7% (`make slvt-by-unit`).
- Soft blockages keep placement out of the channels between slices, and the
  flow times `rst_n` into `pkt_in_ready`.
- `make reg-slack` states the register-to-register setup of every run (1.2's
  were +44.1 ps at the top and +45.4 ps at the slice). The reference views of
  releases 1.1 and 1.2 in `releases/` name no tool.
- The cause of the top's hold buffers on the slices' outputs is named in the
  specification (`make slice-output-hold`), and `make crosstalk-bound` gives
  an estimate of crosstalk on the worst 200 paths of each level.

The plan was reviewed before the release (DR-43 to DR-50). The port arcs that
moved are listed in `doc/integration.rst`; for test nothing changes
(`doc/test.rst`).

## Release 1.2

Release 1.1 routed its top at 46,617 cells against the plan's 16,000. We
traced every cell and milliwatt to its cause (`runs/026`), laid the merged
sources out with the 1.1 flow as the reference (`runs/027`), and planned four
changes, which an independent review worked through before they were built
(specification, section "Area and power"; DR-34 to DR-42):

- Timing-driven placement at the top takes back its own repairs, which had
  left 9,656 buffers, and `scan_en` gets its own tree.
- The router's noise cures, which buffered 4,579 nets into or over the slices
  against crosstalk that no limit asks for, are off at the top; the nets into
  asynchronous resets are routed at double spacing instead.
- Hold repair after the top's trees may use HB4xp67.
- Each slice clocks its window sums, block sums and coefficient sets, 675
  flops that load only on rare enables, through four clock gates on their
  exact load conditions. The slice keeps 1.1's outline, and the routed hold
  ECO now mends its last input hold misses as at the top.

The top's own power fell from 20.18 to 19.03 mW and each slice's from 10.35 to
9.28 mW, most of it in the gated flops' clock pins (`runs/029`). The function,
the interface, the port budgets and the block abstract are those of 1.1; the
port arcs that moved are listed in `doc/integration.rst`, and `doc/test.rst`
says what the clock gates mean for ATPG. The trials and what failed on the way
are in `runs/028`.

## Release 1.1

Release 1.1 added CTRL[2], `narrow_fit`, which selects a second set of
skew-fit weights, derived for a flat spectrum over 0.6 of the sample rate,
with the 1.0 set as the reset value (`doc/solver.rst`). It was built as a
functional ECO on the signed-off 1.0 database, with no 1.0 cell moved or
resized (`runs/023`), and a proof that with CTRL[2] tied to its reset value
the ECO'd netlist equals 1.0's (`runs/024`). The ECO stage stays in its
commit; the main line has applied its patches to the sources.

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
report, a review or a failing test, and is recorded in `runs/`: release 1.1
added CTRL[2], and release 1.2 put the slice's rarely loaded registers behind
clock gates, for the clock-pin power that `runs/026` measured. The slice is
sized from the growth that its routed netlist shows, so that it lands near
the plan's 52% utilization, and the outline follows from it (derivation in
the specification, section Floorplan):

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
| slice | about 24,000 | 22,191 in 1.4 and 1.3 (18,680 synthesized); 22,107 in 1.2 |
| top's own cells | about 16,000 | 35,255 in 1.4 (25,082 synthesized; about 10,000 repair, hold and port buffers); 34,053 in 1.3 |
| block, eight slices and the top | about 208,000 | 212,791 in 1.4 (+2%); 211,589 in 1.3 |

The plan's sizes are corrected to the measured ones. The filters keep four taps
per tributary: the tap count was set at the first synthesis to bring the block
nearest the estimate (`runs/017`).

## Known open points

- Global routing keeps less reserve than the platform's 25% on some layers:
  18% on M3 and M5 of the slice, where the column beside the SRAMs' pins
  overflowed whatever the placement, and 18% on M2 and M6 and 15% on M4 of
  the top, under the north pins. Detailed routing meets both with no
  violation (`runs/015`, `runs/016`). At the width that the slice's rule gave
  for 1.2's growth, 52.4 um, one short stayed in that column, so the slice
  keeps 51.968 um (`runs/028`).
- The slice's own tree takes about 214 ps at SS, as before. The top's
  registers are clocked at about 480 ps at SS by sign-off's mean.
- The plan's skew of the boundary registers (DR-21) was tried and dropped,
  since it broke the clock slew limit and moved hold onto the paths leaving
  them (DR-24).
- The block's functional power goals are missed over the full-scale stream:
  123.40 mW against 97.8 mW at 1.125 GHz and 131.24 mW against 103.0 mW at
  1.2 GHz (`runs/036`, `tb/pending`). The goals were set on the average over
  the whole workload run, which release 1.3 gave as 94.06 mW. Eight slices
  draw 100.9 mW on the stream, most of it in flops and logic that switch
  with the data on every cycle, and three trials of the slice's flow
  (power recovery, larger clock clusters, a smaller setup margin) saved at
  most 1.1% (`runs/034`).
- The top has 5,749 hold buffers (4,799 in 1.3), 3,915 of them on the
  slices' sample and moment outputs. The top's north-band registers capture
  about 40 ps after the slices' registers launch at FF, and the repair after
  global routing, on its estimated wires, adds more delay than sign-off
  needs: without these buffers 194 of the 520 sample paths and 69 of the 268
  moment paths would miss (specification, section "Speed grade 1.2 GHz";
  DR-45).
  A negative early output delay on the slices' outputs or capture registers
  balanced to the slices' registers is the next step.
- Sign-off's timer leaves preset and clear arcs out, so its bound from
  `rst_n` to `out_valid`, `pkt_out_valid` and `pkt_in_ready` is met on the
  reset mux's bypass term, not on the path through the synchroniser's set.
  Flat timing times that path with the arcs enabled and fails on a miss or a
  missing path (DR-57).
- The three reset-gated outputs fall with `rst_n`, not at a clock edge. A
  receiver that is not reset with the block must take the assertion from a
  register on `clk`, or a falling valid can land in its setup window
  (`doc/integration.rst`, Resets).
- The core's half of the MBIST flag repair (flags that stand still a cycle
  on either side of done) cannot show in a zero-delay simulation of the top:
  `tests/mbist_reset` passes with the 1.3 `iqc_test_sync.sv`, and only the
  unit test `tests/test_sync` and the half-period bound on the wires cover it.
- The slice's split of the period (421 ps outside at 833 ps) does not bound
  every pin: eight slice pins use more outside. Flat timing of both levels in
  both grades covers these paths; a split per port class is open (DR-44).
- The grade's port budgets scale with the period. Against the unscaled
  budgets at 833 ps the top keeps +8.1 ps on the packet inputs (DR-43).
- Crosstalk: with the coupling read at a Miller factor of 2, the worst 200
  setup paths at 833 ps would fall to -13.3 ps at the slice and -40.4 ps at
  the top, an estimate that takes every neighbour as switching against the
  victim (`make crosstalk-bound`, `runs/032`). Sign-off has no crosstalk
  analysis.
- The routed hold ECO lays all of a level's port nets again after its edit.
  On the slice that moved other inputs by up to 7 ps, so it mends to 9 ps and
  must leave none under 5 ps.
- Mutant survivors of the 1.2 draw: at the slice 10 (a coefficient address
  bit at reset), 90 (MBIST select at a block end) and 107 (the active set's
  gate without its reset term), at the top 2 (the solver's skew bit) and 108
  (the window's change step at reset). 107 is observable: a core reset after
  a commit keeps the committed set, and the locked testbench never resets the
  core after a commit; `tests/coef_bank` checks it and fails on that mutant.
  The other four are proved unobservable for all time on the gated RTL by
  `bash tb/formal/run.sh`, 90 and 108 by k-induction with invariants that
  tie the two copies from the first reset edge, and its checks that must
  fail do (`runs/031`).
- The top's shift-load run is given each slice's shift power by hand; the
  result check fails if it differs from the slice's own run by over 2%.
- The top's nets into asynchronous resets are routed at double spacing in
  place of the router's noise cure; sign-off has no crosstalk or glitch
  check.
- The skew estimator assumes a flat signal band, over 0.8 of the sample rate
  or over 0.6 with CTRL[2] set, and a spectrum other than the selected one
  biases it (`doc/solver.rst`).
- Power, IR and the SRAM paths rest on the SRAMs' typical-only view.

## Using it

The tools the project needs are the `signoff` command, the synthesis, router,
simulator and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout's Python
module, Verilator and Python 3 with numpy.

    make ci                 # the test command: what CI runs
    tests/run_bench.sh      # the top-level testbench in Verilator
    make bench-fault-test   # the testbench on faulty RTL copies, for checks no mutant trips
    make final-slice        # slice synthesis through routing and GDS
    make final-top          # the top: synthesis through routing, its hold ECO and GDS
    make abstract-check     # the top's abstract and port arcs against release 1.3's
    make reg-slack          # register-to-register setup of every sign-off run, at least +15 ps
    make slice-output-hold  # hold on the slices' outputs into the top, with and without the hold buffers
    make crosstalk-bound    # the worst 200 paths of each level at 833 ps with Miller factors 0 and 2
    make slvt-by-unit       # SLVT share per level and unit
    make equiv-1.1          # the slice against the 1.1 RTL, clock gates as enables (equiv-1.1-test: must fail)
    make attribution        # cells, area and power by unit and class; repair buffers by path and stage
    make power-estimate     # the top's power on a new layout with an earlier run's toggles
    make signoff            # both levels to GDS, every sign-off run of both grades, own checks and hand-off
    make signoff SIGNOFF_RECORD=--record   # the same, renewing runs/signoff.csv
    make signoff SIGNOFF_RECORD=--release  # the same, judged by the release bars
    make flat-timing        # flat timing across the levels on the sign-off runs' netlists
    make check-results      # SLVT share, utilization, SRAM power, IR under both loads, shift power
    make cell-count         # routed cells by class, the top against its target, hold buffers by path
    make handoff            # the hand-off set in build/handoff, with MANIFEST and SHA256SUMS
    make view-check         # hand-off views against each other and the layout
    make early              # constraints of both levels in every mode, in both grades

`build/` holds every result and is never committed. Each stage reruns when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model, solver model, skew table and case generators |
| `tb/` | top-level testbench (locked), the SRAM model, the mutant miters and the pending list |
| `tests/` | generated cases, unit tests of the model, solver, BIST, coefficient bank and CTRL word, directed tests of the reset, packet and MBIST status rules, netlist simulations, tests of our checks |
| `constraints/` | SDC of both levels by mode |
| `flow/` | floorplan, grid, pin, scan, tree, repair, routing, ECO, view and hand-off scripts and settings |
| `scripts/` | floorplan and chain checks, flat timing, result checks, cell counts, attribution, view comparison, pictures |
| `signoff/` | sign-off configurations and locked limits |
| `releases/` | the abstract and timing models of releases 1.1 to 1.3, to compare later layouts with |
| `doc/` | specification, interface, solver, test, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | the synthesis, router, simulator and equivalence specifics |

Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no part
in it, working concrete cases through it, and the plan of the release 1.1 ECO
once more in the same way. Every finding below was taken into the
plan before the RTL. The last column names the test or run that must show the fix
and says where it stands. "Not run yet" means the test exists in the plan but has
not been run on the design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - serious
     - With four taps both filters are centred 1.5 samples back, so a cross term
       on the raw I sample sits half a sample off the corrected Q and leaves an
       image of 2 sin(w/4) sin(phi), no better than no correction near 12 GHz.
     - The cross coefficient multiplies the I filter's unrounded output, one more
       stage. The reset set is the table's zero-skew row, so the first commit does
       not move the output in time.
     - ``model/image_rejection.py``; bench runs ``commit`` and ``workload`` check Q
       bit-exact and the latency across the first commit.
   * - DR-2
     - serious
     - A core reset that leaves the halo register as it was feeds old samples into
       slice 0's lags, so the window diverges from the model and stays unknown in a
       four-state simulation.
     - A core reset clears the halo and the tap history; the stream restarts from
       zero samples.
     - Bench run ``reset``; four-state reset simulation (``make reset-sim`` and
       ``reset-sim-netlist``, passing); gate-level runs from random and all-ones
       starts (sign-off ``gatesim``, not run yet).
   * - DR-3
     - serious
     - A short window in a 128-record ring subtracts a record 128 blocks old, and a
       ring that wraps at L keeps stale records after L changes.
     - The leaving record is read from (w - L) mod 128 and counts as zero until the
       fill counter reaches L. A new L takes effect at one block end in every slice
       and clears the sums and the fill counter.
     - Bench run ``window``; model unit tests of the ring.
   * - DR-4
     - serious
     - At zero phase error the skew ratio is noise over noise, so a random delay is
       applied each block. A carrier offset adds an odd term larger than a small
       skew.
     - The estimator is unbiased under carrier offset, and skew is updated only
       when its denominator passes a threshold from the window's sample count;
       otherwise skew holds and a flag is raised.
     - ``model/estimator_error.py``; bench run ``zerophase``.
   * - DR-5
     - serious
     - A reset release that reaches slice 7 a cycle after slice 0 with vectors back
       to back makes slice 7 close every block one vector late.
     - The top counts blocks and sends the block-end strobe down the balanced
       broadcast pipeline. The reset reaches every slice through equal stages, and
       the input capture is released so the first vector reaches every slice whole.
     - Bench run ``reset`` with ``in_valid`` high through reset and totals against
       the model.
   * - DR-6
     - serious
     - A lockup latch on ``scan_clk3`` at a slice 7 to top crossing makes every
       chain one bit longer than its flop count, and timing analysis passes it.
     - Chains run from ``scan_in`` through the top chain and slices 0 to 7 to
       ``scan_out``, so every crossing goes from an earlier phase to a later one,
       with the latch on the launching group's clock.
     - Scan shift simulation (``make scan-sim``), failing with a lockup on the
       later group's clock, and passing on the final netlists of both levels
       with 6,922 to 6,930 bits a chain, each bit checked (``runs/013``).
   * - DR-7
     - serious
     - After MBIST every word is zero, later block ends subtract zero, and the old
       records stay in the window sums until I² overflows.
     - While MBIST is selected the moment logic stays off the SRAMs and the sums
       and fill counter are cleared, so the window restarts after the BIST.
     - Bench run ``mbist``, with a BIST in mid-traffic over 18 block ends and
       the moment totals checked after the window restarts.
   * - DR-8
     - serious
     - The TAP has no clock in the scan modes and lockups clocked straight from the
       scan clocks have none in ``func``, so unclocked pins fail in every mode.
     - ``tck`` is defined in every mode. Four group clock muxes each root one tree
       for the group's slices, lockups and, for group 0, the top's registers.
       Unused clock ports are held by case analysis.
     - ``signoff run --early`` at both levels in all four modes, in CI.
   * - DR-9
     - serious
     - Slice M2 rails and M6 straps both run horizontally and never meet; M5 only
       over the SRAMs leaves the cells' rails floating.
     - M5 straps over the whole slice meet the rails, the SRAMs' M4 pins and the M6
       straps.
     - Slice IR at placement, 0.23% against 0.3% at an assumed activity
       (``runs/004``); sign-off's grid and IR checks pass on the routed slice
       (``runs/008``).
   * - DR-10
     - serious
     - Clocked every cycle, each SRAM's view draws about 3.2 mW, 57 mW for sixteen
       against 6.4 mW specified.
     - The SRAM wrapper gates the macro clock to access cycles; the added macro
       power brings each SRAM to 0.4 mW in ``func``.
     - Power report's instance list of the slice's sign-off run: 0.41 and
       0.40 mW per SRAM with 0.27 mW added (``runs/008``, ``make
       check-results``); IR under the shift load, where the SRAMs keep their
       view's leakage alone: 0.06% at the slice (``runs/017``).
   * - DR-11
     - serious
     - With alternating bumps each rail has one bump for 5,000 um², and the top
       alone reads 1.5 to 2.2%, above its share.
     - The slice gets 0.3% and the top 1.85%. The top has a full M8 and M9 mesh.
       Power is estimated at the first synthesis and the top's IR is run at
       floorplan with the bumps as sources.
     - Sign-off ``ir`` under both loads with the straps under the bumps as
       sources: top 1.13% functional and 0.76% shift against 1.85%, slice
       0.17% and 0.06% against 0.3%; at 1.25 times each load the levels'
       drops add to at most 11.4 mV against 19 mV (``runs/017``, ``make
       check-results``).
   * - DR-12
     - minor
     - Done and the fail flags crossing separately can show done without a fail
       for one ``tck`` when the fault is found on the last read.
     - The fail flags are final before done rises; only done is synchronised.
     - BIST unit test against an SRAM model whose fault shows on the last read;
       bench run ``mbist_fault``; ``make mbist-sim`` on the final netlists reads
       the flags through the TAP, a last-read fault among its cases
       (``runs/013``).
   * - DR-13
     - minor
     - A DC input gives 1 - rho² = 0 exactly and the phase correction divides by
       zero.
     - Any zero divisor or a coefficient outside its word keeps the last good set
       and raises a flag.
     - Solver unit test; bench run ``dc``.
   * - DR-14
     - minor
     - The plan claimed 1 ns of hold at the lockup on both sides; into the latch it
       is a same-edge check of a few tens of picoseconds.
     - Both margins are stated in the specification, and hold into the latch is
       repaired in ``shift`` at the fast corner.
     - Flat timing of the final netlists (``make flat-timing``): hold into the
       lockups +179 ps at FF and +336 ps at SS in ``shift`` (``runs/013``).
   * - DR-15
     - minor
     - With staggered capture pulses a later group takes an earlier group's new
       value, which single-edge ATPG would not predict.
     - Capture pulses run in group order 0 to 3, timing checks the 1 to 3 ns paths,
       and the test description states the order.
     - Flat timing in ``capture`` at SS and FF, every group crossing met with
       204 ps or more of setup at SS (``runs/013``); sign-off's slack in ``capture``
       (``runs/012``); the test description gives the pulse order.
   * - DR-16
     - minor
     - Sign-off's utilization counts the SRAMs and reads about 66% where the plan's
       measure reads 52%.
     - The plan's measure binds, and reports give both.
     - ``scripts/check_floorplan.py`` in CI.
   * - DR-17
     - minor
     - A top mux rooted apart from slices 0 and 1 leaves the top's registers 80 to
       160 ps late in ``capture``, so slice-to-top paths miss hold.
     - One tree for each group after its mux, in every mode.
     - Flat timing in ``capture`` at FF: hold across the groups 914 ps or
       more, worst hold of the mode +9.6 ps (``runs/013``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-18
     - serious
     - With L = 128 after reset the first solve would see one block, 2,048
       samples, while a threshold from the full window's sample count is four
       times lower than that block's noise. Most first solves would load a random
       skew, which the threshold then keeps as the window fills.
     - Slices send window sums only when the fill counter has reached L, after
       reset, an L change or MBIST, so every solve sees a full window.
     - Bench run ``zerophase`` with L above 1 and a proper signal.
   * - DR-19
     - serious
     - One address pair per address bit reaches only the rows the pairs use, so a
       decoder open on most rows passes the BIST.
     - For every address and each of its six bits the BIST writes the address, then
       its neighbour with the complement, then reads the address at once, for both
       data polarities.
     - BIST unit test with decoder opens on several rows and bits.
   * - DR-20
     - serious
     - A commit that switches the whole set at once applies the new cross
       coefficient to the three vectors already past the tap multiply, so 96 Q
       samples match neither set at each update.
     - The active cross coefficient is delayed by the stages between the tap
       multiply and the cross multiply, so it travels with its vector.
     - Bench run ``commit`` with a large cross-coefficient change, vectors on both
       sides of the switch bit-exact.

Clock structure after the first full pass
-----------------------------------------

The first routed top clocked its own registers at about 800 ps at SS and needed
7,371 hold buffers. The plan's clock section was revised and read again against
the requirements and the measured layout (DR-21 to DR-23). The structure as built
departs from DR-21, so the proposal was given to a reviewer who had no part in it,
who worked the crossings, the lockups and the port budgets through the routed top
(DR-24 and DR-25).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-21
     - serious
     - A register of group 0 above slice 7 feeds slice 7 in group 3. The groups
       part at their muxes, so the two clock paths share only the pin, and at about
       500 ps of insertion on-chip variation takes some 27 ps of hold at FF from
       each of the 1,900 boundary bits.
     - Lower insertion: the four muxes stand together beside the clock pins and
       the trees' upper nets route on M6 and M7. The boundary's hold is left to
       repair; the planned skew of the boundary registers was dropped (DR-24).
     - Hold buffers by class of path before and after, and hold at FF on the
       boundary classes (``runs/016``).
   * - DR-22
     - serious
     - With group 0 split over regional muxes, the solver's output register in
       the west column and the first broadcast stage in the south band sit on
       different trees, and OCV on about 475 ps of unshared clock breaks setup at
       SS and capture hold at FF.
     - One mux and one tree for group 0, beside the ``clk`` pin.
     - Setup at SS in ``func`` and hold at FF in ``capture`` (``runs/016``, sign-off
       ``slack``).
   * - DR-23
     - minor
     - The port budgets count from the register nearest the trees' mean arrival. On
       regional trees it can fall on another tree than the input registers, and
       each packet input then needs about 30 ps more hold at FF.
     - One tree for group 0, which clocks the reference and the input registers.
     - Reference register at each corner in the flow and in sign-off, and hold at
       FF on the sample and packet inputs (``runs/016``).
   * - DR-24
     - serious
     - Hanging the 788 registers that capture from the slices one tree level up
       (about 20 ps early at FF) overloads the level-9 branch buffers: clock slew
       at those registers reaches 97.9 ps at TT against 60 ps, the registers left
       on those branches become 25 to 31 ps late at FF, and the hold of the paths
       leaving the moved registers (``return_*`` to ``out_*``, 17.3 ps at FF;
       ``slice_data`` to ``pair_sum``, 19.9 ps) is smaller than the skew.
     - No boundary register is skewed. Without it, the boundary crossings hold at
       FF with 45 ps (slice to ``u_output_return``), 57 ps (slice to
       ``u_moment_sum``) and 62 ps (top to slice 7) before repair margins.
     - The trial run (3,915 hold buffers after the tree against 2,928 without)
       and hold at FF on the boundary classes (``runs/016``).
   * - DR-25
     - minor
     - The flow's extra input hold of 10 ps was argued from the difference between
       the estimated and the extracted tree's mean arrival, but that difference is
       13.5 ps at FF and 25.7 ps at SS.
     - A shift of the whole tree moves the reference with the input registers.
       What matters is how far each input register moves against the mean, -2.8 to
       +9.2 ps at FF, which the 10 ps covers; the SDC says so.
     - Hold at FF on the sample and packet inputs in sign-off (``runs/016``).

Release 1.1 ECO
---------------

The ECO plan (``runs/022``), with the function of CTRL[2] and the method on the
routed top, was reviewed before the ECO was built. The cases that showed no
fault are listed in ``runs/022``: writes before, at and after a block end, two
writes before one, an L change and MBIST select at the same block end, a write
during a solve, core and TAP resets alone, the new flops against clock gating
and chain balance, and the CTRL read-back path.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-26
     - serious
     - The half sums reset synchronously, so their cones hold part of the reset
       tree. A cell whose only load is a buffer in the cone is removed, but the
       buffer also feeds 2,633 other registers and is kept with an open input.
       Nine such cells stay in the half-sum cones and 59 pins in the read-address
       decode of ``pkt_out_data[2]``.
     - Only the fanout-free part of the cones goes: a cell is removed when every
       load is a changed data pin or a removed cell, repeated until nothing
       changes. The stage fails when a net it touched has loads and no driver.
     - ECO stage (``runs/023``), sign-off ``structure`` and ``equiv``.
   * - DR-27
     - serious
     - 1,731 of the 2,536 new half-sum cells connect only to other new cells, which
       have no place yet, so the mean position of their pins is undefined and the
       cells would be pulled toward the die's corner.
     - Global placement of the new cells alone, every released cell fixed, from a
       start at the mean of their released neighbours, then legalisation.
     - ECO stage report, largest move and cells legalised far (``runs/023``).
   * - DR-28
     - serious
     - The sampled ``narrow_fit`` reaches 208 half-sum bits through inverters with
       115 to 154 loads from synthesis. One of them would reach about 420 ps of
       slew at SS against the 260 ps limit.
     - The patch is repaired for slew, capacitance, fanout and setup with every
       released cell and every released net outside the patch held.
     - Sign-off ``electrical`` and ``slack`` on the ECO'd top.
   * - DR-29
     - minor
     - The patch's reset inverter hangs on the output of the reset register, 100
       to 170 um from its loads, and adds an estimated 75 to 130 ps to every path
       from that register, which had 78 ps at SS.
     - The released nets that gain loads are open to the repair's buffering, and
       every endpoint is timed after routing, not only the changed ones.
     - Sign-off ``slack`` in every mode, flat timing (``runs/023``).
   * - DR-30
     - serious
     - Scan flops invert, so one new flop in a chain inverts every later bit of
       that chain and shifts it by one place, and no sign-off check sees the scan
       wiring, since equivalence holds ``scan_en`` low.
     - Both new flops sit next to each other in one chain, which keeps every
       bit's polarity. The chain description is written again from the ECO'd
       netlists.
     - Scan shift simulation on the ECO'd netlists, chain description and its test.
   * - DR-31
     - minor
     - The own proof of the ECO against the 1.0 netlist fails with ``scan_en``
       free, and tying the register's output net low would select the 0.6 set,
       since the flops have only an inverted output.
     - The proof holds ``scan_en`` low and ties each new flop's inverted output
       high (the reset value 0). It shows only that the clear bit gives 1.0;
       sign-off's equivalence with the patched RTL covers the new registers.
     - The ECO's own proof and its failing case (``runs/024``).
   * - DR-32
     - minor
     - With ports, pins, pin order and outline kept, the frozen check cannot show
       that the clock tree is unchanged, and rerouted long nets can break the
       antenna rules again.
     - The frozen table also keeps the clock tree but for the two new sinks. The
       stage checks antennas after routing and repairs them. The goals come from
       the counts of the ECO run, repair cells and port nets included.
     - Sign-off ``frozen``, ``antenna`` and ``goals``.
   * - DR-33
     - minor
     - The ECO's aims include IR under the shift load, which needs its own
       configuration.
     - The ECO's shift-load configuration, with the same frozen table.
     - Its ``power`` and ``ir`` run.

Release 1.2 recovery
--------------------

The plan of section "Area and power" of the specification, with the causes of
``runs/026``, was reviewed before it was built. Cases that showed no fault: the
gates' enables against their sources at SS and FF (about 700 ps in hand, hold
positive by construction), the test enable in shift, capture and MBIST, the
lockups and group crossings, chain lengths (no gate sits on a chain), IR under
both loads, SLVT share, latency and throughput.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-34
     - serious
     - The enables as first written were not those of the RTL. The window sums
       change three edges after a block end (``change_step``), on a restart, in
       MBIST and in reset. The block sums have no reset, so a reset term would
       load them where 1.1 holds them. A shared shadow gate needs the
       per-word decode kept in the data path.
     - The specification gives the four exact enables, and the RTL uses them.
       No enable is registered, since every term is a flop or the reset input.
     - Equivalence of the gated slice with the 1.1 RTL, gates read as enables
       (``make equiv-1.1``); bench runs ``workload`` and ``reset``.
   * - DR-35
     - serious
     - The tree hook joins each SRAM gate above the leaf of its nearest
       register. If that register sat behind a new gate, the SRAM would be
       clocked only while that gate is open, and the ring's reads and writes
       would be lost in ``func``.
     - The hook takes only registers whose clock reaches ``clk`` through
       buffers and inverters alone.
     - ``FLW-0094`` lines of the slice's tree step; sign-off ``gatesim`` and
       ``rtl`` on the routed slice.
   * - DR-36
     - serious
     - The gates replace about 580 hold muxes, so the slice's floorplan rule
       narrows the slice by two steps of 0.432 um, and its LEF, pins and the
       top's slice row move.
     - The slice keeps release 1.1's width of 51.968 um. The narrower slice
       of the rule measured 53.8% once routed, since the gated branches need
       more hold buffers, and the rule's width for the growth measured then
       (1.208) left a short beside the SRAMs' pins. The top's die follows the
       slices' height alone, so its outline, pins and abstract stay.
     - ``make abstract-check`` (the top's LEF against 1.1's), the floorplan
       and result checks (utilization).
   * - DR-37
     - serious
     - The slice's tree now passes four more gates, which can lengthen its
       latency and move the slice's views, the top's group balance and the
       port arcs.
     - The slice's tree is built through the gates and balanced; the top's
       trees and repair are run again on the new views. The slice's latency
       and the port arcs are recorded against 1.1's.
     - Slice and top sign-off in every mode at SS and FF; ``make
       abstract-check``.
   * - DR-38
     - moderate
     - The reset input now also reaches the gates' enables, clocked about one
       tree level earlier than the registers.
     - None needed if the flow's aims hold; the gates' enable pins are
       ordinary setup endpoints of the slice's repair.
     - Slice ``func`` setup at SS, at least +15 ps register to register.
   * - DR-39
     - moderate
     - The shift load of 1.1 sits at 54.499 mW against 54.50. The gates are
       open in shift and add their own power and subtrees.
     - The top's repair buffers that changes 1 to 3 remove also toggle in
       shift, and are expected to cover the gates.
     - Shift-load sign-off at both levels.
   * - DR-40
     - moderate
     - Turning the router's noise cures off also ends its cure of the nets into
       asynchronous set and reset pins (``RSZ-9970``, 5 nets in 1.1); sign-off
       has no glitch check.
     - The top's nets into asynchronous set and reset pins are routed at twice
       the spacing (``flow/global_route_top.tcl``); the router settings are
       logged, and the top's floorplan step fails without them.
     - ``FLW-0156`` and the router settings line in the top's logs; sign-off
       ``routing`` and ``drc``.
   * - DR-41
     - moderate
     - The hold buffers reach only the repair after the trees; the repair
       after global routing sets the barred cells again and uses BUFx2. Only
       HB4xp67 is slower than BUFx2, at 1.4 times its area, with 23 fF of
       load allowed.
     - HB4xp67 of R and L alone, at the repair after the trees, followed by a
       setup repair.
     - Hold buffers by class and stage (``make attribution``); sign-off
       ``electrical``.
   * - DR-42
     - moderate
     - The cell figures rested on estimates, and a comment gave the share of
       ``scan_en`` buffers wrongly.
     - Each change is judged on a routed top with the counts by class, and
       recorded in ``runs/``. The comment gives 1,740 of 9,656.
     - ``runs/027``.

Release 1.3, the 1.2 GHz grade
------------------------------

Section "Speed grade 1.2 GHz" of the specification was reviewed against the
requirements on release 1.2's sign-off reports and on the first layout closed
at 833 ps, by a reviewer who had no part in it. Cases that showed no fault:
the slice's worst FIR path (+39.0 ps at 833 ps, ``u_lane2.product_i[1][0]``
to ``u_lane2.acc_i[15]``) and moment path (+50.0 ps, ``total[1][0]`` to
``total[1][21]``), the top's register-to-register paths (+45.0 ps in the
solver), top-to-slice and slice-to-top setup at SS (at least +146 ps) and hold
at FF (at least +38 ps), hold into the lockups in shift at FF (+209.6 ps
against +211.1 ps in 1.2), IR at the grade's power (11.8 mV at 1.25 times
the load against 19 mV), the chain lengths (663 to 664 in a slice, 1,618 to
1,619 at the top, 12 lockups) and the budgets' arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-43
     - moderate
     - The grade's port budgets scale with the period, which gives the ADC
       interface, the equalizer and the sequencer 25, 23 and 31 ps more of
       the cycle, while their delays are mostly wire.
     - The scaled budgets are the grade's, as its limits state. The record
       also gives the top's slack against the unscaled 400, 360 and 490 ps
       at 833 ps, so that the neighbours can see the margin (the packet
       inputs keep +8 ps there).
     - ``runs/032``, port paths of ``carpo_iqc_1200``.
   * - DR-44
     - moderate
     - The slice split of 421 ps outside does not bound the layout: eight
       slice pins use more than 421 ps outside at 833 ps (slice 7's
       ``smp_i[28]``, 459.5 ps), so a slice that passes its own sign-off
       could fail the top.
     - Flat timing of both levels together in both grades is the check of
       every top-to-slice and slice-to-top path, and runs in ``make
       signoff``. A split per port class is left open.
     - ``make flat-timing`` (``build/flat`` and ``build/flat_1200``); open
       point in the README.
   * - DR-45
     - moderate
     - The split has no hold term. The top's north-band registers capture
       about 42 ps after the slices' registers launch at FF, so the sample
       outputs need hold delay at the top, and the buffers then add 113 to
       138 ps to the slice-to-top setup paths at SS.
     - The cause is recorded in the specification. A negative early output
       delay on the slices' outputs, or capture registers balanced to the
       slices' registers, is the next step and is not in 1.3.
     - ``make slice-output-hold`` on the 1.3 layout (``runs/032``); open
       point in the README.
   * - DR-46
     - moderate
     - The grade's limits files are the project's own, and the 103.0 mW goal
       has no derivation in the plan.
     - The limits differ from the locked ones only in the period, the
       functional budgets and the goals, which the record shows as a diff.
       The power goal is a target of release 1.3, at most 103.0 mW, above
       1.2's 93.30 mW scaled by 1.2/1.125 (99.5 mW).
     - ``signoff lock``; ``runs/032`` (diff of the limits files).
   * - DR-47
     - minor
     - Repair at 833 ps raised the slice's SLVT share from 17.3% to 27.7%
       and its leakage by 7.6%, 4.3 points under the limit of 32%.
     - The record gives the share per level and unit and the leakage.
     - ``make check-results``; ``scripts/check_results.py slvt --by-unit``
       (``runs/032``).
   * - DR-48
     - minor
     - The reason given for tying the ``tck``-to-``clk`` bound to the period
       does not hold: MBIST select and start are written in separate TAP
       updates, many ``tck`` cycles apart, and ``trst_n`` reaches only
       ``tck`` registers.
     - The bounds still follow the period, as the grade asks, and the SDC
       gives the reason that holds: each bound keeps a static level's wire
       within one sampling period of its synchroniser.
     - Sign-off ``exceptions`` and ``slack`` in both grades.
   * - DR-49
     - minor
     - The plan said that the flow re-maps at 833 ps, while the slice is
       synthesized for 889 ps, and its expected paths were not set against
       the trial.
     - Sentence corrected; the trial's figures stand beside the estimates.
     - Specification, section Speed grade 1.2 GHz.
   * - DR-50
     - minor
     - The new layout fails the record check in both grades until it is
       recorded, and the shift load's slice figure of 5.13 mW must come from
       the new slice's own shift run.
     - Both grades recorded (``SIGNOFF_RECORD=--record``); the slice's shift
       run gives 5.10 mW, within the 2% that ``check-results`` allows.
     - ``runs/032``; ``make check-results``.

Release 1.4 repairs
-------------------

Five faults of release 1.3 were found against its own interface note and the
requirements after its release, each with the case below. The repairs were
then reviewed against the same rules by a reviewer who had no part in them,
working the cases edge by edge and with random benches of their own, which
gave the last two rows. Cases that showed no fault: a reset pulse shorter than
a cycle, words taken inside the block at the first edge after it, a READ of
255 words and every error response with ready from 3% to 100%, 400 random
reset assertions with vectors and packets flowing, 3,000 status captures with
1,075 core resets and stopped ``tck``, the MBIST select into every slice
(+346 to +438 ps setup, at least +196 ps hold, at SS in ``func``), and the
capture mode's bound from ``rst_n`` through the bypass.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - DR-51
     - serious
     - ``rst_n`` falls between edges E and E+1 with vectors at full rate and a
       response word waiting. ``out_valid`` is high after E+1 and the host
       takes the word at E+2 in reset, or after ``rst_n`` has risen again for
       a pulse shorter than a cycle, because the top's registers reset from
       ``top_rst_n``, one register after the synchroniser.
     - ``out_valid`` and ``pkt_out_valid`` are gated with the asynchronous
       reset state, as ``pkt_in_ready`` was.
     - ``tests/core_reset`` (``make unit``), failing on 1.3.
   * - DR-52
     - serious
     - A READ of two words whose last word waits with ``pkt_out_ready`` low:
       the next header is taken while it waits, because the response ended
       when its last word was loaded.
     - The response ends once the output register is empty.
     - ``tests/packet_flight``, failing on 1.3.
   * - DR-53
     - serious
     - With a stuck cell in SRAM 1 of slice 3, a core reset just after the
       TAP enters Select-DR makes the next MBIST_STATUS capture read 0x00001,
       done with every flag clear, because the reset cleared the flags at once
       while the TAP's done synchroniser still held done.
     - The core's flags move only while done is low, a cycle clear of each
       edge of done, and the TAP takes them through two ``tck`` stages beside
       done.
     - ``tests/mbist_reset`` and ``tests/test_sync``, failing on 1.3.
   * - DR-54
     - moderate
     - The MBIST select was held by case analysis at both levels, so the path
       from ``u_test_sync``'s ``bist_mode`` register into each slice went
       untimed, across group trees for slices 2 to 7, though the select may
       change while samples flow.
     - No case analysis on the select. The slice's ``bist_mode`` has the
       budget of its other control inputs.
     - Sign-off ``slack`` at both levels in both grades.
   * - DR-55
     - moderate
     - Functional power, its goals and IR were judged as an average over the
       whole workload run, which holds resets, configuration, idle cycles and
       register reads around a stream of 920 of its 1,558 ns.
     - Power is averaged over the bench's stream window at both levels and in
       both grades.
     - Sign-off ``power``, ``ir`` and ``goals``; ``runs/034``.
   * - DR-56
     - minor
     - The flags' static reason needs done and the flags to reach the TAP
       less than a core cycle apart, but each wire was bounded to a whole
       period: an 830 ps done wire beside a 10 ps flag wire breaks it.
     - Both wires are bounded to half a period.
     - Sign-off ``slack`` and ``exceptions``.
   * - DR-57
     - minor
     - The timer leaves preset and clear arcs out, so the bound from ``rst_n``
       to the three gated outputs is met on the bypass term of the reset mux,
       and the path through the synchroniser's set is not timed by sign-off.
     - Flat timing times it with those arcs enabled and fails on a missing
       path or negative slack.
     - ``make flat-timing`` and its cases (``make flat-test``).

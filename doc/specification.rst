Carpo-IQC specification
=======================

Carpo-IQC corrects the I/Q gain, phase and skew imbalance of one polarization at
the front of a 200G coherent DSP, between the ADC interface and the dispersion
equalizer. Every cycle of the 1.125 GHz core clock it takes 32 complex samples of
7-bit I and Q and returns 32 corrected 8-bit samples, 10 cycles later. The
estimate is blind. Each slice gathers second-order moments of the raw input, the
top sums them over a sliding window of blocks, solves gain, phase and skew, and
broadcasts a new coefficient set that all eight slices apply from the same input
vector on.

The block is built in ASAP7 as a hierarchy. The slice ``iqc_slice`` corrects four
samples and is hardened once and placed eight times in the top ``carpo_iqc``.
Ports, packets and registers are specified in ``interface.rst``, the solver's
estimator and fixed-point steps in ``solver.rst``. This note covers the data path,
the window, clocks and modes, test, floorplan, power and the budgets that follow
from them.

Data path
---------

Samples are numbered in time as n = 32v + s, where v counts valid input vectors
from the end of a core reset and s is the sample within the vector. Cycles with
``in_valid`` low do not advance n. Samples before the first vector after reset are
taken as zero, so the stream restarts from zero samples.

Each slice k corrects samples 4k to 4k+3. Its filters need the three samples below
its range, so the top sends each slice seven samples per tributary (the halo).
Slice 0 takes samples 29 to 31 of the previous valid vector from a halo register
in the top, which a core reset clears.

The filters have T = 4 taps per tributary and one cross coefficient, nine 12-bit
coefficients in two's complement with 10 fraction bits (Q2.10):

- accI[n] = cI[0] I[n] + cI[1] I[n-1] + cI[2] I[n-2] + cI[3] I[n-3]
- accQ[n] = cQ[0] Q[n] + cQ[1] Q[n-1] + cQ[2] Q[n-2] + cQ[3] Q[n-3]
- xterm[n] = floor(cX accI[n] / 1024)
- yI[n] = sat8(floor((accI[n] + 256) / 512))
- yQ[n] = sat8(floor((accQ[n] + xterm[n] + 256) / 512))

sat8 clamps to the range -128 to 127. A single tap of 1.0 (1024) gives y = 2x,
because the output has one more bit than the input. The cross coefficient
multiplies the I filter's unrounded output, not the raw I sample. Both tributary
filters are centred 1.5 samples back, so a cross term on the raw sample would sit
half a sample away from the corrected Q and leave an image at high frequencies.

The reset set is the skew table's zero-skew row at unity gain and zero phase,
cI = cQ = (-64, 576, 576, -64) and cX = 0. It has the same group delay as every
solved set, so the first commit does not move the output in time.

Latency
~~~~~~~

The latency from ``in_valid`` to ``out_valid`` is exactly 10 cycles for every
sample, 2 below the limit of 12 that the timing-recovery loop allows.

======  ==========================================  ===========
cycle   stage                                       where
======  ==========================================  ===========
1       input capture beside the pins               north band
2       distribution with halo                      north band
3       slice input register                        slice
4       multiply                                    slice
5       partial-product compression                 slice
6       tributary sums                              slice
7       cross product                               slice
8       cross term added, round, saturate, output   slice
9       return register above the slice             north band
10      output register beside the pins             north band
======  ==========================================  ===========

Coefficient switch
~~~~~~~~~~~~~~~~~~

A coefficient set is committed at a vector V. Every output sample of V and later
vectors is computed entirely with the new set, taps and cross coefficient alike,
and every output of V-1 entirely with the old one. The slice therefore delays its
active cross coefficient by the stages between the tap multiply and the cross
multiply, so that it travels with the vector whose taps came from the same set.
All 32 lanes switch on the same vector because the commit reaches every slice
through the same number of register stages as the samples.

Moments and window
------------------

On each valid vector slice k takes the sample n = 32v + 4k, one sample in four, and
adds nine products to its block accumulators: I[n]², Q[n]² and I[n] Q[n+m] for lags
m from -3 to +3. A block is 256 valid vectors. Its sums fit 22 bits with sign
(256 x 64² = 2^20).

The top counts valid vectors from reset and sends a block-end strobe with the
256th vector of each block, through the same pipeline as the coefficients. Every
slice therefore closes the same block on the same vector, whatever the reset
release or the gaps in the input.

Each slice keeps the last 128 block records in a ring of two ``fakeram7_64x256``
macros (64 words of 256 bits each). Record slot w sits in SRAM w[6] at address
w[5:0], and block sum i in bits 22i+21 to 22i. With a window of L blocks, the block
end that writes slot w first reads the leaving record from slot (w - L) mod 128,
updates the nine window sums by adding the new record and subtracting the leaving
one, and writes the new record. A fill counter counts the records written since
the window last started. The leaving record counts as zero while the fill counter
is below L, because the SRAMs power up with random contents. Window sums fit 29
bits in a slice and 32 bits over eight slices.

A slice sends its nine window sums on ``mom_*`` only when the window is full, that
is when the fill counter has reached L and the window holds L records. After a
reset, the first block end writes the first record. After an L change or an MBIST
run, the block end that starts the window writes its first record, so the window
is full at the (L-1)th block end after that one. The solver therefore never sees
a partial window, whose noise would otherwise set a random skew that the
significance test then keeps.

L is programmed from 1 to 128 blocks and is 128 after reset. A new L travels with
the block-end strobe. At that block end every slice clears its window sums and
fill counter and starts the new window with the record just closed.

While MBIST is selected the moment logic stays off the SRAMs, and the window sums
and fill counter are held at zero. The block accumulation goes on, and the first
block end after the BIST starts a new window and writes its first record.

Solver and broadcast
--------------------

The top adds the eight moment streams in a pipelined adder chain along the south
band and hands the nine totals and the window's L to the solver in the west
column. The solver computes gain, then phase, then skew on one shared divider,
square root and multiplier, looks up the fractional-delay taps for half the skew
in each direction, and builds the nine coefficients. It finishes within 180 cycles,
well inside one block. ``solver.rst`` gives the estimator, its significance
threshold and every guarded case. In each guarded case the last good set stays in
force and a flag is raised.

The skew fit weighs the lag totals with one of two weight sets, derived for a
flat signal spectrum over 0.8 and over 0.6 of the sample rate. From release 1.1,
CTRL[2] selects the 0.6 set. It is taken at every block end together with L and
holds for the solve of the window that this block end closes. Its reset value
selects the 0.8 set of release 1.0, with which the block behaves exactly as
release 1.0.

A set solved from the window that ends with block b is broadcast to the slices'
shadow sets and committed with the first vector of block b+2. A manual set written
by packet is broadcast when COMMIT is written and committed with the first vector
of the next block that starts after its broadcast ends. Commits therefore come at
most once a block, every 256 cycles or more.

Clocks, resets and modes
------------------------

==========  ==============================  ==============================================
mode        clocks                          case analysis
==========  ==============================  ==============================================
func        clk (889 ps), tck (20 ns)       test_mode 0, scan_en 0
mbist       clk, tck                        test_mode 0, scan_en 0
shift       scan_clk0 to scan_clk3, tck     test_mode 1, scan_en 1
capture     scan_clk0 to scan_clk3, tck     test_mode 1, scan_en 0
==========  ==============================  ==============================================

``func`` and ``mbist`` differ in the MBIST select, low in one and high in the
other. The select can change while ``clk`` runs and samples flow, so it is not
held by case analysis, and its path from the top's register to each slice's
input register is timed in both modes.

The scan clocks have a 4 ns period. ``scan_clkN`` rises at N ns. The slices form four
phase groups: group 0 is the top and slices 0 and 1, group 1 slices 2 and 3,
group 2 slices 4 and 5 and group 3 slices 6 and 7. Four clock muxes beside the
``clk`` pin pass ``clk`` or the group's scan clock, selected by ``test_mode``. Each
mux output roots one tree, which serves the group's slices, the group's lockup
latches and, for group 0, the top's own registers. The same tree serves a group
in every mode, and in ``func`` and ``mbist`` the four trees are balanced to one
insertion delay. ``test_mode`` changes only with the clocks stopped.

``tck`` runs the TAP in every mode. It is asynchronous to ``clk``. The MBIST select
and start bits cross to ``clk`` through two-flop synchronisers, and the done bit
crosses back the same way. The sixteen fail flags stand still from a ``clk``
cycle before done rises until a cycle after it falls, a core reset included.
The TAP samples them on the same ``tck`` edges as done and reads them only with
that done high, so a status with done at 1 carries final flags.

``rst_n`` is asserted asynchronously and released through a synchroniser in the
west column, which ``test_mode`` bypasses. The released reset reaches the top's
registers and every slice through the same number of stages. The input capture
takes no vector until the first one it takes reaches every slice after that
slice's reset has ended. A core reset clears the pipeline valids, the halo, the
moments, the window sums and fill counters and the block count, loads the reset
coefficient set and leaves the TAP alone. ``pkt_in_ready``, ``pkt_out_valid`` and
``out_valid`` are gated with the asynchronous reset, so they are low from the
assertion on, and a response is done only once its last word has been taken. ``trst_n``
resets the TAP alone. A TAP reset aborts a running BIST and clears its results
without touching the data path.

Test
----

Scan
~~~~

Every register except the TAP's and the synchronisers' is on a scan chain. ASAP7
scan flops have no asynchronous reset, so the RTL uses synchronous resets
elsewhere. Clock gates take ``scan_en`` on their test enable. In test mode the SRAM
wrapper passes its write data to its read data and keeps the macro's clock off, so
no unknown value reaches a scan flop and the SRAMs draw nothing in shift.

Each slice has four chains, ordered by placement and balanced within 5%. The top
has four chains of its own, balanced within 5%. Top-level chain c runs from
``scan_in[c]`` through top chain c and then chain c of slices 0 to 7 to
``scan_out[c]``. It crosses phase groups only from an earlier phase to a later
one, between slices 1 and 2, 3 and 4, and 5 and 6, and ``scan_out`` is timed
against ``scan_clk3``.

At each of the twelve crossings the top places a lockup latch (DLLx1) clocked from
the launching group's tree and transparent while that clock is low. Take group g,
whose clock rises at g ns:

- The last flop of group g launches at g ns. The latch is closed until the falling
  edge at g+2 ns, so its output changes at g+2 ns.
- The first flop of group g+1 captures at g+1 ns and g+5 ns. At g+1 ns it must take
  the old bit, which the latch holds until g+2 ns, so the hold margin is about
  1 ns. At g+5 ns it takes the new bit, with 3 ns of setup.
- Into the latch the check is a same-edge hold of a few tens of picoseconds, from
  the rising edge at g ns to the latch closing on that edge. Hold repair in
  ``shift`` at the fast corner closes it.

Without the latch the flop of group g+1 would take the new bit at g+1 ns and drop
one bit. A crossing from a later phase to an earlier one would need no latch, and
a latch there would add a bit, so the chain order avoids it.

In ``capture`` the scan clocks pulse in group order 0 to 3. A path from an earlier
group to a later one then carries the earlier group's new value. Timing analysis
checks these paths as 1 to 3 ns setup paths, and the test description for ATPG
states the pulse order.

Memory BIST
~~~~~~~~~~~

Each slice has one BIST engine for its two SRAMs, run on ``clk`` at speed and
started through the TAP. It runs March C- with solid backgrounds, then the
address-decoder open test. For every address A and every address bit b it writes
A with data D, writes A with bit b inverted with the complement of D, and reads A
in the next cycle, for D of all ones and all zeros. An open in a decoder gate
keeps the old row selected during the second write, which then overwrites A, so
the read fails ("Targeting SoC address decoder faults using functional patterns",
section "An algorithm for catching address decoder faults"). Testing one pair per
address bit would reach only the rows that the pairs use, so the test covers every
address. Each SRAM has one fail flag.

The TAP follows IEEE 1149.1 with a 4-bit instruction register: BYPASS, IDCODE
(selected after reset), MBIST_CTRL and MBIST_STATUS. The block has no pads and no
boundary register, so the SAMPLE/PRELOAD and EXTEST codes select BYPASS.

Floorplan
---------

The die is a 2:1 rectangle. Its size follows from the slice, which is sized from
the growth measured on a routed slice:

- The slice's netlist holds 2,654.7 um² of standard cells. Routed on the layout of
  commit ``a1259f4`` the same slice held 3,093.2 um² of cells, buffers, clock tree
  and taps, a growth of 1.165.
- The two SRAMs measure 33.25 by 46.8 um each and are stacked in the slice's
  south-east corner with their pin edge facing west into the logic. With their
  2 um halos they keep 35.25 by 95.6 um, 3,370 um², out of the rows.
- At 52% utilization by our measure (standard-cell area over the core less the
  SRAMs and halos) the slice core less the SRAMs holds 3,093 / 0.52 = 5,950 um².
  The slice is 88 rows (190.08 um) high, and the floorplan script takes the
  narrowest width on the site grid that holds the expected area, 51.968 um. The
  routed slice then measures 51.9%. The sign-off measure counts the SRAMs as well
  and reads 66.4% for the same slice. Reports give both.
- In release 1.2 the slice's clock gates take the netlist to 2,592.0 um², and
  the gated branches need more hold buffers, so it routes to 3,131.7 um² of
  cells and taps, a growth of 1.208. The rule would then take 52.400 um, at
  which detailed routing left one short beside the SRAMs' pins, so the slice
  keeps the width of 51.968 um, at 52.4% routed.
- A north band of 30 um and a south band of 20 um bring the height to 240.08 um,
  rounded up to 241.92 um on the grid of eight rows. The 2:1 outline makes the
  die 483.84 um wide, and after the west column of 25 um and eight slices the
  channels are 5.346 um. The die measures 117,050 um², under the goal of
  117,500 um².

The eight slices stand in one row, slice 0 at the west, with channels of about
5 um and never over 12 um. The north band holds the input capture, distribution,
return and output registers. The south band holds the moment adder chain, the
coefficient broadcast pipeline, the BIST distribution and the lockup latches. The
west column holds the packet interface, the TAP, the reset synchroniser, the solver
and the coefficient table, beside their pins.

Pins
~~~~

Both sample buses use the long north edge, interleaved by bit plane. From west to
east the edge holds the two valids, then for each bit plane b from 0 to 7 the
input plane b (I and Q of samples 0 to 31, alternating, absent for b = 7) followed
by the output plane b. That gives 2 + 7 x 64 + 8 x 64 = 962 pins on 480 um, a pitch
of 0.5 um. The order is generated as a table, read by the pin script and shipped
as a hand-off view. The packet, scan, test and TAP pins sit on the west edge. ``clk`` and
the four scan clocks enter side by side at the centre of the south edge, where
the four group clock muxes stand.

Each slice has its sample pins on its north edge above the FIR bank. The moment,
coefficient, block-end, BIST, scan, clock and reset pins sit on its south edge:
the test, reset and clock pins west of the SRAMs, and the moment and coefficient
pins under the SRAMs, whose wires climb over the SRAMs on M5.

North-band routing
~~~~~~~~~~~~~~~~~~

The bit-plane order spreads every slice's bits along the whole edge, so the sample
buses run east and west over the narrow channels. A slice takes 98 input and 64
output bits. At the busiest cut of the north band about 520 nets cross, against
about 625 M4 tracks (0.048 um pitch) and 470 M6 tracks (0.064 um pitch) in 30 um,
1,090 in all, so the band is about half full. The longest run, from a west pin to
slice 7, is about 420 um, and takes 300 to 450 ps buffered at the slow corner,
which fits the one cycle that the capture and distribution stages give it.

Layers
~~~~~~

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

Power grid and IR drop
----------------------

A slice has M1 and M2 rails, M5 straps over the whole slice that meet the rails and
the SRAMs' M4 pins, and M6 straps that are its supply pins. The top adds M7 straps
over the die, which meet the slices' M6 straps, and a full M8 and M9 mesh. Supply
bumps sit at (25 + 50i, 25 + 50j) um from the die's south-west corner, VDD where
i + j is even and VSS where it is odd. Each bump feeds the M9 straps of its own net
under its 16 um pad, and those points are the top's sources.

The requirement is at most 19 mV of static drop per rail at 1.25 times each of two
loads, the functional peak and shift with random data. The drop is linear in the
load, so we hold it to 19 / 1.25 = 15.2 mV at the simulated load. Sign-off computes
power at the typical corner, 0.70 V, where 15.2 mV is 2.17%. The levels' drops add.
A slice fed over its own M6 straps drops little, so the slice gets 0.3% and the top
1.85%, 2.15% together.

Each SRAM counts 0.4 mW in ``func`` and nothing in ``shift``. The kit's view
charges 2.7 pJ a cycle and 0.13 mW of leakage, about 3 mW if clocked every cycle,
so the SRAM wrapper gates the macro's clock to its access cycles. In ``shift`` only
the view's leakage remains, which errs on the safe side.

Timing budgets
--------------

==================  ===============================================
item                value
==================  ===============================================
clk                 889 ps at SS (0.63 V, 100 C), hold also at FF; 833 ps
                    in the 1.2 GHz grade (section Speed grade 1.2 GHz)
setup uncertainty   27 ps on clk, 120 ps on the scan clocks and tck
hold uncertainty    8 ps
in_*                400 ps after the clock (375 ps at 833 ps)
out_*               360 ps before the clock (337 ps at 833 ps)
pkt_*               490 ps on both sides (459 ps at 833 ps)
TAP ports           5 ns of the 20 ns tck period
shift and capture   1 ns of the 4 ns period outside, every port
drivers and loads   BUFx4_ASAP7_75t_R, 4 fF
OCV                 5% early and late
==================  ===============================================

Port budgets count from the mean clock arrival at the registers. Slice inputs and
outputs are registered at the slice edge, so each top-to-slice cycle is split
between two short wires. The slices' timing views are written from an SDC in which
``scan_en`` and ``test_mode`` are free, so that the top sees scan and functional arcs
in every mode.

Area and power
--------------

Release 1.1 routed the top at 46,617 cells and 5,998.55 um² against an estimate
of 16,000 cells, and the block drew 102.96 mW in the workload. Release 1.2
aims at 37,000 cells, 5,400 um² and 97.8 mW, with the shift load at no more
than 54.50 mW, and changes nothing that the ports, the registers or the
timing budgets show. We traced the cells and the power to their causes on
the 1.1 layout (``runs/026``) and planned the following changes, each against
one cause.

==  =========================================  ==========================================  ==============================
#   cause (1.1 top or slice)                   change                                      expected
==  =========================================  ==========================================  ==============================
1   Timing-driven placement kept the buffers   Placement takes back its own repairs        top: about 9,000 fewer cells
    of its own netlist repair: 9,656 at the    (``GPL_KEEP_OVERFLOW = 0``). The placed     before repair, a few thousand
    top, 1,740 of them on ``scan_en`` and the  netlist is repaired once, and the           back from design repair, the
    reset, whose scan-enable tree found the    scan-enable tree is built below the port    ``scan_en`` tree at fanout 24
    net already buffered (``FLW-0023``, 0      as in the slice.                            (about 280 buffers)
    levels).
2   After global routing the router buffered   The router's noise cures are turned off;    top: up to 4,600 fewer cells,
    4,579 nets into or over the slices         slew, load and timing repair stay. The      less the hold buffers that the
    against crosstalk (``RSZ-9972``), which    asynchronous reset nets, which lose the     faster nets then need
    no limit asks for.                         cure too, are routed at double spacing.
3   Hold repair used BUFx2 of 13 ps at FF;     Hold repair after the top's trees may use   top: about 900 fewer cells
    input hold misses of about 90 ps took      HB4xp67 (R and L, about 35 ps at FF);
    five to six each (1,809 buffers on 397     setup repair may not, and setup is
    input nets).                               repaired once more after hold.
4   Clock pins draw 26.4 mW of the slices'     Four clock gates per slice, each on the     about 0.85 mW a slice, 6.5 to
    82.8 mW. In each slice 675 flops load      exact condition under which its register    7 mW for the block; shift load
    only on rare enables: the window sums      group may change, with ``scan_en`` on the   about unchanged, since the
    (261), the block sums (198), the shadow    test enable. Every register keeps its       gates are open while
    set (108) and the active set (108).        value sequence.                             ``scan_en`` is high
==  =========================================  ==========================================  ==============================

The enables of change 4 are those of the 1.1 RTL:

==================  ====================================================  =====================================
registers           gate enable                                           in the data path
==================  ====================================================  =====================================
window sums         ``!rst_n || bist_mode || restart || change_step``     clear, else add the change
block sums          ``product_valid && product_end`` (no reset, as 1.1)   the block's sum
shadow set          ``!rst_n || load``                                    reset set, else the word whose index
                                                                          matches
active set          ``!rst_n || commit``                                  reset set, else the shadow set
==================  ====================================================  =====================================

Each term is a flop of the slice or its reset input, so the gates' enables
are settled long before the clock edge, and the wrapper ``iqc_clock_gate``
places them as it places the SRAMs' gates. An equivalence proof of the gated
slice against the 1.1 RTL, with each gate read as the enable of its
registers, shows that no register's values change. The hold muxes that the
gates replace take about 62 um² from the slice's netlist, but the gated
branches need more hold buffers, so the slice keeps release 1.1's width of
51.968 um (section Floorplan). The top's outline, pins and abstract stay.
Changes 1 to 3 are settings of the top's flow and change no budget,
floorplan or clock structure. The review of this plan is in
``doc/design_review.rst`` (DR-34 to DR-42).

The power targets were set on the average over the whole workload run, which
holds the configuration, idle cycles and register reads around the stream.
From release 1.4 functional power is averaged over the full-scale stream
alone, as the IR requirement's load reads. There the block draws 123 mW at
1.125 GHz, of which the eight slices draw 101 mW in flops and logic that
switch with the data on every cycle, so the 97.8 mW target is open
(``runs/034``, ``runs/036``).

Speed grade 1.2 GHz
-------------------

A faster part of the DSP runs its ADC at 38.4 GS/s, so release 1.3 also runs
at 1.2 GHz: a core period of 833 ps at SS (0.63 V, 100 C), every other
condition unchanged (setup uncertainty 27 ps, hold 8 ps at FF, 5% OCV, shift
at 250 MHz in four phases, TAP at 50 MHz). Both grades are one layout of both
levels, closed at 833 ps and signed off twice: under the locked limits at
889 ps and under the grade's limits at 833 ps. Pins, pin order, outline,
abstract and latency stay as in release 1.2.

Budgets. The SDCs take the period as a setting, ``IQC_PERIOD``, of 889 ps
(the default) or 833 ps, and derive from it:

=====================================  ==========  ==========  ===================================================
item                                   889 ps      833 ps      derivation
=====================================  ==========  ==========  ===================================================
``in_*`` input budget                  400 ps      375 ps      x period / 889: the ADC interface closes on clk
``out_*`` output budget                360 ps      337 ps      x period / 889: the equalizer closes on clk
``pkt_*`` budgets                      490 ps      459 ps      x period / 889: the sequencer closes on clk
``rst_n``, ``trst_n`` bounds           889 ps      833 ps      one core period
``tck``-to-``clk`` control bound       889 ps      833 ps      one core period, so that each static level settles
                                                               within one sampling period of its synchroniser
slice split, outside / inside          450 / 412   421 / 385   of the period less 27 ps (862 or 806 ps), in the
                                                               proportion set at 889 ps
test and TAP budgets                   unchanged   unchanged   shift and TAP clocks do not change
layout flow's setup margin             20 ps       20 ps       guards against later wire and netlist changes,
                                                               which do not scale with the period; it covers the
                                                               +15 ps register-to-register target
=====================================  ==========  ==========  ===================================================

The slice's budgets at 806 ps after uncertainty are thus 421 ps outside, of
which clock-to-output (about 60 ps), a buffered channel wire (about 150 ps)
and the skew between the levels (up to 50 ps) take about 260 ps, and 385 ps
inside for the slice's own pin-to-register wire.

Expected worst paths. From release 1.2's sign-off at 889 ps (``runs/030``,
``scripts/reg_slack.py``), each path that keeps its delay loses 56 ps at
833 ps, and a port path also gains the smaller budget:

=========================================================  ============  =================
path (1.2 layout)                                          at 889 ps     expected at 833 ps
=========================================================  ============  =================
slice, FIR accumulate: ``u_lane2.acc_q_delayed[2]`` to     +45.4 ps      -10.6 ps
``u_lane2.result_q[1]``
top, solver: ``u_solver.odd[3][1]`` to                     +44.1 ps      -11.9 ps
``u_solver.half_sum[5][22]``
top, packet input: ``pkt_in_data[10]`` to                  +10.3 ps      -14.7 ps (25 ps
``u_packet.slot_data[10]``                                               less of the period
                                                                         after the budget)
top, ``rst_n`` to ``pkt_in_ready`` (asynchronous reset     +96.0 ps      +71 ps if placed as
drops ready at once)                                                     in 1.2; the flow
                                                                         did not time it
slice outputs into the lockups                             0 ps          0 ps (the latches
                                                                         borrow)
=========================================================  ============  =================

Next in the slice stand the window's SRAM read into ``u_window.change``
(+53.0 ps, expected -3 ps, on the typical-only SRAM view) and the moment
products, ``samples_i[22]`` to ``u_moment_acc.product[7][12]`` (+56.6 ps,
expected +0.6 ps). No path is more than 15 ps short, so no RTL change is
planned. The top is synthesized for 833 ps and the slice for 889 ps (change
2), and the placement's and the tree's repair close both at 833 ps. The first
layout at 833 ps (``runs/032``) gave +56.8 ps on 1.2's worst FIR path,
+39.0 ps on the slice's worst path (``u_lane2.product_i[1][0]`` to
``u_lane2.acc_i[15]``), +45.0 ps in the solver and +39.1 ps on the packet
input.

Changes, each with its cause:

==  ==============================================  ===========================================================
#   cause                                           change
==  ==============================================  ===========================================================
1   The layout was closed at 889 ps.                The flow's SDCs set 833 ps, and every stage that reads the
                                                    main SDCs (repair, ECO, reports) gets it.
2   Mapped for 833 ps, the slice came out 66 um2    The slice is synthesized for 889 ps and repaired at 833 ps.
    larger on the routed layout (53.6% against the  Synthesis's layout estimate was 42 ps short of sign-off's
    band's 53%), for about 40 ps of slack that no   slack at both periods (+3 estimated, +45 signed off at
    path needed.                                    889 ps; +2 and +44 at 833 ps).
3   At 833 ps placement's repair put about 290      Soft placement blockages over every channel between slices;
    solver cells and buffers into the channel       the slices' pins are all on their north and south edges.
    between slices 2 and 3, and global routing
    overflowed there (141% of the tracks).
4   ``rst_n`` into ``pkt_in_ready`` was left out    In the flow ``pkt_in_ready`` keeps only its functional
    of the flow's timing, since its test budget     budget, so the flow times the path against the period less
    made the path impossible there; at 833 ps it    459 ps, as sign-off does in func.
    came out of placement at -84 ps.
5   Repair at 833 ps swaps thresholds.              The record gives the SLVT share per level and unit and the
                                                    leakage it costs, against the limit of 32%.
==  ==============================================  ===========================================================

Hold buffers on the slices' outputs. In release 1.2, 2,775 of the top's hold
buffers sit on the 788 nets from the slices' sample (520) and moment (268)
outputs into the top's registers. At FF (``runs/030``'s layout,
``scripts/slice_output_hold.tcl``) a sample output changes at the slice's
clock pin (110 ps) plus its output arc (227 ps), 337 ps, while the capturing
register in the north band is clocked at 321 ps; with 23 ps of top wire,
8 ps of uncertainty and 2.5 ps of hold time, the mean slack without the
buffers is +33 ps, but 98 of the 520 paths miss (at worst by 16 ps) and 274
are under the flow's 15 ps hold margin. The moment outputs change 38 ps after
their capture clock and none would miss (the worst at +4.4 ps). The buffers
add 57 and 67 ps a path at FF, against at most 21 ps that the worst sample
path needs: 2,934 of the top's hold buffers came from the repair after global
routing, on that stage's estimated wires, which saw misses that sign-off's
extraction does not (a session with both corners loaded gives the same figures
as one with FF alone, so the corners do not mix here). At SS the same buffers
add 113 to 138 ps to these slice-to-top paths, which keep over 100 ps of
setup slack at 833 ps. Release 1.3 keeps the stage as it is and records the
count; a hold repair on extracted wires alone is the next step.

Size
----

A slice is estimated at 24,000 instances and the top at 16,000, 208,000 in all
with 16 SRAMs. SLVT cells are at most 32% of the cells at each level. The tap count
T was kept at 4 after the first synthesis; ``runs/`` records the counts.

Verification
------------

The Python reference model in ``model/`` is bit-exact with the RTL. A seeded
generator writes the vectors in ``tests/cases/`` and the top-level testbench reads
them and checks every output sample, the moment totals, the solved coefficients,
the flags and the latency. One run is the sustained full-scale workload, which
prints ``FIGURE samples_per_cycle`` and ``FIGURE latency_cycles`` and gives the
activity for power. Another shifts random data in ``shift`` mode and gives the shift
power. The project's own scripts run the scan shift simulation through every chain
on the final netlist, MBIST on the final netlist with each SRAM's result read
through the TAP, the BIST against SRAM models with stuck-at and decoder-open faults,
a four-state reset simulation, flat timing, SLVT share, utilization and the
floorplan and scan targets.

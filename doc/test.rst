Scan chains and memory BIST
===========================

Carpo-IQC has full scan on four top-level chains and a memory BIST engine in
every slice. Every register except the TAP's and the synchronisers' is an ASAP7
SDFH scan flop. The chains run through the top and all eight slices on four scan
clocks whose edges are staggered by 1 ns, and twelve lockup latches join the
phase groups. The BIST runs at speed on ``clk`` and is started and read through
the TAP. This note is the test team's description of both. The hand-off set
carries it with the chain description ``carpo_iqc_scan_chains.txt``, which a
script writes from the final netlists, the final layout and the scan simulation
of those netlists, and which gives every chain's register order.

The 1.2 GHz part of release 1.3 is the same layout, so nothing changes for
test: the chains, the lockups, the scan clocks at 250 MHz, the TAP at 50 MHz
and the MBIST sequence are those of release 1.2. Only MBIST runs on ``clk``,
and it runs at either grade's period. The hand-off set gives the grade's
``func`` and ``mbist`` constraints in files of their own
(``carpo_iqc_1200_*.sdc``). Its ``shift`` and ``capture`` files differ from
those of 1.125 GHz only in the bounds on ``trst_n`` and on the ``tck``
crossings, which follow the core period.

Test pins
---------

================  ==========================================================
pin               use in test
================  ==========================================================
``test_mode``     1 for shift and capture, selects the scan clocks at the
                  four group clock muxes and bypasses the reset synchroniser
``scan_en``       1 in shift, 0 in capture
``scan_clk0..3``  shift and capture clock of phase groups 0 to 3, 250 MHz,
                  ``scan_clkN`` rising at N ns of the 4 ns period
``scan_in[c]``    input of top-level chain c
``scan_out[c]``   output of top-level chain c, launched by ``scan_clk3``
``rst_n``         an ordinary data input in test mode, timed on ``scan_clk0``
``trst_n``        held low through scan test, so that the TAP stays in reset
                  and MBIST stays off
``tck`` and TAP   MBIST only, the TAP registers are on no chain
================  ==========================================================

``clk`` and the four scan clocks enter side by side at the middle of the south
edge, where the four group clock muxes stand.

ATPG setup
----------

Chains
~~~~~~

Top-level chain c runs from ``scan_in[c]`` through top chain c and then chain c
of slices 0 to 7 in turn to ``scan_out[c]``. The slice chains are stitched by
location after global placement, and the top's chains are dealt round the four
chains along a loop through the west column, the north band and the south band,
so that they end beside slice 0. Each top chain enters slice 0 through an AND2
with ``scan_en`` (``u_scan_gate_c<c>``), which holds slice 0's scan inputs low
outside shifting.

=====  ===========  ===========  ===========
chain  top flops    slice flops  total
=====  ===========  ===========  ===========
0      1621         8 x 663      6925
1      1618         8 x 663      6922
2      1618         8 x 663      6922
3      1618         8 x 664      6930
=====  ===========  ===========  ===========

The table is the chain trace of the release 1.1 netlists. The top has 6475
scan flops and each slice 2653, 27,699 in all. Release 1.1 adds the two
registers of CTRL[2] (``u_regs.narrow_fit`` and its copy taken at each block
end, ``u_broadcast.narrow_fit_sent``) to top chain 0, next to each other after
``u_solver.half_sum[6][18]``, in phase group 0. Chain 0 grows from 6923 to
6925 bits, every register after them sits two places later, and since two
inversions cancel, every bit keeps its 1.0 polarity. The other chains, the
lockups and the phase groups are as in release 1.0. Patterns for 1.0 must be
generated again from the 1.1 chain description. The TAP, reset synchroniser and
MBIST synchroniser flops stay off the chains. A full load or unload takes as
many shift cycles as the longest chain, 6930 or 27.7 us at 250 MHz. The chain
description of the delivered netlists gives the lengths that ATPG must use.

Phase groups
~~~~~~~~~~~~

=====  ==============  ==========  =====================
group  clock           rises at    contents
=====  ==============  ==========  =====================
0      ``scan_clk0``   0 ns        top, slices 0 and 1
1      ``scan_clk1``   1 ns        slices 2 and 3
2      ``scan_clk2``   2 ns        slices 4 and 5
3      ``scan_clk3``   3 ns        slices 6 and 7
=====  ==============  ==========  =====================

Along every chain the groups only rise, so a bit always crosses from an earlier
phase to a later one. Each group's clock mux roots one tree, which serves the
group in every mode.

Lockup latches
~~~~~~~~~~~~~~

A DLLx1 latch ``u_lockup_c<c>_g<g>.u_cell`` sits on chain c where it enters
group g, between slices 1 and 2, 3 and 4, and 5 and 6. The latches stand in the
south band under the slices they join, and the chain description gives each
one's place. A latch is clocked from the launching group's tree (group g-1) and
is transparent while that clock is low, so the new bit reaches group g only
after its edge at g ns. The latch adds no bit to the chain. There is no latch
between the top and slice 0, which share group 0, nor at ``scan_out``. ATPG
must model each latch as a lockup element of the launching group's clock.

Inversion
~~~~~~~~~

ASAP7's SDFH has only QN, so every flop inverts the bit it passes on. The final
netlists have no inverter on any chain path, so a chain's polarity follows its
length alone. A bit shifted into chain c appears at ``scan_out[c]`` after as
many shift cycles as the chain has flops, inverted on chain 0 (odd length) and
true on chains 1 to 3 (even length). The value at the SI pin of the flop in
position p, counted from 1 at ``scan_in``, is the input bit inverted p - 1
times. The chain description derives the polarities again from the netlists it
is given.

Shift and capture
~~~~~~~~~~~~~~~~~

Every shift cycle and every capture pulses the four scan clocks once each, in
the order ``scan_clk0``, ``scan_clk1``, ``scan_clk2``, ``scan_clk3``, 1 ns apart
in a 4 ns frame. Shift runs with ``scan_en`` high. Capture runs with
``scan_en`` low and the same staggered pulses, so a path from an earlier group
to a later one carries the earlier group's new value. ATPG must be told the
pulse order and model a later group as capturing after the groups before it.
Timing checks these paths as 1 to 3 ns setup paths.

The tester changes ``test_mode`` only with every clock stopped, and ``scan_en``
only while the scan clocks are stopped, at least one scan period (4 ns) before
the next pulse. Timing holds both pins by case analysis. Ports are driven and
strobed 1 ns inside the period: ``scan_in`` and the other inputs against
``scan_clk0``, ``scan_out`` against ``scan_clk3``.

In test mode each SRAM wrapper passes its write data to its read data and keeps
the macro's clock off, so ATPG can take the SRAMs as black boxes and no unknown
value reaches a scan flop. ``rst_n`` reaches the registers directly, since the
synchroniser is bypassed, and acts as a synchronous reset through their data
inputs.

From release 1.2 each slice has four clock gates (ICGx1, one each for the
window sums, the block sums, the shadow set and the active set, 675 flops in
all). Their test enable is ``scan_en``, so every gate is open in shift and the
chains shift as before. In capture each gate follows its functional enable,
which scan flops and ``rst_n`` drive, so ATPG must model the gates as clock
gates with ``scan_en`` on their test enable. No gate sits on a chain. The
chains keep their lengths, and their order follows the new placement, as the
chain description lists it.

Memory BIST
-----------

Each slice has one BIST engine for its two ``fakeram7_64x256`` SRAMs (64 words
of 256 bits), which tests both in parallel with solid data backgrounds and
keeps one fail flag per SRAM. The engine runs on ``clk`` at speed, in ``mbist``
with ``test_mode`` and ``scan_en`` low and the core out of reset. Samples may
keep flowing, and the moment window stays empty while MBIST is selected. A core
reset aborts a running BIST. While MBIST_CTRL holds select and start, the BIST
runs again from its start once the reset has ended.

Algorithm
~~~~~~~~~

The engine first runs March C-, ten operations a word:

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

It then runs the address-decoder open test. For D of all ones and then all
zeros, for every address A and every address bit b, it writes A with D, writes
A with bit b inverted with the complement of D, and reads A in the next cycle,
expecting D. An open in a decoder gate keeps the old row selected during the
second write, which then overwrites A, so the read fails. Every address is
tested, since an open can sit on any row. A read that differs from the expected
word in any bit sets the SRAM's fail flag, which stays set until start is
cleared.

=======================================================  ===========
part                                                     clk cycles
=======================================================  ===========
start registers in the slice and the engine, one idle    3
March C-, 10 operations x 64 words                       640
decoder test, 3 operations x 64 addresses x 6 bits x 2   2,304
drain to done                                            4
total, from the start edge at the slice to done          2,951
=======================================================  ===========

The start bit reaches the slices four ``clk`` cycles after MBIST_CTRL is
updated, and done returns to MBIST_STATUS through one ``clk`` register and two
``tck`` flops. At 1.125 GHz a run takes 2,956 ``clk`` cycles (2.63 us) from the
update of start to done at the TAP's synchroniser, plus two ``tck`` cycles, and
at 1.2 GHz the same cycles take 2.46 us. Done is the AND of the eight slices'
done.

TAP registers
~~~~~~~~~~~~~

The TAP follows IEEE 1149.1. The instruction register has 4 bits, captures
0001 and selects IDCODE after a TAP reset. Every code not listed selects
BYPASS, EXTEST and SAMPLE/PRELOAD included, since the block has no boundary
register. ``tdo`` changes on the falling edge of ``tck`` and is low outside the
shift states.

============  ====  =====  ===================================================
instruction   code  bits   content
============  ====  =====  ===================================================
IDCODE        0x1   32     0x1C1A0001
MBIST_CTRL    0x8   2      bit 0 select, bit 1 start
MBIST_STATUS  0x9   17     bit 0 done, bit 1 + 2k + m fail flag of SRAM m of
                           slice k (``u_slice<k>.u_sram<m>.u_macro``)
BYPASS        0xF   1      0
============  ====  =====  ===================================================

Every register shifts from ``tdi`` towards ``tdo`` with bit 0 out first.
MBIST_CTRL is updated at Update-DR and read back as written. MBIST_STATUS
captures the fail flags only once done has reached the TAP, so a capture with
done at 0 reads all zero, and a capture with done at 1 reads final flags.
Clearing start clears done and the flags, and a TAP reset clears MBIST_CTRL,
which aborts a running BIST. MBIST_CTRL is cleared on the falling ``tck`` edge
in Test-Logic-Reset, and at once by ``trst_n``.

Procedure
~~~~~~~~~

Counted from Run-Test/Idle, an instruction scan takes 10 ``tck`` cycles and a
data scan of n bits n + 5 cycles. With ``clk`` at 1.125 GHz and ``tck`` at
50 MHz:

=====  =====================================================  =====  =======================
step   action                                                 tck    expected on ``tdo``
=====  =====================================================  =====  =======================
1      TAP reset (five TMS ones), then one zero to Idle        6
2      data scan of 32 bits                                   37     0x1C1A0001
3      instruction MBIST_CTRL (1000)                          10     0001
4      data scan 01: select = 1, start = 0                    7      00
5      wait in Run-Test/Idle                                  10
6      data scan 11: select = 1, start = 1                    7      01
7      wait in Run-Test/Idle                                  140
8      instruction MBIST_STATUS (1001)                        10     0001
9      data scan of 17 bits                                   22     0x00001 on a good part
10     instruction MBIST_CTRL, data scan 00                   17     11
=====  =====================================================  =====  =======================

The whole test takes 266 ``tck`` cycles, 5.32 us. The wait of step 7 covers
2,956 ``clk`` cycles and the synchroniser with a few ``tck`` cycles to spare,
and must be scaled for another ratio of the clocks. If done reads 0 in step 9,
the status scan is repeated, 22 cycles each time, and the flags are taken from
the first scan with done at 1. A set flag fails the part and names the SRAM:
status bit 1 + 2k + m is SRAM m of slice k. Step 10 returns the block to
functional mode. The next block end starts a new window and writes its first
record, so the window is full at the (L-1)th block end after that one.

Verification
------------

The sign-off run does not trace chains or run the BIST, so three make targets
simulate them. ``TEST_TOP_NETLIST`` and ``TEST_SLICE_NETLIST`` name the
netlists and default to the placed ones, and ``make signoff`` runs them on the
final netlists into ``build/dft/final``. The netlists run from an unknown start
with the kit's cell models. The kit ships Verilog for its RVT cells only, so
the L and SL cells are mapped onto them, and every register and latch output is
delayed by 10 ps so that a clock tree of zero-delay buffers cannot race the
data.

=====================  ==========================================================  ======
target                 checks                                                      time
=====================  ==========================================================  ======
``scan-sim``           traces each chain in the netlists (order, groups, lockup     15 s
                       clocks, length, polarity), then shifts two chain lengths
                       of a pseudo-random pattern on the staggered clocks and
                       measures each chain's length and checks every bit
``reset-sim``          RTL from an unknown start, both resets pulsed, then idle     1 s
                       and traffic. Every control output, the slices' valids
                       and the output data with ``out_valid`` must be known
``reset-sim-netlist``  the same on the netlists                                     4 s
``mbist-sim``          the BIST through the TAP, clean and with stuck-at and        15 s
                       decoder faults, each case with exactly its flags
=====================  ==========================================================  ======

The hand-off recipe writes the chain description with
``scripts/chain_description.py``. It traces every chain in the netlists that
the scan simulation ran on, which must be the sign-off netlists of the set, and
fails unless each chain's length and polarity match the simulation's trace and
shift result, every lockup sits where the chain enters a later group, and the
final layout places every lockup and slice. ``make chain-description-test``
shows it failing on a trace one flop longer, a failed shift run and a layout
without a lockup.

On the final netlists every chain passed with the lengths and polarities above,
and the clean BIST read all sixteen flags as 0. With a 50 MHz ``tck`` the
simulated run saw done 3.28 us after the start, on the seventh status read. A
fault in SRAM 1 of slice 3 raised bit 7 alone. The checks were seen to fail on
bad inputs:

- a lockup clocked by the later group (``c2_g2`` on group 2) or replaced by a
  buffer (``c1_g3``) drops one bit, so the chain measures one flop short,
- a packet controller without the reset of its state leaves ``pkt_in_ready``
  unknown, and a halo register without reset leaves the first output vector
  unknown,
- an SRAM model with a stuck cell everywhere raises all sixteen flags.

Two RTL tests of ``make unit`` cover the status read across a core reset.
``tests/mbist_reset`` runs the BIST with SRAM 1 of slice 3 stuck at 0 and
asserts ``rst_n`` at eight points around a status scan, with ``tck`` running
and stopped in Select-DR or Capture-DR. Every capture must read 0x00101 with
done set, or all zero. ``tests/test_sync`` checks that the flags stand still
from a ``clk`` cycle before done rises until a cycle after it falls. Both fail
on the RTL of release 1.3.

Outside test mode ``scan_out`` is held low by an AND with ``test_mode`` at
each port, so the chains' last flops, some of which have no reset, never show
there.

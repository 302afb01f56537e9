Scan chains and memory BIST
===========================

Carpo-IQC has full scan on four top-level chains and a memory BIST engine in
every slice. Every register except the TAP's and the synchronisers' is an ASAP7
SDFH scan flop. The chains run through the top and all eight slices on four scan
clocks whose edges are staggered by 1 ns, and twelve lockup latches join the
phase groups. The BIST is started and read through the TAP. The figures below
are from the placed netlists of both levels.

Test pins
---------

================  ==========================================================
pin               use in test
================  ==========================================================
``test_mode``     1 for shift and capture, selects the scan clocks at the
                  four clock muxes and bypasses the reset synchroniser
``scan_en``       1 in shift, 0 in capture
``scan_clk0..3``  shift and capture clock of phase groups 0 to 3, 250 MHz,
                  ``scan_clkN`` rising at N ns of the 4 ns period
``scan_in[c]``    input of top-level chain c
``scan_out[c]``   output of top-level chain c, launched by ``scan_clk3``
``rst_n``         driven directly by the tester in test mode
``tck`` and TAP   MBIST only, the TAP registers are on no chain
================  ==========================================================

Chains
------

Top-level chain c runs from ``scan_in[c]`` through top chain c and then chain c
of slices 0 to 7 in turn to ``scan_out[c]``. The slice chains are stitched by
location after global placement, and the top's chains are dealt round the four
chains along a loop through the west column, the north band and the south band,
so that they end beside slice 0. Each top chain enters slice 0 through an AND2
with ``scan_en`` (``u_scan_gate_c<c>``), which holds slice 0's scan inputs low
outside shifting, so that they read the same before and after stitching.

=====  ===========  ===========  ===========
chain  top flops    slice flops  total
=====  ===========  ===========  ===========
0      1619         8 x 663      6923
1      1618         8 x 663      6922
2      1618         8 x 663      6922
3      1618         8 x 664      6930
=====  ===========  ===========  ===========

The figures are the chain trace of the final netlists (``make scan-sim`` with
``TEST_OUT=build/dft/final``). The top has 6473 scan flops and each slice
2653, 27,697 in all. The TAP and reset synchroniser flops and the MBIST
synchroniser flops of the top stay off the chains. A full load or unload takes
6930 shift cycles, 27.7 us at 250 MHz.

Phase groups
~~~~~~~~~~~~

=====  ==========  =====================
group  rises at    contents
=====  ==========  =====================
0      0 ns        top, slices 0 and 1
1      1 ns        slices 2 and 3
2      2 ns        slices 4 and 5
3      3 ns        slices 6 and 7
=====  ==========  =====================

Along every chain the groups only rise, so a bit always crosses from an earlier
phase to a later one. Each group's clock mux roots one tree in every mode.

Lockup latches
~~~~~~~~~~~~~~

A DLLx1 latch ``u_lockup_c<c>_g<g>`` sits on chain c where it enters group g,
between slices 1 and 2, 3 and 4, and 5 and 6. It is clocked from the launching
group's tree (group g-1) and is transparent while that clock is low, so the new
bit reaches group g only after its edge at g ns. The latch adds no bit to the
chain. There is no latch between the top and slice 0, which share group 0,
nor at ``scan_out``.

The latches hang on the clock net of their launching group's first slice, not
among the top's registers. In ``func`` every group runs on ``clk`` and the path
from a latch into the next slice's ``scan_in`` is a half cycle, which the
slice's timing view keeps because its ``scan_en`` is free there. Clocked with
the top's registers, about 240 ps after the slices' pins at SS, that path
missed by 35 ps.

Inversion
~~~~~~~~~

ASAP7's SDFH has only QN, so every flop inverts the bit it passes on. The placed
netlists have no inverter on any chain path, so a chain's polarity follows its
length alone. A bit shifted into chain c appears at ``scan_out[c]`` after as many
``scan_clk3`` edges as the chain has flops, inverted on chain 0 (odd length) and
true on chains 1 to 3 (even length). The value at the SI pin of the flop in
position p, counted from 1 at ``scan_in``, is the input bit inverted p - 1 times.
A later netlist with inverter pairs from repair keeps these polarities, and
``scan-sim`` derives them again from whatever netlist it is given.

Capture
~~~~~~~

Capture uses the same staggered clocks with ``scan_en`` low, one pulse on each
scan clock in group order 0 to 3. The tester changes ``test_mode`` and
``scan_en`` only while every scan clock is stopped, at least one scan period
(4 ns) before the next pulse, so timing holds both by case analysis. A path from an earlier group to a later one
therefore carries the earlier group's new value, and timing analysis checks these
paths as 1 to 3 ns setup paths. ATPG must be told the pulse order and model a
later group as capturing after the groups before it.

Memory BIST
-----------

Each slice runs one BIST engine on ``clk`` for its two SRAMs, with the algorithm
given in the specification. A run takes 2951 ``clk`` cycles at the slice from
start to done, 2.62 us at 1.125 GHz. The start and the done pass through five
``clk`` registers on their way, and done crosses back to ``tck`` through two flops.

TAP registers
~~~~~~~~~~~~~

The instruction register has 4 bits and selects IDCODE after a TAP reset. Every
code not listed selects BYPASS.

============  ====  =====  ===================================================
instruction   code  bits   content
============  ====  =====  ===================================================
IDCODE        0x1   32     0x1C1A0001
MBIST_CTRL    0x8   2      bit 0 select, bit 1 start
MBIST_STATUS  0x9   17     bit 0 done, bit 1 + 2s + m fail flag of SRAM m of
                           slice s, zero until done
============  ====  =====  ===================================================

Procedure
~~~~~~~~~

1. Reset the core with ``rst_n`` and the TAP with ``trst_n`` or five TMS ones.
2. Shift IDCODE and compare it with 0x1C1A0001.
3. Write MBIST_CTRL with select = 1 and wait 10 ``tck`` cycles.
4. Write MBIST_CTRL with select = 1 and start = 1.
5. Select MBIST_STATUS and shift its 17 bits until done reads 1. The fail flags
   in that same shift are final.
6. Write MBIST_CTRL to zero.

With a 50 MHz ``tck`` our run saw done 3.28 us after the start, on the seventh
status read. A TAP reset aborts a running BIST and clears its results.

Verification
------------

The sign-off run does not trace chains or run the BIST, so three make targets
from ``tests/tests.mk`` simulate them. ``TEST_TOP_NETLIST`` and
``TEST_SLICE_NETLIST`` name the netlists and default to the placed ones. The
netlists run from an unknown start with the kit's cell models. The kit ships
Verilog for its RVT cells only, so the L and SL cells are mapped onto them, and
every register and latch output is delayed by 10 ps so that a clock tree of
zero-delay buffers cannot race the data.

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

On the placed netlists every chain passed with the lengths and polarities above,
and the clean BIST read all sixteen flags as 0. A fault in SRAM 1 of slice 3
raised bit 7 alone. The checks were seen to fail on bad inputs:

- a lockup clocked by the later group (``c2_g2`` on group 2) or replaced by a
  buffer (``c1_g3``) drops one bit, so the chain measures one flop short,
- a packet controller without the reset of its state leaves ``pkt_in_ready``
  unknown, and a halo register without reset leaves the first output vector
  unknown,
- an SRAM model with a stuck cell everywhere raises all sixteen flags.

In functional mode ``scan_out`` shows the last flop of each chain. Chain 2 ends
on ``u_moment_acc.block_sum[154]`` of slice 7, which has no reset and is first
loaded at the first block end. In four-state netlist simulation ``scan_out[2]``
therefore stays unknown after reset for 256 valid vectors, and
``reset-sim-netlist`` fails on it. The RTL ties ``scan_out`` low, so
``reset-sim`` cannot see it.

Carpo-IQC interface
===================

Carpo-IQC takes one vector of 32 complex samples a cycle on ``in_*`` and returns
the corrected vector on ``out_*`` exactly 10 cycles later. Configuration and
status travel as packets on two 32-bit valid/ready streams, and the memory BIST
is run through an IEEE 1149.1 TAP. This note gives what is seen at the ports and
registers, for the testbench and for integration. The arithmetic, the moment
window and the solver are in the specification and the solver note, and the
reference model in ``model/iqc_model.py`` implements all of it at vector
granularity.

Top ports
---------

All ports of ``carpo_iqc`` are synchronous to ``clk`` except where the table
says otherwise.

=====================  =====  ===  ===========================================
port                   width  dir  meaning
=====================  =====  ===  ===========================================
``clk``                1      in   core clock, 1.125 GHz
``rst_n``              1      in   core reset, active low, asynchronous assert
``in_valid``           1      in   the vector on ``in_i``, ``in_q`` is valid
``in_i``, ``in_q``     224    in   sample s in bits [7s+6:7s], two's complement
``out_valid``          1      out  the vector on ``out_i``, ``out_q`` is valid
``out_i``, ``out_q``   256    out  sample s in bits [8s+7:8s], two's complement
``pkt_in_valid``       1      in   request word valid
``pkt_in_ready``       1      out  request word taken when valid and ready
``pkt_in_last``        1      in   last word of a request
``pkt_in_data``        32     in   request word
``pkt_out_valid``      1      out  response word valid
``pkt_out_ready``      1      in   response word taken when valid and ready
``pkt_out_last``       1      out  last word of a response
``pkt_out_data``       32     out  response word
``tck``                1      in   TAP clock, 50 MHz, asynchronous to ``clk``
``tms``, ``tdi``       1      in   TAP inputs, sampled on rising ``tck``
``tdo``                1      out  TAP output, changes on falling ``tck``
``trst_n``             1      in   TAP reset, active low, asynchronous
``test_mode``          1      in   scan test, static during a test session
``scan_en``            1      in   scan shift enable
``scan_clk0`` to 3     1      in   shift and capture clock of phase group 0 to 3
``scan_in``            4      in   top-level scan chain inputs
``scan_out``           4      out  top-level scan chain outputs
=====================  =====  ===  ===========================================

The sample interface has no backpressure. Every cycle with ``in_valid`` high
delivers one vector, and cycles with ``in_valid`` low are ignored along with
their data. They do not advance the filters' history, the moments or the block
count.

Latency
~~~~~~~

A vector sampled at rising edge e of ``clk`` appears on ``out_*`` with
``out_valid`` after edge e+9, so a testbench that samples on rising edges sees
it at edge e+10. The latency is the same for every sample and every vector,
across gaps and across coefficient commits. ``out_valid`` is low in every other
cycle, and the output data is then undefined.

Packets
-------

Both streams use the usual valid/ready handshake. A word moves on a rising edge
at which valid and ready are both high. A sender must hold a word until it is
taken. The block may hold ``pkt_in_ready`` low at any time, and it does so in
reset and while a response is pending, so exactly one request is in flight. A
response is pending until the host has taken its last word, so no word of the
next request is taken before that. A testbench must not assume a word rate.

Request header
~~~~~~~~~~~~~~

=======  ====================================================
bits     meaning
=======  ====================================================
[31:28]  opcode, 1 READ, 2 WRITE
[27:24]  0
[23:16]  count, 1 to 255 words
[15:8]   0
[7:0]    first register address, incremented word by word,
         addresses past 0xFF are unmapped
=======  ====================================================

A WRITE is the header followed by count data words, with ``pkt_in_last`` on the
final data word. A READ is the header alone, with ``pkt_in_last`` on it.

Response
~~~~~~~~

The response header has the opcode of the request in [31:28], the status in
[27:24], the count in [23:16] and the address in [7:0]. Bits [15:8] are 0.
Responses come in request order.

======  ============  ===============================================================
status  name          condition and outcome
======  ============  ===============================================================
0       OK            the request acted in full
1       bad opcode    opcode other than 1 or 2, words up to ``pkt_in_last`` are discarded
2       bad length    count 0, or ``pkt_in_last`` early or late, data words within
                      the count are written, the one with an early ``pkt_in_last``
                      included, and words past the count are discarded
3       bad address   some word of the range is unmapped, or read-only for a WRITE,
                      those words read 0 or are ignored and the rest act
======  ============  ===============================================================

Where several conditions hold, the lowest status is reported.

A READ with status 0 or 3 returns the header and then count data words, with
``pkt_out_last`` on the final word. Every other response is the header alone,
with ``pkt_out_last`` on it. Any status other than 0 sets FLAGS bit 7.

Registers
---------

Registers are 32-bit words at word addresses. Unused bits read 0 and ignore
writes.

===========  ================  ======  ============  ================================
address      name              access  reset         content
===========  ================  ======  ============  ================================
0x00         ID                RO      0x1C1A0001    same as the TAP IDCODE
0x01         CTRL              RW      0x00007F01    [0] adapt_en, [1] manual, [2] narrow_fit,
                                                     [14:8] L-1
0x02         COMMIT            WO      (reads 0)     write bit 0 = 1 to commit the manual set
0x03         STATUS            RO      0             [0] solver busy, [1] set pending,
                                                     [2] window full seen, sticky
                                                     until a core reset
0x04         FLAGS             RW1C    0             sticky flags, table below
0x05         BLOCK_COUNT       RO      0             block ends since reset
0x06         SOLVE_COUNT       RO      0             solves that produced a set
0x07         COMMIT_COUNT      RO      0             commits since reset
0x08         COMMIT_BLOCK      RO      0             block whose first vector first used
                                                     the active set
0x10 - 0x18  MANUAL_COEF[0:8]  RW      reset set     manual set, 12 bits, read sign-extended
0x20 - 0x28  ACTIVE_COEF[0:8]  RO      reset set     set in force, read sign-extended
0x30         GAIN              RO      solver        gain word of the last solve
0x31         PHASE             RO      solver        phase word of the last solve
0x32         SKEW              RO      0             half-skew table index, signed
0x40 - 0x48  MOMENT[0:8]       RO      0             window totals of the last full window
===========  ================  ======  ============  ================================

Coefficient index i is the same in every set: 0 to 3 are cI[0] to cI[3], 4 to 7
are cQ[0] to cQ[3], and 8 is the cross coefficient cX. The reset set is
cI = cQ = (-64, 576, 576, -64), cX = 0. MOMENT index i is I², Q², then I·Q at
lags -3 to +3. The reset values of GAIN and PHASE and the meaning of the solver
words are given in the solver note.

The window length L is CTRL[14:8] + 1, from 1 to 128 blocks. With adapt_en set
and manual clear, solved sets are committed. In manual mode, or with adapt_en
clear, the solver still runs on every full window and updates SOLVE_COUNT, FLAGS,
GAIN, PHASE, SKEW and MOMENT, but its sets are never committed. The mode at the
end of a solve decides whether its set is committed. A set that is already
pending is committed even if manual is set or adapt_en is cleared before its
commit vector. COMMIT commits the manual set in any mode.

CTRL[2], ``narrow_fit``, selects the weights of the skew fit (release 1.1 on).
Clear, the fit uses the weights for a flat spectrum over 0.8 of the sample rate,
as in release 1.0. Set, it uses the weights for a flat spectrum over 0.6 of the
sample rate. The significance threshold is the same for both (``solver.rst``).
The field changes only the skew estimate and what follows from it, never the
window, the gain or the phase.

FLAGS
~~~~~

===  =======================================================
bit  raised when
===  =======================================================
0    zero power (a power total is 0 or negative)
1    zero divisor (for example 1 - ρ² = 0 for a DC input)
2    negative square-root argument
3    skew beyond the table
4    coefficient beyond its 12-bit word
5    skew held, its estimate not significant
6    solve abandoned by a new window
7    packet error, a response with status other than 0
===  =======================================================

Bits 0 to 5 are taken from the solver when it finishes. With any of bits 0 to 4
the last good set stays in force and no set is committed. Bit 5 comes with a set
that keeps the previous skew. Writing 1 to a bit clears it.

Block and commit timing
-----------------------

The top counts valid vectors from the end of a core reset. Block b holds vectors
256b to 256b+255, and its block end is the capture of vector 256b+255.
BLOCK_COUNT counts block ends.

Window length
~~~~~~~~~~~~~

The L in CTRL is sampled at every block end and travels to the slices with that
vector. When it differs from the slices' current L, every slice clears its window
sums and fill counter at that block end and starts the new window with the block
just closed. A CTRL write takes effect at a block end when its data word is
taken at least two ``clk`` edges before the capture of the block's last vector,
and otherwise at the next block end. The reference cases keep 64 cycles of
margin.

A slice sends its window sums only when the window is full, and MOMENT, STATUS[2]
and the solver see only full windows. A window is full when it holds L records.
After a reset, the first block end writes the first record. After an L change or
an MBIST run, the block end that starts the window writes its first record, so
the window is full at the (L-1)th block end after that one.

Fit weights
~~~~~~~~~~~

``narrow_fit`` is sampled on the same edge as L, at every block end, and the
solve of the window that ends at that block end uses the sampled value for its
whole run. A CTRL write takes effect at a block end when its data word is taken
at least two ``clk`` edges before the capture of the block's last vector, and
otherwise at the next block end. The window reaches the solver a few cycles
after its block end and the solve ends within 180 cycles, before the next block
end, so a
write while the solver is busy never changes the running solve and takes effect
at the next block end. A change of ``narrow_fit`` neither clears nor restarts the
window: the next full window is solved with the new weights. A core reset clears
the field and its sampled copy.

Solved sets
~~~~~~~~~~~

The window that ends with block b reaches the solver a few cycles after the
block end. The solver finishes within 180 cycles, and a set it produces is
broadcast and then committed with the first vector of block b+2. The set is
in force for every output sample of that vector, taps and cross coefficient
alike, and the outputs of the vector before use the old set entirely.
ACTIVE_COEF, COMMIT_COUNT and COMMIT_BLOCK change when the commit vector is
captured. Until then STATUS[1] is set.

The hardware commits a pending set with the first vector of the first block that
starts after the broadcast has finished. This gives block b+2 as long as block
b+1 starts within a few cycles of the end of block b. A stream that pauses for
168 cycles or more right after a block end (159 when the skew is held) lets the
set reach block b+1 instead, and a pause of 167 cycles (158) does not. The
reference cases avoid such pauses.

Manual sets
~~~~~~~~~~~

A write of 1 to COMMIT takes a snapshot of MANUAL_COEF, broadcasts it, and
commits it with the first vector of the first block that starts after the
broadcast has finished. A COMMIT whose data word is taken at least 11 ``clk``
edges before the edge that captures a block's first vector is committed with
that vector, and one taken 10 edges before is not. A set committed before
traffic is used from vector 0, and its COMMIT_BLOCK is 0. The reference cases
write COMMIT at least 160 cycles before the block start.

Concurrent requests
-------------------

Requests that meet on one register or resource resolve as follows.

=================================================  ===========================================
situation                                          outcome
=================================================  ===========================================
READ in the cycle of a hardware update             the old value, the next cycle reads the new
                                                   one
multi-word READ of MOMENT while a window arrives   words are read on successive cycles and can
                                                   mix two windows, so read MOMENT at least 250
                                                   cycles after a block end
MANUAL_COEF write after COMMIT, before the commit  MANUAL_COEF changes, the set in flight keeps
                                                   the snapshot taken at COMMIT
COMMIT while a set is pending                      the new set replaces the pending one
solved set while a set is pending                  the newer set replaces the pending one
COMMIT and a solved set in the same cycle          the manual set is sent, the solved one is
                                                   dropped
two CTRL writes before one block end               the last one is sampled at the block end
CTRL write close to a block end                    at that block end if its data word is
                                                   taken at least two edges before the
                                                   capture of the block's last vector,
                                                   otherwise at the next
narrow_fit written while the solver is busy        the running solve keeps the weights sampled
                                                   at its block end, the next solve uses the
                                                   new ones
narrow_fit written in the first cycle after a      accepted like any write, sampled at the
core reset                                         first block end after it
FLAGS write in the cycle a flag is raised          the raised flag stays set
back-to-back requests to one register              served in order, a READ after a WRITE
                                                   returns the written value
WRITE to a read-only word                          ignored, status 3
new window while the solver is busy                the solve is abandoned and restarts on the
                                                   new totals, FLAGS bit 6
MBIST select while vectors flow                    outputs and block counting go on, the
                                                   window is held empty and no solve starts
=================================================  ===========================================

A window reaches the solver at most once a block, at least 256 cycles apart,
and the solver finishes in 180 cycles, so a solve is never abandoned in normal
operation.

Resets
------

The core reset and the TAP reset are independent. Either can be asserted while
the other domain runs.

Core reset
~~~~~~~~~~

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, then reaches the top's logic and, through one more register, every
slice on the same cycle. In test mode the synchronizer is bypassed. The input
capture takes no vector until the slices are out of reset: counting the first
rising edge at which ``rst_n`` is high as edge 1, the first vector that can be
taken is the one sampled at edge 5. Vectors offered earlier are dropped.

A core reset:

- clears every pipeline valid, so vectors in flight never appear on ``out_*``
- holds ``out_valid`` and ``pkt_out_valid`` low from the assertion on, so no
  vector moves until the reset has ended and no response word until a new
  request is answered
- clears the halo and the filters' history, so the stream restarts from zero
  samples
- clears the block accumulators, the window sums, the fill counters, the ring
  pointer and the block count
- loads the reset set into the active and manual sets and every register of the
  map with its reset value, and aborts a solve or broadcast in progress
- holds ``pkt_in_ready`` low and drops a packet in progress
- leaves the TAP, its instruction and MBIST_CTRL alone

``out_valid``, ``pkt_out_valid`` and ``pkt_in_ready`` fall with ``rst_n``, not at
a clock edge ("Integration notes", section "Resets"). A core reset aborts a
running BIST. While MBIST_CTRL holds select and start, the BIST runs again from
its start once the reset has ended.

The first packet word can be offered in the first cycle after the release. It
is taken once ``pkt_in_ready`` rises, a few cycles later.

TAP reset
~~~~~~~~~

``trst_n`` low, or five ``tck`` cycles with ``tms`` high, puts the TAP in
Test-Logic-Reset. The instruction becomes IDCODE and MBIST_CTRL is cleared, so a
running BIST aborts and its done and fail flags clear. MBIST_CTRL is cleared on
the falling ``tck`` edge in Test-Logic-Reset, and at once by ``trst_n``. The
data path, the registers, the window and the packet interface are not touched,
and a BIST that was not running leaves nothing to undo.

TAP and MBIST
-------------

The instruction register has 4 bits and captures 0001.

=====  ============  ===============  ======================================
code   instruction   data register    content
=====  ============  ===============  ======================================
0x0    EXTEST        BYPASS, 1 bit    no boundary register in this block
0x1    IDCODE        32 bits          0x1C1A0001, selected after reset
0x2    SAMPLE        BYPASS, 1 bit
0x8    MBIST_CTRL    2 bits           [0] select, [1] start
0x9    MBIST_STATUS  17 bits          [0] done, [16:1] fail flags
0xF    BYPASS        1 bit
other  BYPASS        1 bit
=====  ============  ===============  ======================================

Fail flag bit 1 + 2k + m belongs to SRAM m of slice k. The sequence is: shift
MBIST_CTRL with 01 to select, then 11 to start, poll MBIST_STATUS until done,
read the fail flags, and shift MBIST_CTRL with 00. The TAP samples the fail
flags on the same ``tck`` edges as done, and a capture with done at 1 reads the
final flags of that run, also when a core reset comes between the sample and
the capture. Clearing start clears done and the flags.

A BIST runs for exactly 2,951 ``clk`` cycles in the slice, counted from the
edge that takes the start bit at the slice's pin to the edge that raises done:

===========================================================================  ======
part                                                                         cycles
===========================================================================  ======
start registers in the slice and the engine, one idle cycle                  3
March C-, ten operations a word                                              640
decoder test, three operations for each of 384 address and bit pairs, twice  2,304
drain to done                                                                4
===========================================================================  ======

The start bit reaches the slices four ``clk`` cycles after MBIST_CTRL is
updated, and done reaches MBIST_STATUS through one ``clk`` register and the two
``tck`` flops of its synchroniser. A testbench can therefore predict when done
is seen to within about two ``tck`` cycles. Because done is the AND of the
eight slices, only a slice that runs long shows in the timing.

While select is high the moment logic stays off the SRAMs, the window sums and
fill counters are held at zero and no window is sent. Samples keep flowing and
the block accumulation goes on. The first block end after select has fallen
starts a new window and writes its first record, so the window is full at the
(L-1)th block end after that one.

Slice ports
-----------

``iqc_slice`` corrects samples 4k to 4k+3 of every vector in slice k. Every
output is driven by a register, and every input other than the clock, the
static test inputs and the scan inputs goes to a register first.

====================  =====  ===  =================================================================
port                  width  dir  meaning
====================  =====  ===  =================================================================
``clk``               1      in   core clock, or the group's scan clock in test mode
``rst_n``             1      in   synchronous reset, active low
``smp_valid``         1      in   samples valid
``smp_i``, ``smp_q``  49     in   7 samples, p = 0 to 6 is sample 4k-3+p, bits [7p+6:7p]
``cor_valid``         1      out  corrected samples valid, 6 cycles after ``smp_valid``
``cor_i``, ``cor_q``  32     out  lane j (sample 4k+j) in bits [8j+7:8j]
``coef_valid``        1      in   shadow word valid
``coef_index``        4      in   coefficient index, 0 to 8
``coef_value``        12     in   coefficient word
``coef_commit``       1      in   shadow to active, with the first vector to use it
``coef_block_end``    1      in   with the 256th vector of a block
``coef_window``       7      in   L-1, valid with ``coef_block_end``
``mom_valid``         1      out  window sum word valid
``mom_index``         4      out  moment index, 0 to 8
``mom_data``          32     out  window sum, sign-extended from 29 bits
``bist_mode``         1      in   MBIST select, static during a BIST
``bist_start``        1      in   BIST runs while high, low clears done and fails
``bist_done``         1      out  BIST finished
``bist_fail``         2      out  one flag per SRAM
``test_mode``         1      in   scan test
``scan_en``           1      in   scan shift enable
``scan_in``           4      in   slice scan chain inputs
``scan_out``          4      out  slice scan chain outputs, tied to 0 until the chains are stitched
====================  =====  ===  =================================================================

Slice 0 takes samples -3 to -1 of its first vector from samples 29 to 31 of the
previous valid vector, which the top holds and a core reset clears.
``coef_commit``, ``coef_block_end`` and ``coef_window`` arrive on the same cycle
as the ``smp_valid`` of the vector they belong to. A block end with a full window
sends the nine words with index 0 to 8 on consecutive cycles, on the same cycle
in every slice.

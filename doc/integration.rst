Integration notes
=================

Carpo-IQC is delivered as one hardened block, ``carpo_iqc``, which contains eight
copies of the hardened slice ``iqc_slice``. The chip holds two blocks, one per
polarization. This note lists what the DSP's top level and test teams receive and
what they must provide.

Hand-off views
--------------

The views are built from a clean checkout by ``make handoff`` into
``build/handoff`` and never committed, because each follows from the RTL and
the layout scripts. ``SHA256SUMS`` lists every file with its hash. The slice's
views come with them, since the top's netlist and SPEF name ``iqc_slice`` as a
module.

==================================  ===============================================
view                                contents
==================================  ===============================================
``carpo_iqc.gds``                   merged layout, slices included; the SRAMs are
                                    the kit's empty abstracts
``carpo_iqc.lef``                   block abstract, signal pins on M5 (north) and M6
                                    (west), supply pins on M9 at the bumps
``carpo_iqc_<corner>.lib``          timing model at slow, typical and fast, each
                                    written in a session of its own, without the
                                    inputs' driving cell
``carpo_iqc.v``                     final netlist, with ``iqc_slice`` as a module
``carpo_iqc_<corner>.spef``         parasitics of the top at SS, TT and FF
``carpo_iqc_<mode>.sdc``            constraints of ``func``, ``shift``, ``capture``
                                    and ``mbist``, with the port budgets resolved
``carpo_iqc_pin_order.csv``         the north-edge bit-plane order, west to east
``carpo_iqc_scan_chains.txt``       chain trace of the final netlists: lengths,
                                    polarity, lockups and the slice segments
``carpo_iqc_test.rst``              chains, capture pulse order, BIST procedure
``iqc_slice.*``                     the same set for the slice
==================================  ===============================================

Clocks and modes
----------------

The block needs ``clk`` at 1.125 GHz, ``tck`` up to 50 MHz and, in test, the four
scan clocks ``scan_clk0`` to ``scan_clk3`` at 250 MHz with ``scan_clkN`` rising at
N ns. ``test_mode`` and ``scan_en`` are static within a test session, and
``test_mode`` changes only with every clock stopped. In ``func`` and ``mbist`` the
scan clocks may float low. In ``shift`` and ``capture`` ``clk`` is not used.

Reset
-----

``rst_n`` may be asserted at any time, without a clock. Its release is synchronised
inside the block, so it needs no timing at the chip level. ``in_valid`` may stay
high through a reset. The first vector taken after reset is counted as vector 0 of
block 0. ``trst_n`` resets the TAP alone.

Sample interface
----------------

Samples arrive 400 ps after the clock at the pins and outputs must be taken 360 ps
before the next edge, both on the north edge. The latency is 10 cycles for every
sample. The pins follow ``pin_order.csv``, which the sample channel's owner and the
equalizer's owner use for their own pin placement.

Test
----

Each of the four top-level chains runs from ``scan_in[c]`` through the top's own
chain and through chain c of slices 0 to 7 to ``scan_out[c]``. ``scan_in`` is
launched and ``scan_out`` captured by the tester 1 ns inside the 4 ns period,
``scan_out`` against ``scan_clk3``. In ``capture`` the scan clocks must pulse in
group order 0 to 3, as in shift. ATPG must model the staggered capture: a group
takes the new values of the groups that pulsed before it.

MBIST runs through the TAP. The sequence is:

1. Shift IDCODE and compare it with 0x1C1A0001.
2. Load MBIST_CTRL and write select = 1, start = 0. Wait 10 ``tck`` cycles.
3. Write select = 1, start = 1.
4. Load MBIST_STATUS and shift it until done reads 1.
5. Read the sixteen fail flags in the same shift. Bit 1 + 2k + m is SRAM m of
   slice k.
6. Write MBIST_CTRL to zero to return to functional mode. The moment window
   restarts from empty at the next block end.

Power
-----

The supply bumps sit on a 50 um grid at (25 + 50i, 25 + 50j) um from the die's
south-west corner, VDD where i + j is even and VSS where it is odd, each feeding
the M9 mesh under a 16 um pad. The block's static IR drop within its own grid is
held to 1.85% of 0.70 V at the typical corner, and each slice's to 0.3%.

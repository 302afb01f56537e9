Top routing and its timing closure
==================================

The top was taken from its placement through the group trees, repair,
global and detailed routing and the GDS merge (``make final-top``), and each
layout was judged by sign-off's timing checks alone (``signoff run
signoff/carpo_iqc.toml --only slack,electrical,clocks``) before the whole run.
The slices are the routed slice's views, one corner a session. The whole
flow from the top's netlist to its GDS takes 3 to 6 minutes on eight
threads, so every fix below went through a complete layout.

First layout
------------

The first routed top (commit ``4cc0555`` with the route targets) failed
three groups of checks::

   fail setup/func/SS: -0.045375 ns, u_slice3/mom_data[0] to u_moment_sum.pair_sum[62]$_DFF_P_/D; 100 of 13511 endpoints miss
   fail setup/shift/SS: -0.021232 ns, u_slice7/mom_data[0] to u_moment_sum.pair_sum[126]$_DFF_P_/D; 5 of 13522 endpoints miss
   fail removal/shift/SS: -0.094901 ns, rst_n to u_reset_sync.u_stage2/SETN; 2 of 2 endpoints miss

- The slice's moment word leaves its pin 455 ps after the clock at SS, crosses
  up to 300 um of the south band and enters a 32-bit add in the same cycle.
  The words are now registered beside the slices before the first pair add
  (``iqc_moment_sum``, 256 flops). The solve starts one cycle later and the
  bench passes unchanged.
- In test mode the reset synchroniser's stages are bypassed, so their release
  against ``scan_clk0`` is never observed. The test modes cut it, and an
  assertion in ``iqc_reset_sync`` holds that the output follows ``rst_n``
  whenever ``test_mode`` is high.
- The flow's constraints timed ``test_mode`` and ``scan_en`` from
  ``scan_clk0`` into groups 1 to 3 (-1.05 ns at ``u_slice3/test_mode``). The
  flow now bounds both to 2 ns without a clock, since the tester changes them
  only with the scan clocks stopped, and has no gating check at the group
  muxes.

Lockups and reset
-----------------

The second round read -35 ps at SS in ``func`` from ``u_lockup_c1_g2`` into
``u_slice4/scan_in[1]``, and -14 to -19 ps of hold in ``shift`` and
``capture`` from ``rst_n`` into ``u_reset_pipe.top_rst_n``.

- The tree builder had clocked the lockups with the top's registers, 240 ps
  after the slices' clock pins. In ``func`` the latch path into the next
  slice is a half cycle, and the slice view keeps its scan arcs. The tree
  hook now hangs each lockup on its launching slice's clock net and removes
  the clock buffers left without a load.
- The flow never timed ``rst_n`` against ``scan_clk0``. Putting it among the
  test inputs there clashed with its one-period bound (-1.24 ns at
  ``pkt_in_ready``) and grew hold chains that broke that bound in ``func``
  (-126 ps). The flow now keeps the bound and gives ``rst_n`` only the early
  end of its test budget, so that hold repair sees it.
- The balance hook now brings every group to the latest group's slice
  arrival; group 0 had been the reference and ended 100 ps early once.

Input hold
----------

What remained was hold at FF on the packet inputs::

   fail hold/func/FF: -0.003449 ns, pkt_in_data[0] to u_packet.slot_data[0]$_DFFE_PP_/D; 4 of 14045 endpoints miss

The port budgets count from the register nearest the trees' mean arrival.
The flow picks it on estimated clock wires, and sign-off's pick on the routed
trees (``u_moment_sum.totals[101]``, 396 ps early at FF) launched the inputs
about 40 ps earlier than the flow's. Three tries did not reach these paths:

- a hold margin of 35 ps instead of 15 everywhere, which took 11,370 hold
  buffers and left -3.4 ps,
- a second hold repair after global routing on re-read constraints, which left
  a routing knot at ``out_q[234]`` on the north edge that routing its nets
  again did not open,
- a hold repair after detailed routing on the router's own extraction, whose
  second routing pass left 11 violations and nine port nets open.

The flow now gives the sample and packet inputs an early budget of -40 ps
(flow constraints only). That left ``pkt_in_valid`` into
``u_packet.slot_valid`` at -4.8 ps, because hold repair will not spend the
43 ps of setup through the shared port buffer. A scripted step after global
routing (``flow/eco_hold_top.tcl``) puts one BUFx2 at the flop's D pin, where
setup has 80 ps, with every other cell locked.

Results
-------

Worst slack that sign-off's timing checks read, in ps, on each layout
(``build/carpo_iqc/so_timing*``), with the number of failing endpoints.

=====  ======================================  ===================  ==================
round  change before the layout                worst failing item   result
=====  ======================================  ===================  ==================
1      first routed top                        setup func SS -45.4  FAIL, 100 ends;
                                                                    removal shift -94.9
2      moment capture stage, rst_n timed on    setup func SS -283   FAIL (flow chased a
       scan_clk0 in the flow                                        -1.24 ns artefact)
3      rst_n bound restored, synchroniser cut  setup func SS -34.7  FAIL, 4 ends; hold
       in test modes, balance to latest group                       shift FF -18.1
4      lockups on slice clock nets, rst_n      hold func FF -2.9    FAIL, 7 ends
       early test budget in the flow
5      hold margin 35 ps                       hold func FF -3.4    FAIL, 4 ends
6      input early budget -40 ps in the flow   hold func FF -4.8    FAIL, 1 end
7      delay buffer at u_packet.slot_valid     none                 PASS, 84 of 84
8      slice 0 scan entry gate (``runs/012``)  none                 PASS, 84 of 84;
                                                                    hold +10.8 at FF
=====  ======================================  ===================  ==================

The last layout (round 8, commit ``a1259f4``) has 3, 1 and 1 delay buffers at
the roots of groups 1 to 3, the slices' clock pins between 507 and 532 ps at
SS, 3,359 hold buffers from the tree stage and 4,012 from global routing, 100
edges over capacity after global routing and no violation after detailed
routing, and top chains of 1,618 to 1,619 flops. Its setup slack of 0 ps is
time borrowed through a lockup latch.

Not checked here
----------------

- These rounds judged timing alone. The whole sign-off run of the final
  layout is ``runs/012``.
- The ECO's pin list is fixed in the script and holds for this layout; a
  changed netlist needs the list read again from sign-off's hold report.

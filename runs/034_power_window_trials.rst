034 Power on the full-scale stream, and three trials against the goal
=====================================================================

The functional ``[power]`` tables of both levels now average over the bench's
stream window (``stream_from_ns`` to ``stream_to_ns``), not over the whole
workload run with its resets, configuration, idle cycles and register reads.
We measured the slice of release 1.4's layout on that window, and then tried
three changes of the slice's flow against the block's power goal of 97.8 mW
at 1.125 GHz (103.0 mW at 1.2 GHz). Each trial laid the slice out again from
the saved placement in a clone of ``bf8e135`` and was judged by sign-off's
``power`` alone at 889 ps.

On the window
-------------

The 889 ps workload run streams from 209.4 to 1,133.0 ns of its 1,558 ns,
the 833 ps run from 202.8 to 1,068.3 ns of 1,466.5. The slice's power rose from
9.419 mW over the whole run (``runs/033``) to 12.615 mW over the stream, and
its IR drop to 1.13 mV::

   note: activity is counted from 202.8 to 1068.3 ns of the run's 1466.5
   iqc_slice       power_mw=12.6149  clock 1.304  sequential 4.302  combinational 6.187  macro 0.822
   iqc_slice_1200  power_mw=13.4056

Eight slices alone thus draw 100.9 mW at 1.125 GHz, over the block's goal
before the top's own logic is counted. Of the slice's power, 4.30 mW is in
its 2,653 scan flops, whose data changes on nearly every edge of a full-scale
stream, 6.19 mW in logic, most of it in the four FIR lanes and the moment
accumulators, and 1.30 mW in its clock tree of 167 buffers and the gates.

Trials
------

===  ===================================================  ===========  =======  =====================================
run  change in the slice's flow                           slice power  change   what it did
===  ===================================================  ===========  =======  =====================================
ref  release 1.4's layout                                 12.615 mW    -        23,757 cells
1    ``repair_timing -recover_power 100 -setup_margin     12.547 mW    -0.5%    8,832 cells resized, 7,254 of them
     20`` after the tree's timing repair                                        to another threshold, 415 down
2    sink clusters of 30 and 80 um in the tree, against   12.534 mW    -0.6%    164 clock buffers against 167
     the builder's defaults
3    setup repair margin of 5 ps after the tree and at    12.481 mW    -1.1%    23,614 cells
     global routing, against 20 ps
===  ===================================================  ===========  =======  =====================================

Trial 1 first failed its hold ECO on three routing violations after one delay
cell; with the ECO's margin at its floor of 5 ps it needed no edit, and power
was read from that layout. Each trial changed only what it names, and none
came near the 23% that the goal asks of the slice. The power is in flops and
logic that switch with the data on every cycle of a full-scale stream, which
sizing, thresholds and the tree's shape do not change, so the goal cannot be
met by the layout. Release 1.4 keeps the reference layout, and both grades'
power goals stand in ``signoff/pending`` with their figures.

Not checked in the trials: timing, the other checks and the top; the trials'
layouts were not kept.

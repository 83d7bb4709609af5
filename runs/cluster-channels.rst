Stream wires through the channels
=================================

The whole cluster run ``signoff-cluster-open`` left 87 pins over the slew
limit of 0.32 ns at SS, all on stream wires that crossed a lower-row
engine in one unbuffered M7 piece of about 240 um::

    fail slew/func/SS: 87 pins over; worst ... 0.487 ns (at most 0.32)

No cell can stand over an engine, so no setting of that route could cut
the piece. The floorplan now carries the 516 stream nets up the lower
row's three inner channels, with the pins grouped under them and three
bands of repeaters in each channel (the specification, Floorplan, Stream
channels). The outline, the engine placement and the channel width are
unchanged.

Change
------

* Pins: the stream ports are split in bus order into three groups of 172,
  one a channel, on M5 and M7 within 6 um of the channel, two tracks apart.
* Rows: the short rows of the channels are dropped but for the nine bands
  of 16 rows, at 80, 160 and 236 um (``flow/cluster/tapcells.tcl``).
* Climbs: after the port buffers, each stream net gets an INVx4 in each
  band, in pin order across the band, and its port cell becomes an INVx4
  under its pin, so that the four inverters keep the polarity
  (``flow/cluster/stream_repeaters.tcl``). The cells and the nets between
  them are dont-touch in every stage and fixed after placement, and the
  bands are fenced.
* Layers: stream nets route on M5 to M7.
* Report: ``write_stream_pieces`` lists each stream net's length and the
  worst slew at its loads, at global route and on the routed database, and
  fails where a piece of a climb is longer than 120 um. It stopped the flow
  once, on a spine piece of 122.4 um beyond the last band, which the first
  version also counted. Spine pieces are left to the repairs, which hold
  them to the slew limit, and are only reported.

Two faults were found on the way and fixed before the run below.

* The repair stages do not see the slew of nets that case analysis holds
  constant, and sign-off judges those in both modes. The first routed
  layout (run ``cluster-channels-v1``) failed slew on three pins of one such
  net, behind ``test_mode``, 0.351 ns at ``_13734_/A``, which the flow read
  as 76 ps. The clock-tree and global-route repairs now run a limits-only
  repair with ``scan_en`` and ``test_mode`` freed, and the final stage
  reports limits that way too.
* A first fence let legalization after the tree move 437 climb repeaters
  into other bands, and a repair put a buffer between two climbs, since a
  session's dont-touch marks are not saved in the database. The climbs are
  now fixed after placement, and every stage marks them again.

Result
------

==============================  ======================  ======================  ======================
Figure                          ``signoff-cluster``     ``cluster-channels``    ``cluster-channels``
                                ``-open`` (before)      ``-v1``                 (after)
==============================  ======================  ======================  ======================
Slew pins over 0.32 ns at SS    87, worst 0.487 ns      3, worst 0.351 ns       0
Setup, worst of both modes      +0.057 ns               +0.039 ns               +0.0146 ns
Hold, worst of both modes       +0.0073 ns              +0.0156 ns              +0.0284 ns
Output hold on the APB bus      +0.0073 ns                                      +0.0465 ns
Port skew                       20.9 ps                                         19.6 ps
Longest stream piece            about 240 um            119.1 um at global      109.0 um routed
                                                        route
Top cells (final stage)         28,460                  32,918                  37,493
==============================  ======================  ======================  ======================

The last two columns come from ``signoff run --only slack,electrical,clocks``
on the routed layout, the first from the whole run. In the run after the
change all three items pass. The run before it, with the top's hold margin
still at 15 ps, passed too (setup +0.052 ns, hold +0.0145 ns), and its
electrical item reported that nothing fell under the pending slew row,
which was removed. Flat timing then missed hold by 1.1 ps on two stream
inputs, and the margin went to 30 ps (``runs/flat-timing.rst``). That margin
cost 5,500 hold cells and 38 ps of setup, which the worst path, from
``res_ready`` to the result FIFO, still meets.

Stream figures of the run, from the flow's reports:

===================================================  =====================================
Figure                                               Value
===================================================  =====================================
Global route overflow                                1 track on 1 gcell edge, none short
Longest climb piece at global route                  115.1 um, 100 ps
Longest climb piece routed                           109.0 um, 104 ps
Longest stream piece in the spine, routed            122.4 um, 133 ps, from a band to a
                                                     hold cell
Worst slew in a stream chain, routed                 276 ps, a hold cell driving three
                                                     load registers in the spine
Nets through each channel at 120 um                  172, 174 (with ``clk`` and ``rst_n``)
                                                     and 172, of about 390 free tracks
Worst stream-port setup (sign-off, SS)               +0.0146 ns, ``res_ready`` to the
                                                     result FIFO
Worst stream-output setup (sign-off, SS)             +0.150 ns, ``res_data[84]``
Engine clock balance, at the tree and final          70.7 ps and 59.4 ps (bound 80 ps)
===================================================  =====================================

The load registers stand above the west and middle mouths (x from 200 to
600 um) and the result FIFO's output registers above the middle and east
ones (x from 500 to 900 um). ``runs/cluster-route.png`` shows M5 and M7
of the routed cluster, with the climbs in the three channels and the bands
across them, and ``runs/cluster-channel.png`` the middle channel close up.

What was not run
----------------

The whole sign-off run of this layout is recorded in
``runs/signoff-cluster.rst``. Crosstalk noise on ``rst_n``, which has stream
neighbours one track away for 30 um in the middle channel, is analysed by
neither the flow nor sign-off (the specification's review, case C7).

Flat timing across both levels
==============================

``make check-flat-timing`` links the cluster's netlist with the engine's
netlist in each of the eight instances, reads each engine's SPEF by its
instance path and the top's SPEF, and times the whole at one corner in
each session, for both modes. Both netlists and all parasitics come from
the levels' sign-off runs where those hold the current layouts. The four
sessions take about a minute in all.

==========================================  ===========  ===========
Figure                                      func         shift
==========================================  ===========  ===========
Setup, worst, SS                            +0.0315 ns   +0.341 ns
Hold, worst, SS                             +0.0232 ns   +0.0232 ns
Hold, worst, FF                             +0.0086 ns   +0.0086 ns
Into the engines, setup SS / hold FF        +0.217 /     +8.967 /
                                            +0.081 ns    +0.081 ns
Out of the engines, setup SS / hold FF      +0.084 /     +8.834 /
                                            +0.079 ns    +0.079 ns
Scan pins, setup SS / hold FF               excepted /   +1.659 /
                                            +0.033 ns    +0.033 ns
Drivers with a load and no parasitics       0            0
==========================================  ===========  ===========

These are the figures of run ``flat-channels``, on the engine of
``signoff-engine-pass`` and the cluster with its streams in the channels
(``runs/cluster-channels.rst``), with the cluster's netlist and SPEF from
its sign-off timing run on that layout. The core skew of ``clk`` over the
registers of both levels is 71.0 ps at SS and 82.7 ps at FF (limit
100 ps).

Port delays and the reference register
--------------------------------------

The constraints place every port delay at the clock arrival of one
register, the one whose arrival lies nearest the clock's mean over all
registers of the session. Sign-off times the cluster with the engines as
blocks, so it picks among the top's own registers. The flat session sees
the engines' registers as well and picks among all of them. The two picks
differ, and so does their arrival. On the layout with the streams in the
channels and a hold margin of 15 ps, the flat session picked
``u_engine2/u_read_registers.neighbour_q[29]``, whose early arrival at FF
was 424.1 ps, where sign-off picked ``u_result_fifo.g_store[1].data[109]``
at 447.0 ps. Every input port's data therefore left 23 ps earlier in the
flat session, and two stream inputs missed hold by 1.1 ps and 0.9 ps
(``ld_data[8]`` and ``ld_data[232]`` into ``u_stream_in``), which sign-off
passed by more than 14.5 ps. The earlier miss of 0.1 ps on
``apb_rdata[7]``, in run ``flat-freeze``, had the same cause for ``pclk``,
whose reference arrival read 7.5 ps apart.

The top's hold repair now keeps 30 ps in hand, which covers the 23 ps and
the 4 to 6 ps that sign-off's notes give between a block alone and flat.
With it every hold check passes in both modes at FF, the worst by +8.6 ps,
and the pending row was removed. The margin holds for this clock tree: a
tree whose engine registers lie further from the top's would widen the
gap, and the figure above is the one to check.

The earlier run ``flat-first`` missed setup by 0.177 ns in functional
mode on the engines' first scan flops, because the cluster's exceptions
for the scan feed-throughs named engine pins, which a flat netlist does
not have. They now name the cluster's ports. The session also reads the
cluster's final stage, where it had read the stage before the routed
repair, and times one corner a session, as sign-off does.

The script now expects no timed setup path through the engines' scan pins
in functional mode. It was seen to fail on the functional constraints
with the two scan exceptions taken out (``a setup path through the
engines' scan pins is timed in the func mode``, exit 1). Slack is printed
to 0.1 ps, since the miss above printed as -0.000 at three decimals and
passed.

On the signed-off layouts, at every corner
------------------------------------------

Run ``flat-v1`` (commit 2eb99fb) read the netlists and parasitics of the
two whole runs of ``make-signoff-v1``, both ``SIGNOFF PASS``, and timed
each mode at SS, TT and FF in a session of its own. The typical corner
was added for this run: setup is checked at SS and TT, hold at all three,
and the check fails without a typical session (seen on the logs of the
four-session run, ``no session of mode func at the typical corner``).

=========================  ===========  ===========  ===========
Worst slack, ns            SS           TT           FF
=========================  ===========  ===========  ===========
Setup, func                +0.0315      +0.2117
Setup, shift               +0.341       +0.6125
Hold, func and shift       +0.0232      +0.0155      +0.0086
Into the engines, hold     +0.1407      +0.1021      +0.0812
Out of the engines, hold   +0.1938      +0.1237      +0.0785
Scan pins, hold            +0.0711      +0.0463      +0.0329
Core skew of clk           71.0 ps      75.8 ps      82.7 ps
=========================  ===========  ===========  ===========

Every check passes (``misses none``), and the SS and FF figures equal
those of run ``flat-channels``. Paths through an SRAM rest on its
typical-only view with a 10% derate, so they are estimates. The
project's own flat check inside ``make-signoff-v1`` (at commit 4589a6a,
before the typical corner) gave the same SS and FF figures.

The ECO'd cluster
-----------------

Run ``flat-eco-v1`` (``make eco-checks-only``, commit 4e9a461, 9 min 40 s)
timed the ECO'd cluster flat: the ECO'd engine's netlist and parasitics
from its whole run in ``make-signoff-v1`` in all eight places, and the
top's from the frozen cluster's whole run in the same build, since the
ECO'd cluster keeps the top's DEF as it was (its sign-off's frozen check).

=========================  ===========  ===========  ===========
Worst slack, ns            SS           TT           FF
=========================  ===========  ===========  ===========
Setup, func                +0.0289      +0.2116
Setup, shift               +0.341       +0.6125
Hold, func and shift       +0.0226      +0.0152      +0.0089
Into the engines, hold     +0.1418                   +0.0821
Out of the engines, hold   +0.1926                   +0.0760
Scan pins, hold            +0.0759                   +0.0366
Core skew of clk           71.9 ps      75.6 ps      82.8 ps
=========================  ===========  ===========  ===========

Every check passes (``misses none``). The worst setup path of the ECO'd
cluster is 2.6 ps nearer its limit than the frozen one's.

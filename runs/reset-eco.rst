Core reset ECO on the signed-off top
====================================

The core reset's climb, ``net960``, is routed again on its own with a
non-default rule of four times the spacing on M4 to M7, which keeps every
other wire at least two free tracks away on each side. No stream wire
moves and no shield is drawn. The plan (``make reset-eco-plan``,
``flow/cluster_reset_eco/plan.py`` on the signed-off DEF) read the middle
channel as 11.664 um wide, 182 M7 tracks, of which 19 lie under the two
M7 supply straps and 67 to 80 carry a stream climb at each height sampled.
A free track with two free tracks on each side exists at every height: 1
to 7 of them in the lower third (y = 9 to 69 um) and 20 to 33 above. The
climb's three long M7 pieces had a stream wire two tracks away on 55 to
100% of their length, and the 54 um piece at x = 535.376 um had one a
single track away over its whole length. One free lane at each height is
enough for a rule-spaced wire that jogs on M6 between lanes, so routing
alone gives the room. Moving stream wires would change their own coupling
and slew, the cluster's hardest limit, and VSS shields would need a free
track on each side of the climb, which the lower third does not have
without moving stream wires. The two long runs after the climb,
``net10844`` (88.7 um of M6 along the spine) and ``net13636`` (31.3 um of
M6, 35.7 um of M4, 38.5 um of M2), have logic nets, not stream wires,
beside them, one track away on 37 to 100% of their long pieces. With the
rule, a trial put 67 um of ``net10844`` on M2, because the load bus fills
every other M4 and M6 track of the spine, so both keep their wiring: they
had 115 and 157 mV of room at sign-off's extraction (run ``rst-noise``).
The bound on ``nets_rerouted`` is therefore 1.

The ECO
-------

``eco/reset.mk`` builds it from the signed-off top's routed database
(``build/cluster/6_3_final.odb``) into ``build/cluster-reset-eco``, so
the frozen top's RTL, scripts and database still rebuild release 1.0.1.
The layout scripts are in ``flow/cluster_reset_eco/``.

1. ``route.tcl``, a scratch session of the signed-off database: the
   named net is checked to lie on the path from ``rst_n`` to the
   synchronizer's first stage, and every other net (39,939, with 842,027
   shapes) is held, made special with its wire's shapes as special
   wires, so that the router can neither move nor reroute it. The named
   net loses its wire and takes the rule ``reset_quiet`` (spacing 96 nm
   on M4 and M5 and 128 nm on M6 and M7, the layers' own widths). The
   global route is kept out of the middle channel, and the keep-out is
   lifted for detailed routing, which routes the net on M6 and M7 with
   0 violations. The scratch database is thrown away.
2. ``splice.py`` puts the net's new wiring and the new rule into the
   signed-off DEF, and keeps every other line. It fails where the scratch
   DEF has regular wiring on any other net (seen on a list naming the
   wrong net).
3. ``final.tcl`` reads the spliced DEF and writes the database, DEF and
   netlist, with the router's DRC check (0 markers), the flow's
   extraction and timing. The written DEF differs from the signed-off one
   in the rule section and the lines of ``net960`` only.

A trial without the keep-out put 65 um of the climb on M3 over the
channel's cells, and one with twice the width on M7 left the wider wire
as a taper without the rule's spacing, since the cuts under it would
have to be as wide; both were dropped. Routing alone gave the room, so
the repeater fallback was not needed, and no cell changed.

The new climb runs on M7 at x = 539.664 um (y = 3 to 65 um), 535.952,
534.800 and 534.672 um, joined by M6 jogs, and at 541.200 um into the
spine: 240 um of M7 and 19 um of M6 against 212 and 2 um before. Beside
every piece of it, the plan read on the ECO'd DEF finds the tracks one
and two away on each side free over the whole length.

.. image:: cluster-reset-climb.png
   :width: 500
   :alt: the middle channel at y = 185 to 215 um, signed-off top on the left and ECO'd on the right, the reset in red

The picture (``make reset-eco-picture``,
``flow/cluster_reset_eco/climb_picture.py``) shows 30 um of the channel
around the worst stretch, y = 185 to 215 um, before (left) and after: the
engines light blue, the M7 supply straps dark, the other nets' M7 wires
grey and the reset red.

Sign-off and results
--------------------

Run ``signoff-cluster-reset-eco`` (``signoff run
signoff/cluster_reset_eco.toml`` at commit b25e820, which holds the ECO's
scripts and the configuration, 1 h 41 min, with the ECO'd engine's run
beside it for the first 40 minutes) passed 30 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for the new level yet. Among them:
``frozen`` passed 12 of 12 items (netlist, placement, base layers, pins,
pin order, outline, clock tree, and M8, M9 and the cuts V7 to V9 shape
for shape), with ``nets_rerouted`` = 1 and no cell added, removed,
resized or moved; the goal ``reset_eco_nets`` (at most 1) passed;
``levels`` read the ECO'd engine's ``SIGNOFF PASS`` (run
``gatesim-patience``). Setup +0.0146 ns and hold +0.0284 ns, port skew
19.6 ps, IR drop 1.44% VDD and 1.48% VSS, and 0 pins over the 0.32 ns
slew limit: the same figures as the ECO'd cluster of release 1.0.1
(``runs/signoff-cluster-reset-eco/first-run.txt``). The same command with
``--record`` (run ``signoff-cluster-reset-eco-record``, commit b88759e, 1
h 15 min alone) wrote the level's 30 figures to ``runs/signoff.csv`` and
ended ``SIGNOFF PASS cluster_reset_eco``, 30 checks passed, with the
same slacks, IR drop, skew and ``nets_rerouted``
(``runs/signoff-cluster-reset-eco/record.txt``). The new level is signed
off on this machine; the clean-checkout release run is still to come.

``make check-rst-noise`` on that run's FF parasitics, with the check's
assumptions unchanged (every neighbour switching together, FF, stiff
ramps, no timing windows), passes. Before is run ``rst-noise``, on
sign-off's parasitics of the signed-off top; the nets after the climb
have the same wiring and the same figures in both:

=============  ==============  ==============  ===========  ==============
Net            Coupling, fF    Glitch, mV      Threshold    Least room, mV
               before, after   before, after   of load, mV  before, after
=============  ==============  ==============  ===========  ==============
``net960``     24.17, 7.43     450, 155        368          -70.3, +218.9
``net958``     3.29, 3.29      166, 166        365          +187.3, +187.3
``net10844``   15.39, 15.39    279, 279        365          +114.7, +114.7
``net13636``   13.06, 13.06    249, 249        382          +139.2, +139.2
=============  ==============  ==============  ===========  ==============

The glitch is the larger of the two edges' simulated peaks, and the
room the least over both edges against the receiver's threshold for
that edge. ``net960``'s share of coupling in its capacitance fell from
63.5% to 25.6%, so the least room of the path is now ``net10844``'s,
114.7 mV. The check now also simulates the whole path at once, every
aggressor of every net switching together and the repeaters as
transistors. On the ECO'd top the peak at each receiver equals that
net's own simulation within 0.1 mV, so no glitch passes a repeater, and
the synchronizer's input sees 225.6 mV high-going and 248.9 mV
low-going, 139.1 mV inside its thresholds. This whole-path part was not
seen failing on a bad input of its own.

On the reset path itself (the flow's extraction, ``make
reset-eco-timing``) ``net960`` fell from 35.7 to 29.0 fF, the slew at
the hold buffer's input from 191 to 153 ps at SS (160 to 128 ps at FF),
and the path's slack against its 1.25 ns maximum delay rose from 722.6 to
739.3 ps at SS. No stream net moved, so their slacks and slews are
unchanged.

Own checks on the new level (``make reset-eco-checks-only``, on the
netlists and parasitics of that sign-off run and of the ECO'd engine's
run ``gatesim-patience``): flat setup +0.0289 ns at SS and +0.2116 ns at
TT, hold +0.0226, +0.0152 and +0.0089 ns at SS, TT and FF, in both
modes, no miss; core skew 82.8 ps at FF; turnaround 26 cycles; no
unknown control after a four-state reset (RTL and engine netlist); scan
shift through the 18 cluster and 2 engine chains with 0 errors; idle
ratio 8.6% (an estimate). These equal the ECO'd cluster's.

Not checked: timing windows of the aggressors, and corners other than FF
for the glitch. The top's extraction does not see the engines' own wires
under the channel's M7, as for every top wire.

Cluster closure after the first whole run
=========================================

The first whole cluster run (``runs/signoff-cluster.rst``) failed on the
VSS drop, an unlisted crossing and the engine's level verdict, and left
slew over the engines and 1.4 ps of shift-mode hold open. This record
covers the changes made for them and the trials that were rejected. The
drop figures of the trials come from the sign-off tool's own solver
(OpenROAD's) on the routed database of that run, with every engine at the
89.22 mW of its sign-off run and the kit's layer resistances, in a script
under ``build/`` that was not kept. They rest on the SRAMs' typical-only
views and are estimates.

Supply drop
-----------

The VSS figure of 2.06% came from two causes. The VSS rows began a whole
pitch from the south edge, so the tenth row fell 0.27 um beyond the die
and VSS had 180 bumps against 200 for VDD. And each bump was one
strap-wide point on its M9 strap, so all of a bump's current entered
through 1.6 um of strap, which a 10 um pad does not do.

=====================================================  ======  ======
Sources                                                VSS     VDD
=====================================================  ======  ======
As signed off: single points, VSS on nine rows          2.06%   1.99%
Single points, both supplies on ten rows                2.65%
Points along 10 um of strap, as signed off otherwise    1.66%   1.55%
Points along 10 um of strap, both on ten rows           1.45%   1.43%
=====================================================  ======  ======

The single-point figures swing by 0.6 points when the rows move by half a
pitch, which shows that the point model, not the mesh, set them. The
bumps now stand on ten rows for each supply, VDD from a quarter pitch and
VSS from three quarters, and each pad is given to sign-off as six
strap-wide points along its strap (``flow/cluster/power_sources.tcl``).
The mesh is unchanged.

Shift-mode hold
---------------

The APB outputs were loaded with 20 fF in functional mode and 10 fF in
shift mode, and the flow repairs hold in functional mode only. Hold on
the APB outputs is now judged at 10 fF in functional mode too (``set_load
-min``), so the repair covers the shift case. A check run of slack and
electrical items on the rebuilt layout (run ``cluster-try-pins2``) found
no shift-mode hold miss, and the pending row was removed.

Scan feed-throughs
------------------

The exceptions on the feed-throughs of chains 0 to 15 now name the
cluster's ports only, so that flat timing, which sees no engine pins,
applies them too. The static crossing entry added after the first run
passes (run ``cluster-try-pins2``), and its pending row was removed.

Slew and setup on the stream wires
----------------------------------

Every stream wire crosses a lower-row engine in one M7 piece of about
240 um. Sign-off's extraction writes that piece as one resistor of about
3 kOhm. The worst net carried 7.2 fF to ground and 59.8 fF of coupling,
89% of its load, nearly all to the two wires beside it, and half of it on
the far node. Upsizing the drivers (117 of them, to BUFx12f) with
sign-off's parasitics left 138 of 144 pins over the limit, so the wire
and its neighbours set the slew, not the driver.

=============================================  ===========  ==========  ========
Layout                                         Slew pins    Worst slew  Setup
                                               over, SS     (ns)        (ns)
=============================================  ===========  ==========  ========
First whole run                                154          0.515       +0.110
Rebuilt, pins two tracks apart                 144          0.516       -0.040
Rebuilt, pins four tracks apart                87           0.487       +0.057
=============================================  ===========  ==========  ========

The setup miss of the rebuilt layout was on three load-stream inputs, on
the same wires. With the pins four tracks apart fewer wires run side by
side, and setup is met. The worst wires still have a neighbour on each
side.

Three non-default rules for the 516 stream nets were tried and rejected,
because detailed routing did not close:

* width 0.16 um on M7, the width table's next step: 235,099 violations
  after the first round, most of them M7 shorts, and the run was stopped,
* double width and spacing on M7: the router kept the least width, since
  the width table lacks it, and 35,016 violations were left,
* triple spacing on M7 for the 516 nets that cross an engine: 17,585
  violations left, at the south edge under the middle of the lower row,
  where the port buffers and the pins crowd.

Wider spacing of the pins over a span of 480 um put the engines' clocks
80.0 ps off the top's at the clock-tree stage, over its bound, and was
not taken further. The remaining slew is listed in ``signoff/pending``.

The worst wire's two neighbours are other stream nets, whose port buffers
stood side by side in the rows along the south edge, so their wires
climbed on adjacent tracks although the pins are four tracks apart. A
trial that placed each port buffer under its own pin, taking turns over
the eleven rows along the south edge (run ``cluster-try-buffers``), left 72
pins over at SS with the worst at 0.495 ns, with setup +0.072 ns and hold
+0.0095 ns. The worst slew did not improve, so the change was not taken
into the flow.

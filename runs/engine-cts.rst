Engine clock tree and SRAM clock branches
=========================================

The engine's clock enters at ``clk``, passes the root gate
``u_root_gate.u_cell`` and reaches about 7,200 scan flops behind 1,100
clock gates that synthesis inferred. The port logic is clocked ahead of the
root gate. The 19 SRAM clock pins are on the root gate's output. The plan
wants the SRAM clock pins about 60 ps before the registers that drive the
macros' inputs, so that the macros' 50 ps input hold needs no delay cells.

Trials
------

The first trials ran on the two-lane netlist. The SRAM clock pins were taken
off the core clock before the tree was built, and each was then hung on a
buffer of its own from the tree net whose arrival came nearest to the
target. With the buffer beside the macro, the long wire back to the tree
loaded the upper nets of the tree, and the latest register moved from 353 ps
to 394 ps. With the buffer at the tree net's driver, the wire sat behind the
buffer instead, and every macro arrived 50 to 120 ps after its target. The
tree has only about 200 nets that carry the ungated clock, and few of them
lie near the macro bands, so no tap point was close in both place and time.

The stage now builds a second, small tree for the 19 SRAM clock pins alone
(``-clk_nets sram_clock``), rooted at a buffer beside the root gate on its
output net. Delay cells are then added ahead of that root until the mean
SRAM arrival passes the target, and the last one is taken out again if that
leaves the mean nearer. The target is the mean arrival of the registers in
each macro's input cone, less 60 ps, at the slow corner.

From the stage log of the one-lane build (``build/engine/4_1_cts.log``)::

    [INFO CTS-0901]  Latency 365.2 - 383.1 ps, skew 17.9 ps, largest slew at a register 54.5 ps, wire 24152 um
    [INFO CTS-0901]  Latency 163.2 - 166.0 ps, skew 2.9 ps, largest slew at a register 59.7 ps, wire 938 um
    sram clock: target 307.9 ps, arrival 315.2 ps, 4 delay cells

==========================================  ===============  ===============
Slow corner, placement estimate             Tap per macro    SRAM tree
==========================================  ===============  ===============
Netlist                                     two lanes        one lane
SRAM arrival against target                 -29 to +38 ps    +6.2 to +8.5 ps
Spread of the 19 SRAM arrivals              52 ps            3 ps
Latest register                             394 ps           383 ps
==========================================  ===============  ===============

After routing, the extracted layout gives the figures below. The first
column is the build of the one-lane netlist above, the second the rebuild
from the RTL of commit db6ab7a with the outline frozen, which is the layout
handed off. Both come from ``checks/engine_clock_skew.tcl`` on the views'
SPEF (``make engine-check-route``). Register latencies are midway between
early and late with the 5% derates, and include the clock port's driving
cell.

=====================  ==========  ==========  ==========  ==========
Figure                 SS, first   FF, first   SS, final   FF, final
=====================  ==========  ==========  ==========  ==========
Registers, min         317.7 ps    188.5 ps    306.2 ps    176.4 ps
Registers, max         389.0 ps    228.7 ps    334.3 ps    207.3 ps
Registers, mean        360.8 ps    214.6 ps    317.5 ps    194.8 ps
SRAM clock pins, mean  301.4 ps    176.8 ps    250.1 ps    149.6 ps
SRAM lead              59.4 ps     37.8 ps     67.4 ps     45.2 ps
Register skew          71.3 ps     40.2 ps     28.1 ps     30.9 ps
=====================  ==========  ==========  ==========  ==========

The SRAM figures rest on the macros' typical-only timing views and are
estimates.

Repair after the tree
---------------------

The constraints are read again once the tree stands, so that the port
budgets count from the mean register arrival. Setup repair at the slow
corner found no failing endpoint, and resized 7,514 cells for slack and
area, 5,477 of them to another threshold voltage. Hold repair at the fast corner, with a 10 ps
margin, added 2,229 buffers at 784 endpoints, and global routing added
2,115 more at 234. Of the endpoints within 10 ps after the tree, 265 of
about 400 listed were engine inputs, 256 of them the load data, whose
minimum input delay is 0 against the mean while their registers sit at the
late end of the tree. The worst endpoints at global routing were scan-in
pins of read registers on different leaves from their chain neighbours.
None of the hold endpoints is an SRAM input.

Open points
-----------

In the first build the register skew grew from 18 ps at the tree to 71 ps
after routing, as the builder foresaw (CTS-0912). Its tails were a few
result-data port registers, placed at the engine's south edge, 43 ps before
the mean, and the x read registers in the datapath, 28 ps after it. The
final build has 28 ps at SS and 31 ps at FF, with the same settings, so the
figure moves with the netlist by tens of picoseconds and leaves less or more
of the 100 ps core skew target to the cluster's tree. ``repair_clock_tree``
on the routed first build was tried once. It cut its own skew figure only by
moving the SRAM pins later, and hold slack fell from 8.3 to 4.8 ps, so it is
not in the flow. The SRAM lead of the final build is 67 ps at SS. The delay cells
come in steps of about 15 ps, the nearest step left 64 ps at the tree, and
routing added the rest.

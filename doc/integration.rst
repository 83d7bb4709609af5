Kielder-SAP integration
=======================

``ksap_cluster`` is a hard block of 1079.568 by 539.730 um, which the
accelerator's array places once for each of its clusters. It holds eight
``ksap_engine`` partitions in two rows around a central spine of top logic.
The load and result streams, the core clock and the core reset have their
pins on the south edge, and APB, the interrupt and the test ports on the
west edge. The abstract view blocks every layer from M1 to M9 over the
whole outline, so the array routes nothing across the cluster and meets it
only at its pins and at its M9 supply straps. Ports, packets and registers
are specified in the interface document.

Every figure in this manual is of the layout of commit d34fe55, in which
both levels were laid out from synthesis, and names the run that made it.
Slacks of paths through an SRAM rest on its typical-only view with a 10%
derate and are estimates, and so is every power figure that includes the
SRAMs.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``.
Those of the cluster are:

================================  ==============================================
File                              Contents
================================  ==============================================
``ksap_cluster.gds``              layout with the engines merged in (the kit's
                                  SRAM cells have no layout and stay empty)
``ksap_cluster.lef``              abstract, every layer blocked
``ksap_cluster.v``                netlist without fill and tap cells
``ksap_cluster_<corner>.lib``     timing model of each corner (``slow``,
                                  ``typical`` and ``fast``: SS, TT and FF)
``ksap_cluster_<corner>.spef``    parasitics of each corner
``ksap_cluster_<mode>.sdc``       constraints of each mode (``func`` and
                                  ``shift``)
================================  ==============================================

Each corner's model is written in a session of its own, with the engine's
model of the same corner and from the functional constraints without their
driving cell. The models hold no clock latency figure of their own, and the
session that writes them prints the mean clock arrival to its log.

Each mode's SDC is written by ``write_sdc`` from a timing session of the
final database with the project's constraints of that mode read, and with
the slow corner's hand-off parasitics, since the port delays refer to the
register clock pin nearest the tree's mean arrival. The files therefore
hold plain commands (clocks, uncertainty, derates, case analysis, drivers
and loads, port delays with their ``-reference_pin`` and the exceptions)
and source no file, so a parent reads them without the sign-off
command's installation. Times are in ps and capacitances in fF. make then
reads each file back in a fresh session on the hand-off netlist, slow
timing views and parasitics, as a parent would, and reads the project's
own constraints on the same views. The constraints written again from
both must equal the hand-off file line for line
(``flow/common/compare_sdc.py``, seen failing on a file with one input
delay changed and on one that sources a file).

The engine's views, written beside them, are ``ksap_engine.gds``,
``.lef``, ``.v``, ``ksap_engine_<corner>.lib`` and ``.spef`` and
``ksap_engine_<mode>.sdc``. They are written from the final database of
each level (``ENGINE_HANDOFF_DB``, by default
``build/engine/6_1_final.odb``, and ``CLUSTER_HANDOFF_DB``, by default
``build/cluster/6_3_final.odb``), and make builds either database first
where it is missing. Run ``eref-handoff`` wrote all 22 files in 5 min 7 s,
and each SDC read back equal to the project's constraints (the engine's
1,656 lines a mode, the cluster's 1,967 in func and 1,930 in shift).

Changes from release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

A parent that holds the views of release 1.0.1 (tag ``v1.0.1``) must take
every view again. The outline, the blocked abstract, the ports, the pin
groups and edges, the supply straps and bumps, the constraints and the
port budgets are unchanged.

==================  ============================================================
Item                Change
==================  ============================================================
RUN                 A RUN starts with the 256-cycle exponent sweep (the
                    specification, Exponent sweep), so it takes 256 cycles
                    more than in release 1.0.1.
Unloaded data       UNLOAD_X and UNLOAD_R return data computed as the
                    specification gives it, with r and Dr rounded to nearest,
                    ties to even, and ``E_ref`` taken as the block's largest r
                    exponent at every Dr pass. The data can differ from
                    release 1.0.1's after a LOAD_R that lowers the block's
                    largest r exponent, and for r kept through a core reset.
Timing views        New timing models, netlists, parasitics and GDS of both
                    levels. The clock latencies are given under Clock latency.
Pins                537 of the 640 signal pins have moved within their groups,
                    some of them to the other layer, so the order along the
                    edge differs. The array takes the places and the order
                    from the new pin table.
==================  ============================================================

Pins
----

The pin table ``doc/cluster_pins.csv`` is generated by
``checks/pin_table.py`` from the cluster's final DEF and is not edited by
hand::

  python3 checks/pin_table.py --def build/cluster/final.def --out doc/cluster_pins.csv

It lists the 640 signal pins with their layer, the centre of the pin shape
in um and their edge. Pins run counter-clockwise from the south-west corner,
so the south pins are listed west to east and the west pins north to
south. The committed table is that of the final DEF of commit d34fe55 (run
``eref-pins``). The supply pins are described under Power.

South edge
~~~~~~~~~~

The 518 south pins stand on M5 and M7, two tracks apart. The 516 stream
ports are split in bus order into three groups of 172 (the specification,
Stream channels), and each group stands under one of the lower row's inner
channels, within 6 um of it. ``clk`` and ``rst_n`` join the middle group,
which leads straight to the centre of the spine. Within a group the pin
placer has chosen each pin's place, so bus order is not kept, and the
array takes the order from the table.

==========  ===================================  =====  ====================  =========  ===================
Group       Ports                                Pins   x (um)                M5 / M7    Channel, x (um)
==========  ===================================  =====  ====================  =========  ===================
West        ``ld_valid``, ``ld_data[0]`` to      172    262.864 to 280.668    99 / 73    263.088 to 274.752
            ``ld_data[170]``
Middle      ``ld_data[171]`` to                  172    528.252 to 551.580    103 / 69   533.952 to 545.616
            ``ld_data[255]``, ``ld_ready``,
            ``res_ready``, ``res_valid``,
            ``res_data[0]`` to ``res_data[83]``
Middle      ``rst_n``, ``clk``                   2      536.316, 539.388      2 / 0      533.952 to 545.616
East        ``res_data[84]`` to                  172    798.876 to 817.404    98 / 74    804.816 to 816.480
            ``res_data[255]``
==========  ===================================  =====  ====================  =========  ===================

The channels lie between ``u_engine0`` and ``u_engine1``, ``u_engine1`` and
``u_engine2``, and ``u_engine2`` and ``u_engine3``. Each is 11.664 um wide
(run ``eref-channels``).

West edge
~~~~~~~~~

The 122 west pins stand on M6 at least 0.128 um apart, all within the
height of the spine (243.81 to 295.92 um), so that they face the top logic.

====================================================  =====  ====================
Group, north to south                                 Pins   y (um)
====================================================  =====  ====================
Chains 8 to 15, ``scan_in`` and then ``scan_out``     16     292.304 to 295.120
APB and test ports, chains 16 and 17                  90     247.760 to 292.176
Chains 7 to 0, ``scan_out`` and then ``scan_in``      16     244.816 to 247.632
====================================================  =====  ====================

The scan ports of the upper row's engines stand at the north end and those
of the lower row at the south end. The middle group holds the APB bus,
``irq``, ``pclk``, ``presetn``, ``test_mode``, ``scan_en`` and the ports of
chains 16 and 17. ``pclk`` stands at y = 254.544 um and ``presetn`` at
y = 253.136 um.

Clocks
------

==========  ======================  =========================  ==============================
Clock       Period, func / shift    Uncertainty                Ports timed against it
==========  ======================  =========================  ==============================
``clk``     1.25 ns / 10 ns         38 ps setup, 8 ps hold     streams, chains 0 to 16
``pclk``    10 ns / 10 ns           300 ps                     APB, ``irq``, chain 17
==========  ======================  =========================  ==============================

The two clocks are asynchronous. Every path between them ends on a
two-stage synchronizer or on data held stable while a synchronized request
or acknowledge is up, and is bounded to 1.25 ns. Timing uses 5% OCV
derates on cells and nets, and 10% on the SRAMs.

Clock latency
~~~~~~~~~~~~~

Port budgets count from the clock edge at the cluster's reference
register, the register whose arrival lies nearest the clock's mean arrival
over all the cluster's registers, and not from the clock pin. The array
must therefore treat the cluster's ``clk`` pin as a sink with that
insertion delay. Its tree reaches the pin earlier than the array's own
stream registers by the mean arrival below, so that both sides of each
stream see the same edge. The same holds for ``pclk`` and the APB
registers, where the budgets of 5 ns leave ample room.

==================================  ==========  ==========  ==========  =========================
Mean clock arrival                  SS          TT          FF          Run
==================================  ==========  ==========  ==========  =========================
``clk``, sign-off                   669.9 ps    538.6 ps    466.3 ps    ``eref-cluster-timing``
``pclk``, sign-off                  161.0 ps    124.4 ps    105.0 ps    ``eref-cluster-timing``
``clk``, model session              626.6 ps    501.3 ps    432.7 ps    ``eref-handoff``
``pclk``, model session             143.0 ps    112.0 ps    95.6 ps     ``eref-handoff``
``clk``, probe                      641.8 ps    511.3 ps    439.6 ps    ``eref-latency``
``pclk``, probe                     159.8 ps    122.5 ps    102.7 ps    ``eref-latency``
``clk``, probe, sign-off's SPEF     670.0 ps    538.7 ps    466.4 ps    ``eref-latency``
``pclk``, probe, sign-off's SPEF    161.0 ps    124.5 ps    105.0 ps    ``eref-latency``
==================================  ==========  ==========  ==========  =========================

The figure to balance is the sign-off figure, because the port budgets
count from sign-off's reference register. The model session, which writes
the timing models, reads the constraints without the clock ports' driving
cell, as the models must be written, and times the top on its own
extraction, which is the hand-off SPEF. The probe (``make latency-probe``
at each corner on the hand-off views) times the same top with the
functional constraints as they stand, on its own extraction or on
sign-off's. The driving cell adds 15.2, 10.0 and 6.9 ps to ``clk`` at SS,
TT and FF, and 16.8, 10.5 and 7.1 ps to ``pclk``. With the parasitics of
sign-off's extraction the probe reads sign-off's figures within 0.1 ps at
every corner. With its own extraction it reads ``clk`` 28.2, 27.4 and 26.8
ps earlier, and ``pclk`` 1.2, 2.0 and 2.3 ps earlier, so the gap lies in
the extraction. Sign-off's extraction models each long wire of the upper
``clk`` tree as one resistor, with its ground capacitance split between
the two ends and its coupling capacitance at the far end, where the
session's extraction divides the wire into short pieces. Sign-off's three
SPEFs are one file, so its extraction does not follow the corner. A
session on the hand-off SPEF therefore reads ``clk`` 27 to 28 ps earlier
than the budgets assume.

The cluster's own ``clk`` port registers lie within 10.9, 9.3 and 8.9 ps
of the mean at SS, TT and FF, against a sign-off bar of 62.5 ps, and the
``pclk`` port registers within 2.5 ps (run ``eref-cluster-timing``). Over
the registers of both levels, ``clk`` arrives from 620.0 to 690.8 ps at SS
and from 405.2 to 477.9 ps at FF, a skew of 70.8 and 72.7 ps against the
specification's 100 ps (run ``eref-checks``).

Port budgets
------------

The functional constraints give each interface the budget of the locked
limits. An input delay is the time after the reference edge at which data
reaches the pin, and an output delay is the time that the array needs from
the pin to the next reference edge. An array whose stream registers see
``clk`` at the cluster's mean arrival therefore has 560 ps from its launch
to the load pins and 500 ps from the result pins to its capture, setup
included. Every minimum delay is 0. The cluster's hold checks therefore
assume that an input changes no earlier than the reference edge, and the
array must accept an output that changes right after it. Every input, the
clocks included, is driven by a ``BUFx2_ASAP7_75t_R`` in the constraints.

============================================  =====  =====  =================  ======================
Ports                                         Dir    Clock  Max delay          Load
============================================  =====  =====  =================  ======================
``ld_valid``, ``ld_data``                     in     clk    560 ps
``ld_ready``                                  out    clk    500 ps             10 fF
``res_ready``                                 in     clk    560 ps
``res_valid``, ``res_data``                   out    clk    500 ps             10 fF
``scan_in[0]`` to ``scan_in[16]``             in     clk    625 ps
``scan_out[0]`` to ``scan_out[16]``           out    clk    625 ps             10 fF
``apb_sel``, ``apb_enable``, ``apb_write``    in     pclk   5 ns
``apb_addr``, ``apb_wdata``                   in     pclk   5 ns
``apb_rdata``, ``apb_ready``                  out    pclk   5 ns               20 fF, 10 fF for hold
``apb_slverr``, ``irq``                       out    pclk   5 ns               20 fF, 10 fF for hold
``scan_in[17]``                               in     pclk   5 ns
``scan_out[17]``                              out    pclk   5 ns               10 fF
``rst_n``, ``presetn``                        in     none   1.25 ns to the
                                                            synchronizer
============================================  =====  =====  =================  ======================

The resets are asynchronous to their clocks and enter only through their
synchronizers, so they are bounded from the pin and have no hold check. In
functional mode ``scan_en`` is 0 and every scan flop of the engines takes
its D input, so the setup checks from ``scan_in[0]`` to ``scan_in[15]`` and
to ``scan_out[0]`` to ``scan_out[15]`` are dropped, while their hold stays
checked. ``test_mode`` and ``scan_en`` are held by case analysis in both
modes, so a change of either is not timed. The shift mode is given under
Scan.

=================================================  ============================  =======================
Figure                                             Value                         Run
=================================================  ============================  =======================
Setup, func, SS, ``res_ready`` to the result FIFO  +0.0175 ns                    ``eref-cluster-timing``
Output setup, func, SS (``res_data[253]``)         +0.141 ns                     ``eref-cluster-timing``
Hold, func, FF, worst of the top                   +0.0251 ns                    ``eref-cluster-timing``
Output hold, func, FF (``apb_rdata[1]``)           +0.0359 ns                    ``eref-cluster-timing``
Slew over 0.32 ns, any corner                      no pin (worst 0.284 ns)       ``eref-cluster-timing``
Setup SS and hold FF, both levels, both modes      +0.0172 and +0.0090 ns        ``eref-checks``
=================================================  ============================  =======================

Sign-off times the cluster with the engines as timing models, and its
reference register is one of the top's. Flat timing links both levels'
netlists with their parasitics and picks the reference among the engines'
registers too. The two references need not arrive together, and the top's
hold repair keeps 30 ps in hand for the difference. The top's worst setup
path starts at ``res_ready``, so the input budget of the result stream is
the one nearest its limit.

Latencies
---------

``ld_ready`` and ``res_valid`` come from registers and are low while the
core is in reset. ``ld_ready`` leaves room for one beat in every cycle in
which it is high, whatever arrived in the cycle before, so the array can
send a beat in every such cycle. ``res_ready`` may stay low for any time,
and no beat is lost.

=========================================================  ============================  ==========================
Figure                                                     Value                         Run
=========================================================  ============================  ==========================
Exponent sweep at the start of each RUN                    256 cycles                    specification, Exponent
                                                                                         sweep
Turnaround, last Dr write to the first x or r write        26 cycles (limit 28)          ``eref-checks``
Iteration on the bench workload                            41,564 cycles, 0.966 of the   ``eref-signoff-engine``
                                                           budget of 43,036
``ld_ready`` after the end of ``rst_n``                    at most 32 cycles             interface document, Resets
APB access                                                 about six ``pclk``            interface document, APB
                                                           cycles                        registers
=========================================================  ============================  ==========================

Resets
------

=============  ========  ==============================  =================================================
Reset          Clock     Minimum length                  While it is asserted
=============  ========  ==============================  =================================================
``rst_n``      clk       32 ``clk`` cycles, with         ``ld_ready`` and ``res_valid`` are low, and APB
                         ``clk`` running                 accesses end with ``apb_slverr``
``presetn``    pclk      4 ``pclk`` cycles, with         ``apb_ready`` and ``irq`` are low
                         ``pclk`` running
=============  ========  ==============================  =================================================

Both resets are active low and may be asserted and released at any time.
Each passes a two-stage synchronizer in its own domain, for its assertion
too, because no scan flop of the kit has an asynchronous clear, and every
register resets synchronously. The clock must therefore run through the
whole reset. ``rst_n`` then passes a registered tree: a root register, one
register for each block of the top, and for the engines one register for
each column and one beside each engine, which drives the engine's
``rst_n`` five ``clk`` edges after the pin. Inside the engine the reset
passes two more registers and keeps the root clock gate open for 16 cycles
after them, and the engine's ``ld_ready`` stays low until then. The minimum
lengths cover these stages and the two-stage synchronizer of the core
reset flag in the ``pclk`` domain. What each reset does alone is given in
the interface document, Resets.

Under ``test_mode`` both synchronized resets are held released.

The core reset climbs the middle channel beside load-stream wires, and
neither the router nor sign-off analyses crosstalk noise. The cluster's
flow therefore routes the climb on M6 and M7 with the rule
``reset_quiet``, four times the spacing on M4 to M7, so that every other
wire stays two free tracks away on each side. ``make check-rst-noise``
estimates the glitch at FF with every neighbour switching together, and
the least room on the reset's path is 133.1 mV, on the climb, and the
simulation of the whole path gives 124.0 mV high-going and 155.8 mV
low-going at the synchronizer's input (run ``eref-checks``).

Power
-----

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on the top's supply mesh. The M9 straps run
the full height of the die and carry the supply in. The M8 straps run
across it and appear as pins only where they meet the west and east edges,
as do the straps of M5 to M7 and the rails of M1 and M2 at the edges that
they reach. Every M8 and M9 strap is 1.6 um wide, and each supply has one
every 10.8 um on both layers. The abstract of run ``eref-handoff`` holds
1,532 shapes for each supply. In the tables below ``k``, ``i`` and ``j``
count from 0.

=======  ===========================================  ===========================================
Net      M9 straps, centres (um)                      M8 straps, centres (um)
=======  ===========================================  ===========================================
VDD      100, at x = 8.1 + 10.8 k                     50, at y = 8.1 + 10.8 k
VSS      100, at x = 2.7 + 10.8 k                     50, at y = 2.7 + 10.8 k
=======  ===========================================  ===========================================

Bumps
~~~~~

Supply enters through 10 um bumps on the M9 straps, at a pitch of 54 um in
both directions for each supply, with the VSS bumps half a pitch off the
VDD bumps in both directions (the specification, Power). The flow's power
source step writes their places into the cluster's sign-off configuration,
six strap-wide points under each pad:

=======  =====  ==================================  ==================================
Net      Pads   Columns, centres (um)               Rows, centres (um)
=======  =====  ==================================  ==================================
VDD      200    20, at x = 8.1 + 54 i               10, at y = 13.5 + 54 j
VSS      200    20, at x = 35.1 + 54 i              10, at y = 40.5 + 54 j
=======  =====  ==================================  ==================================

IR drop
~~~~~~~

The specification's limit of 3% a rail is shared out as 1% inside the
engine and 2% in the top, because the two drops add, and the cluster's
drop is the sum of the two levels'. Both analyses are static, with ideal
supplies at the bump points (for the engine, over its M6 pin straps), and
count every SRAM active at 2.0 mW a 256x128 macro and 1.0 mW a 256x32
macro. The top counts each engine at the power of the engine's own run.
Any drop above the M9 straps, in the bumps, the package or the array's
grid, lies outside these figures and belongs to the array's own budget.
An array that feeds the straps elsewhere than at the bump points above
must analyse the drop again.

=========  =====  ==============================================  ==========================
Level      Share  Drop, VDD / VSS                                 Run
=========  =====  ==============================================  ==========================
Engine     1%     0.58% (4.08 mV) / 0.61% (4.30 mV)               ``eref-signoff-engine``
Top        2%     1.43% (10.0 mV) / 1.47% (10.3 mV)               ``eref-signoff-cluster``
=========  =====  ==============================================  ==========================

On the bench workload at TT the cluster draws 716.1 mW, 714.0 mW of it in
the eight engines (run ``eref-signoff-cluster``). The
engines' figure includes their SRAMs' typical-only power, so it is an
estimate.

Scan
----

Scan is mux-D, with the flops swapped in and the chains stitched by
location in the layout flow, so the chains exist only in the layout's
netlist. In the RTL every scan output is tied to 0 and no scan input
reaches a flop. Every scan flop of the kit holds its output inverted, so a
chain inverts the data at each stage. No chain mixes clocks.

================  ====================================  ======  =======  =================================
Chain             Ports                                 Clock   Flops    Registers
================  ====================================  ======  =======  =================================
``2k``            ``scan_in[2k]``, ``scan_out[2k]``     clk     3,584    ``u_engine<k>``, its chain 0
``2k + 1``        ``scan_in[2k + 1]``,                  clk     3,584    ``u_engine<k>``, its chain 1
                  ``scan_out[2k + 1]``
16                ``scan_in[16]``, ``scan_out[16]``     clk     5,243    the top's ``clk`` registers
17                ``scan_in[17]``, ``scan_out[17]``     pclk    73       the top's ``pclk`` registers
================  ====================================  ======  =======  =================================

Here ``k`` is 0 to 7. The lengths are those of the stitch reports of both
levels' layouts at commit d34fe55.

``test_mode`` holds both reset synchronizers' outputs released, so that a
capture keeps the scan state, and reaches no logic in the engines.
``scan_en`` selects the scan input of every scan flop and is the test
enable of every clock gate, so every gated clock runs while it is 1. Both
are 0 in functional use.

For a shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at
10 ns. The shift constraints hold both at 1 by case analysis and give every
port 5 ns of input or output delay against its clock (``clk`` for the
streams and chains 0 to 16, ``pclk`` for APB and chain 17), with 10 fF on
every output. The longest chain, 16, takes 5,243 shifts, 52.4 us at 10 ns.
No mode times a capture cycle, because the functional mode holds
``test_mode`` at 0 and the shift mode holds ``scan_en`` at 1.

=================================================  ============================  ======================
Figure                                             Value                         Run
=================================================  ============================  ======================
Shift simulation, all 18 chains                    0 errors                      ``eref-checks``
Setup, shift, SS                                   +0.394 ns                     ``eref-cluster-timing``
Output setup, shift, SS (``scan_out[7]``)          +1.812 ns                     ``eref-cluster-timing``
Hold, shift, FF                                    +0.0251 ns                    ``eref-cluster-timing``
=================================================  ============================  ======================

Engine partition
----------------

This section is for work on the top inside the cluster. The engine is
259.2 by 239.76 um.

=========================================  ===========================  ===========================
Figure                                     Value                        Run
=========================================  ===========================  ===========================
Placed cells, SLVT share                   46,264, 4.1%                 layout of f4c9060
Setup / hold, the layout's own timing      +0.065 / +0.009 ns           layout of f4c9060
Clock arrival, timing views, SS / TT / FF  308.7 / 233.5 / 191.4 ps     layout of f4c9060
Sign-off                                   SIGNOFF PASS, 28 checks      ``eref-signoff-engine``
Setup, SS / hold, FF, sign-off             +0.0708 / +0.0090 ns         ``eref-signoff-engine``
Clock arrival, sign-off, SS / TT / FF      323.3 / 244.1 / 199.1 ps     ``eref-signoff-engine``
Port skew, SS / TT / FF                    37.0 / 37.8 / 39.1 ps        ``eref-signoff-engine``
Power, workload at TT (estimate)           89.25 mW                     ``eref-signoff-engine``
=========================================  ===========================  ===========================

Pins
~~~~

Every engine port lies on the north edge, on M5, spread evenly across the
core. The order, west to east, is fixed, because the top's broadcast and
result buses are placed to match it:

#. ``scan_in[0]``, ``scan_out[0]``
#. ``test_mode``, ``scan_en``
#. ``ld_valid``, ``ld_ready``, ``ld_data[0]`` to ``ld_data[255]``
#. ``clk``, ``rst_n``
#. ``cmd_start``, ``cfg_iterations[3:0]``, ``cfg_kappa[15:0]``
#. ``sts_busy``, ``sts_done``, ``sts_zero_norm``
#. ``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[255]``
#. ``scan_out[1]``, ``scan_in[1]``

The load bus lies west of the clock pin and the result bus east of it, and
each scan chain's ports sit at the end of the half that it covers. The
upper row is mirrored about the x axis, so its pins face south, onto the
same spine. Signals use M1 to M6. The supply pins are the M6 straps of the
engine's grid, which the top joins from M7 straps laid over the engines.

Port timing
~~~~~~~~~~~

Every engine input and output is registered next to its pin. The engine's
constraints give half the clock period to each side of the boundary. An
input may arrive up to 625 ps after the mean clock arrival at the engine's
registers, and an output leaves at most 625 ps after it. The top's
broadcast and result-chain stages beside each engine meet the other half.
Flat timing across both levels gives +0.2991 ns of setup at SS and
+0.0735 ns of hold at FF into the engines, and +0.0514 and +0.0816 ns out of
them, on these paths (run ``eref-checks``).

Exponent sweep
~~~~~~~~~~~~~~

A RUN starts with the exponent sweep. The sequencer reads exponent words 0
to 255, one a cycle, and the block reference exponent ``E_ref`` is set to
-128 in the sweep's first cycle and raised by each word's r exponent three
cycles after its read. The last word is in by the third cycle of the first
Dr pass, inside its prologue.

Dr pass
~~~~~~~

A Dr pass has a prologue of 13 cycles, which reads the nine exponents of
site 0, then 256 site windows of ``144 / LANES`` cycles in which the lanes
work in every cycle, and a tail of ``LANES + 3`` cycles. In window ``s`` the
sequencer reads the exponents of site ``s + 1`` (masked neighbours skipped),
reads each direction's neighbour spinor and link two cycles before the lanes
need them, and reads the centre r of site ``s - 1`` for its rescaling. The
rescaling of site ``s - 1`` starts in cycle ``LANES + 3`` of the window and
writes the Dr exponent 16 cycles later and the three Dr words 20, 24 and 28
cycles later. Every SRAM address and enable comes from a register.

Turnaround
~~~~~~~~~~

Cycle 0 is the write of Dr word 2 of site 255.

=======  =====================================================================
Cycle    Action
=======  =====================================================================
0-3      last dot-product terms: partial products, sums, alignment, accumulation
4        sign-bit counts of ``N`` and ``C``, shift by whole bytes
5        rest of the shift, seed ``Y0``
6-7      ``F x Y0``, then ``Q``
8-9      ``Y1 = Y0 x Q >> 16``
10       update site 0 reads r, x and the exponent word
10-11    ``c x Y1`` for both parts, then alpha and ``e_a``
12-17    x products of site 0
15-21    x sums aligned and written into the accumulator bank
22-23    exponent stage over the 24 values
24-25    shift stage, values 0 to 3
26       x word 0 of site 0 is written
=======  =====================================================================

The turnaround is therefore 26 cycles, against the limit of 28. The
measured figure is given under Latencies.

Update pass
~~~~~~~~~~~

A site starts every 17 cycles. Lane 0 forms one complex product a cycle with
alpha in place of the link element, and lane 1 (at two or three lanes) or
four of the dot-product unit's multipliers (at one lane) form a second one.
With cycle 0 the read of site ``u``:

==========  ==================================================================
Cycle       Action
==========  ==================================================================
0           r, x (not in the first iteration) and the exponent word are read
2-3         the site's alignment exponents and shift counts
2-7         products ``alpha r_v`` and ``alpha r_(v+6)``, v = 0 to 5
6           Dr is read
8-13        products ``alpha Dr_v`` and ``alpha Dr_(v+6)``
5-16        x sums, then r sums, aligned into the accumulator bank
16, 18, 20  x words 0, 1 and 2 are written
22          the exponent word is written (new r and x, Dr from the read)
24, 26, 28  r words 0, 1 and 2 are written
==========  ==================================================================

With a period of 17, writes and reads of one macro never fall in the same
cycle. Assertions in the sequencer check that no macro is accessed twice in
a cycle.

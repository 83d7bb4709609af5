Cluster sign-off
================

The whole sign-off command ran twice on the cluster. The summary of the
second run is in ``runs/signoff-cluster/summary.txt``.

Second whole run
----------------

Run ``signoff-cluster-open`` took the cluster rebuilt at commit cf780c2
(pins four tracks apart, bumps on ten rows with their pads along the
straps, scan exceptions on the ports, APB hold at 10 fF) and the engine of
run ``signoff-engine-pass``, with ``--record``, in 71 minutes. It ended
``SIGNOFF OPEN``: 28 checks passed, and electrical is open on slew, which
stands in ``signoff/pending``. It wrote the cluster's 22 figures to
``runs/signoff.csv``.

===============================  ==============================  ==============================
Figure                           First run (97e5c75)             Second run (cf780c2)
===============================  ==============================  ==============================
Setup slack, worst               +0.110 ns                       +0.057 ns (ld_valid to a skid
                                                                 buffer's clock gate)
Hold slack, worst                -0.0014 ns (shift, FF, APB      +0.0073 ns (FF, apb_rdata[7])
                                 output)
Slew over 0.32 ns at SS          154 pins, worst 0.515 ns        87 pins, worst 0.487 ns
Static IR drop, VDD / VSS        1.99% / 2.06%                   1.43% / 1.47%
Port skew, clk at SS             17.8 ps                         20.9 ps
Crossings                        16 unlisted                     pass
Levels                           engine report FAIL              engine report PASS
Goals                            iteration ratio only            iteration ratio 0.960, die
                                                                 582,675 um2
Power, workload at TT            715.6 mW                        715.6 mW
Coverage, lines / branches       99.62% / 99.51%                 99.62% / 99.51%
Router violations                0                               0
===============================  ==============================  ==============================

LVS, DRC (the kit's rules, with the stock blocks' classes of error left
out, as the command notes), routing, grid, gatesim (24 items), mutants and
the constraint checks passed in both runs. The power and drop figures
count each engine at the 89.22 mW of its own run and every SRAM as active,
and rest on the SRAMs' typical-only views, so they are estimates. The
changes between the runs and the trials behind them are in
``runs/cluster-closure.rst``.

First whole run
---------------

The first run took the cluster routed at commit 27f372e, with the engine
GDS placed again from the DEF by the merge of commit 97e5c75, in 67
minutes. It ended FAIL, with 24 checks passing. Crossings failed on the 16
scan feed-throughs, whose functional setup check had been dropped, so
sign-off took them as asynchronous. IR failed on VSS at 2.06%. Levels
failed because the engine's whole run had failed its record check. Slew
(154 pins) and shift-mode output hold (-1.4 ps) were open.

A first attempt of that run failed LVS: the DEF reader had placed the
mirrored upper row of engines a whole engine height below their places,
because the engine cell is empty when the top's GDS is written. The merge
now places every engine from the DEF's location, orientation and the LEF
size.

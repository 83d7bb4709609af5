Engine sign-off
===============

The whole sign-off command ran twice on the engine built from the RTL of
commit 523179a (one lane, outline frozen at 259.2 by 239.76 um). The first
run, in 48 minutes, passed every check except ``record``, which failed
because ``runs/signoff.csv`` had no row for the engine yet. The second
run (``signoff-engine-pass``, at commit 8954298, whose engine inputs are
those of the first) ran with ``--record`` in 71 minutes beside other work
and ended ``SIGNOFF PASS engine``. It wrote the same 20 figures that the
recorded checks had written before, so ``runs/signoff.csv`` did not
change. The summary the command printed is in
``runs/signoff-engine/summary.txt``.

===========================  =====================================
Figure                       Value
===========================  =====================================
Setup slack, worst mode and  +0.048 ns
corner
Hold slack                   +0.009 ns
Clock skew at registers      54.5 ps
Port skew                    36.8 ps
Clock latency                329 ps
Static IR drop               0.63% (limit 1%)
Power, workload              89.2 mW (leakage 2.51, clock 3.52)
Utilization, final           54.7% (51.71% at the floorplan)
Placed cells                 44,649
Router violations            0
Synthesized cells            34,399
Bench on RTL                 15 items, 19.8 s of simulation
===========================  =====================================

Line coverage over the benches is 99.48% (952 of 957) and branch coverage
99.32% (439 of 442), with no exclusion. The lines not reached are the
default arms of two case statements in the port logic and the branch for a
negative count in the rescaling unit. No bench run reaches them.

Gate simulation passed every bench run on the synthesized and the final
netlists from three random starts and from all ones (24 items). Mutants
passed both bars. DRC and LVS passed with the kit's rules. Paths through
the SRAMs rest on their typical-only views with a 10% derate, so the slack
and power figures that touch them are estimates, as the command noted.

Before this run, a run on the layout of an earlier commit had failed the
structure check on two drivers of each scan output (the buffer and tie
cell that the RTL's tied-low scan outputs leave after stitching) and on
the unread ``test_mode`` input. The layout's ECO stage now removes those
cells, and ``test_mode`` is listed as allowed with its reason.

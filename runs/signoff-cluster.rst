Cluster sign-off, first whole run
=================================

The whole sign-off command ran on the cluster routed at commit 27f372e,
with the engine GDS placed again from the DEF by the merge of commit
97e5c75, in 67 minutes. The summary it printed is in
``runs/signoff-cluster/summary.txt``. Verdict: FAIL, with 24 checks
passing, among them bench, gatesim, mutants, coverage, equiv, rtl, lvs,
drc, routing, clocks, power and the constraint checks.

=======================  ============================================  ============================
Check                    Result                                        Cause
=======================  ============================================  ============================
crossings                16 scan feed-throughs with no entry           functional setup check
                                                                       dropped, so sign-off takes
                                                                       them as asynchronous
ir                       VSS 2.06% (limit 2%), 14.4 mV at u_engine3    not analysed yet
levels                   the engine's report says FAIL                 engine run failed only its
                                                                       record check
slack (open)             output hold -1.4 ps, shift FF, apb_rdata      hold repaired in func only
electrical (open)        154 pins over 0.32 ns slew at SS              240 um M7 wires over engines
record (open)            no cluster row yet
=======================  ============================================  ============================

Setup slack is +0.110 ns, clock skew at the top's registers 55.2 ps, port
skew 17.8 ps, and the clock latency 706 ps. Router violations are 0. The
figures rest on the engine's Liberty views and the SRAMs' typical-only
views, so they are estimates.

A first attempt of this run failed LVS: the DEF reader had placed the
mirrored upper row of engines a whole engine height below their places,
because the engine cell is empty when the top's GDS is written. The merge
now places every engine from the DEF's location, orientation and the LEF
size, and LVS passed. The crossings entry for the scan feed-throughs was
added after this run and has not been run.

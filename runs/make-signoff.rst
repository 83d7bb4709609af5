Sign-off from a clean checkout
==============================

``make -k signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of
commit 75dbab2 with an empty build folder, in 111 min 28 s: both levels
from the RTL to GDS, then the whole sign-off command on each (run
``make-signoff-clean``). The engine ended ``SIGNOFF PASS``. The cluster
ended ``SIGNOFF FAIL`` on one item, so make did not start the project's
own checks, which wait for the cluster. The summaries the command printed
are in ``runs/signoff-engine/summary.txt`` and
``runs/signoff-cluster/summary.txt``.

=====================================  =====================  =====================
Figure                                 Engine                 Cluster
=====================================  =====================  =====================
Verdict                                PASS, 28 checks        FAIL, 28 checks pass,
                                                              placement failed
Setup slack, worst                     +0.0475 ns             +0.0146 ns
Hold slack, worst                      +0.0086 ns             +0.0284 ns
Port skew, worst corner                36.8 ps                19.6 ps
Static IR drop, VDD / VSS              0.54% / 0.63%          1.43% / 1.47%
Power, workload (estimate)             89.22 mW               715.9 mW
Line / branch coverage                 99.48% / 99.32%        99.62% / 99.51%
Mutants, all / control                 29 of 30 / 19 of 20    30 of 30 / 17 of 20
=====================================  =====================  =====================

The engine's recorded figures equal those of ``signoff-engine-pass``, and
the cluster's timing figures equal those of run ``cluster-channels``, so
the clean build gave the same layouts as the stage-by-stage runs.

The cluster's placement item failed because the placement check gave no
verdict::

    ERROR placement    3 of 4 items passed, 566 s
            error legal: check_placement gave no verdict
    RESULT 1 vector::_M_range_check: __n (which is 299) >= this->size() (which is 261)

OpenROAD's ``check_placement`` stops on the fence that the flow keeps over
the repeater bands. On the same database with the fence's group and region
taken out it returns no violation. The fence only keeps other cells out of
the bands during the repairs, so the final stage now takes it out of the
database after the last legalization, and the ECO stage puts it back for
its own repairs. The channel check reads the bands from the channel rows
instead of the fence. The fix changes no cell or wire.

Cluster run after the fence fix
-------------------------------

The whole cluster run on the database without the fence (run
``signoff-cluster-fence``, commit d354c31, 64 min, ``--record``) passed 28
checks, placement among them, with the same timing figures, and failed
``levels``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ksap_engine: no run of its own has judged this GDS

The engine report it read was that of the clean-checkout run, which judged
the engine GDS written in that clone, while this run merged the engine GDS
of the working build. The two GDS files hold the same layout but are not
the same file. The engine's own whole run must be repeated on the working
build, or the cluster run made in the clean clone, before the cluster can
end ``SIGNOFF PASS``.

Clean checkout with the ECO levels
----------------------------------

``make signoff`` now builds every layout first (``layouts``: both frozen
levels, the ECO'd engine and the ECO'd cluster) and then runs the sign-off
command on the engine, the cluster, the ECO'd engine and the ECO'd cluster,
in that order, with the project's own checks of the frozen levels after
the cluster. ``make -k signoff SIGNOFF_FLAGS=--record`` ran in a fresh
clone of commit 4589a6a with an empty build folder (run
``make-signoff-v1``), started at 18:07 UTC. All four layouts were built
within the first 20 minutes.

=====================================  =====================  =====================
Figure                                 Engine                 Cluster
=====================================  =====================  =====================
Verdict                                PASS, 28 checks        PASS, 29 checks
Ended (UTC)                            19:28                  20:51
Setup slack, worst                     +0.0475 ns             +0.0146 ns
Hold slack, worst                      +0.0086 ns             +0.0284 ns
Port skew, worst corner                36.8 ps                19.6 ps
Clock latency, clk at SS               328.8 ps               698.9 ps
Static IR drop, worst net              0.63% (VSS)            1.47% (VSS), 1.43% VDD
Power, workload (estimate)             89.22 mW               715.9 mW
Line / branch coverage                 99.48% / 99.32%        99.62% / 99.51%
Mutants, all / control                 29 of 30 / 19 of 20    30 of 30 / 17 of 20
Placed cells                           44,649                 37,494 (top)
DRC, LVS, routing                      pass, 0 router         pass, 0 router
                                       violations             violations
=====================================  =====================  =====================

The recorded figures equal the rows already in ``runs/signoff.csv``, so
``--record`` left the file unchanged. The command's summaries are in
``runs/signoff-engine/summary.txt`` and ``runs/signoff-cluster/summary.txt``.
The cluster's ``levels`` check passed, since the engine report it read
judged the engine GDS that the cluster merges. The two runs ran beside a
partial sign-off run of the ECO'd engine on four jobs and other checks,
which lengthened both.


The ECO levels followed in the same run. The ECO'd engine ended ``SIGNOFF
PASS engine_eco`` (29 checks) at 22:06 UTC and the ECO'd cluster ``SIGNOFF
FAIL cluster_eco`` (28 checks passed, frozen and one goal failed, as the
command cannot compare the unchanged top with itself; ``runs/eco.rst``)
at 23:15 UTC. The whole run took 308 min 37 s of wall time and 2,606 min
of user time, beside other runs. Both ECO levels wrote their figures to
``runs/signoff.csv``. The clone's checkout predates ``make eco-checks``, so
the own checks of the ECO'd levels ran afterwards on the same build (runs
``flat-eco-v1`` and ``checks-eco-v1``), as did the three-corner flat run
of the frozen levels (``flat-v1``).

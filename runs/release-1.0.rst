Release 1.0
===========

Release 1.0 is the ECO'd cluster: the signed-off top ``ksap_cluster`` with
the engine of the rounding ECO (``runs/eco.rst``) in its eight places. The
tag ``v1.0`` stands on commit 4671ecc. **The release is not signed off.**
The ECO'd engine ended ``SIGNOFF PASS`` under the release bars, but the
ECO'd cluster ended ``SIGNOFF FAIL`` with 29 checks passed, because two of
its items are open in ``signoff/pending``. Both are ``tool:`` rows. The sign-off command will not
compare the top's DEF with itself, and the top is unchanged by the ECO, so
its frozen check and the goal that reads that check's counts cannot run.
A release run allows nothing open.

These two rows were wrong. The configuration asked the frozen check to
compare the top with itself, and the ECO is judged at ``engine_eco``,
where it was made. Commit e85b1a9 drops the ``[frozen]`` table and the
goal from ``signoff/cluster_eco.toml`` and both rows, and release 1.0.1
is judged with that configuration (``runs/release-1.0.1.rst``).

What ran
--------

The machine had been replaced, so this checkout started with an empty
build folder. Every layout was built again from the committed files, and
the release runs then judged those layouts. The sign-off runs started at
commit cd1623b, and the own checks ran at 4671ecc. The only difference
between the two commits is in the make rules that order the sign-off runs
(a level's run no longer starts the level below it again where that
level's report exists). Neither the layouts nor the sign-off command read
those rules.

==========================  ========  =============================================  ==========
Run                         Commit    Command                                        Wall time
==========================  ========  =============================================  ==========
``layouts-v2``              c5f99f0   ``make -j2 layouts``: both frozen levels, the  7 min 55 s
                                      ECO'd engine and the ECO'd cluster
``try-frozen-def-v2``       c5f99f0   ``signoff run signoff/cluster_eco.toml         41 s
                                      --only frozen``
``handoff-v2``              40015c0   ``make handoff``                               4 min 41 s
``release-engine-eco-1``    c5f99f0   ``signoff run signoff/engine_eco.toml          59 min 52 s
                                      --release``
``release-engine-eco-2``    cd1623b   the same, again (see below)                    about 60 min
``release-cluster-eco``     cd1623b   ``signoff run signoff/cluster_eco.toml         about 61 min
                                      --release``
``flat-eco-v2``             4671ecc   ``make -k eco-checks-only``                    7 min 2 s
``checks-eco-v2``           4671ecc   the same call                                  (the same)
``ci-clone-v2``             cd1623b   ``.ci/run`` in a fresh clone, empty HOME       50 min 41 s
==========================  ========  =============================================  ==========

The ECO'd engine's release run was made twice. ``make
signoff-cluster-eco`` started the engine's run again, since the cluster's
rule named the engine's run as an order-only prerequisite, and the second
run emptied the first one's folder. Both ended ``SIGNOFF PASS engine_eco``
with 30 checks and the same figures. The rule now names the engine's run
only where its report is missing (commit 4671ecc). CI ran beside the
sign-off runs, which lengthened it.

Results
-------

=====================================  =========================  =========================
Figure                                 ECO'd engine               ECO'd cluster
=====================================  =========================  =========================
Verdict, ``--release``                 SIGNOFF PASS, 30 checks    SIGNOFF FAIL, 29 pass,
                                                                  frozen and goals open
Record (figures against their rows)    30 of 30 equal             31 of 31 equal
Setup slack, worst                     +0.0502 ns                 +0.0146 ns
Hold slack, worst                      +0.0089 ns                 +0.0284 ns
Changed instances (limit 8%)           5.92%                      0 of the top's, by the
                                                                  DEF comparison (tool: row)
Static IR drop, VDD / VSS              0.54% / 0.63%              1.44% / 1.48%
Power, workload (estimate)             89.45 mW                   717.8 mW
Port skew, worst corner                37.6 ps                    19.6 ps
Clock latency, ``clk`` at SS           330.2 ps                   698.9 ps
=====================================  =========================  =========================

Flat timing over both ECO'd levels (run ``flat-eco-v2``), with the ECO'd
engine's netlist and parasitics from its release run in all eight places
and the top's from the ECO'd cluster's own release run, found no miss:

=========================  ===========  ===========  ===========
Worst slack, ns            SS           TT           FF
=========================  ===========  ===========  ===========
Setup, func                +0.0289      +0.2116
Setup, shift               +0.341       +0.6125
Hold, func and shift       +0.0226      +0.0152      +0.0089
Core skew of ``clk``       71.9 ps      75.6 ps      82.8 ps
=========================  ===========  ===========  ===========

The own checks on the ECO'd levels (run ``checks-eco-v2``) gave a
turnaround of 26 cycles (limit 28), no unknown control after a four-state
reset, 0 errors in a scan shift through the 18 cluster chains and both
engine chains, and an idle ratio of 8.6% (limit 15%, an estimate). The
rise of the idle ratio from the frozen cluster's 7.6% is leakage of the
SLVT cells that the ECO's repair put into the rescaling unit
(``runs/idle-eco.rst``). These figures equal those of the earlier runs on
the same design (``flat-eco-v1``, ``checks-eco-v1``).

``make handoff`` wrote all 22 hand-off files of the ECO'd engine and the
cluster into ``build/handoff`` (run ``handoff-v2``), each corner's timing
model in a session of its own and from constraints without a driving
cell. ``doc/integration.rst`` describes them.

What is open
------------

* The ECO'd cluster is not signed off: ``cluster_eco:frozen:run`` and
  ``cluster_eco:goals:eco_changed_pct`` in ``signoff/pending``. The
  frozen check was tried again in this release on the rebuilt layouts,
  with the signed-off DEF and with the signed-off database as start, and
  gave the same two refusals (runs ``try-frozen-def-v2`` and
  ``try-frozen-odb-v2``). ``flow/common/same_def.py`` stands in: the
  ECO'd cluster's DEF and the signed-off cluster's are the same layout.
* The frozen levels were signed off again after the tag, on the same
  rebuilt layouts: ``SIGNOFF PASS engine`` (29 checks) and ``SIGNOFF PASS
  cluster`` (30 checks), every figure equal to its row (runs
  ``signoff-engine-v2`` and ``signoff-cluster-v2``, commit 788b2e5). The
  own checks and flat timing of the frozen levels then passed with the
  figures of ``flat-v1`` and ``checks-v1`` (run ``checks-v2``).
* No single ``make -k signoff`` from a clean checkout of the tag was run.
  The runs above cover the release's levels, one command at a time.
* Design-review cases C7 (crosstalk on ``rst_n``, not analysed, since the
  flow has no noise analysis) and C9 (pins within a group are not in bus
  order), and 33.6 ps of the gap between the cluster model's ``clk``
  latency and sign-off's, whose cause is not traced
  (``doc/integration.rst``, section Views).

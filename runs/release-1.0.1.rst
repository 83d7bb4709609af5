Release 1.0.1
=============

Release 1.0.1 is the ECO'd cluster: the signed-off top ``ksap_cluster``
with the engine of the rounding ECO (``runs/eco.rst``) in its eight places,
at commit e85b1a9, on which the tag ``v1.0.1`` stands. **Release 1.0.1 is
signed off.** One clean-checkout run gave ``SIGNOFF PASS`` at all four
levels under ``--release``, and the project's own checks of the frozen and
the ECO'd levels passed. One analysis outside the sign-off, the crosstalk
estimate on the core reset, fails under its worst-case assumptions and is
listed as open below.

It differs from release 1.0 in two ways. The ECO'd cluster's configuration
has no ``[frozen]`` table and no goal on the ECO's changed share, because
its top is the signed-off top unchanged and the ECO is judged at
``engine_eco``, where it was made; release 1.0 had listed both as faults
of the sign-off command, which they were not. The hand-off SDCs are now
written from a timing session of the final database, so that they source
no file (``doc/integration.rst``, Views). The RTL, the patches, the
layouts and the other configurations are those of release 1.0.

The run
-------

Run ``release-1.0.1`` was one call in a fresh clone of commit e85b1a9 with
an empty build folder, with nothing else on the machine but analysis
sessions on four threads at most::

    make -k signoff SIGNOFF_FLAGS=--release

It started at 06:24:17 UTC on 24 December 2026 and ended at 10:36:26 UTC,
4 h 12 min 9 s of wall time. make built every layout (both frozen levels, the
ECO'd engine and the ECO'd cluster) in 14 min 46 s, then ran the sign-off
command on the engine, the cluster, the ECO'd engine and the ECO'd
cluster, with the project's own checks after each pair. The DEFs of the
ECO'd engine and of the cluster's top came out byte-identical to those of
release 1.0's build. The call's peak resident memory was 19.3 GB.

``make handoff`` followed on the same build (run ``handoff-1.0.1``, 4 min
26 s) and wrote all 22 views. Each of the four hand-off SDCs was written
by ``write_sdc`` and sources no file. Read back on the hand-off netlist,
slow views and parasitics, each equals line for line the constraints that
the project's own SDC gives on the same views: 1,656 lines for each engine
mode, and 1,967 and 1,930 for the cluster's functional and shift modes
(``runs/release-1.0.1/handoff_sdc.txt``).

========================  =================  ===============  ===============
Level                     Verdict            Checks passed    Ended (UTC)
========================  =================  ===============  ===============
engine                    SIGNOFF PASS       28 (6 N/A)       07:29
cluster                   SIGNOFF PASS       29 (5 N/A)       08:21
engine_eco                SIGNOFF PASS       29 (5 N/A)       09:21
cluster_eco               SIGNOFF PASS       29 (5 N/A)       10:28
========================  =================  ===============  ===============

Every level passed under ``--release``, which allows nothing open in
``signoff/pending``, and its record check found every figure equal to its
row in ``runs/signoff.csv``. ``lock`` was N/A in the clone, which holds no
reference copy of the locked limits; the same command with ``--only
lock`` passed at all four levels in the working checkout (run
``lock-1.0.1``, commit 2ce267f, whose limit files are those of e85b1a9).
The ECO'd cluster's frozen check reported N/A, as its configuration
holds no ``[frozen]`` table::

    N/A   frozen       the configuration freezes nothing


Figures
-------

=====================================  ==============  ==============  ==============  ==============
Figure                                 engine          cluster         engine_eco      cluster_eco
=====================================  ==============  ==============  ==============  ==============
Setup slack, worst (SS)                +0.0475 ns      +0.0146 ns      +0.0502 ns      +0.0146 ns
Hold slack, worst (FF)                 +0.0086 ns      +0.0284 ns      +0.0089 ns      +0.0284 ns
IR drop, VDD                           0.54%           1.43%           0.54%           1.44%
IR drop, VSS                           0.63%           1.47%           0.63%           1.48%
Port skew                              36.8 ps         19.6 ps         37.6 ps         19.6 ps
ECO's changed share                                                    5.92%
Power, workload at TT (estimate)       89.22 mW        715.9 mW        89.45 mW        717.8 mW
=====================================  ==============  ==============  ==============  ==============

The ECO changed 2,582 added and 62 removed instances of the engine's
44,668, 5.92% against the limit of 8%, with no pin, pin order, outline or
placement change (engine_eco's frozen check). The top of the ECO'd
cluster is the signed-off top, 0 of its 37,494 instances changed
(``flow/common/same_def.py``, a build check).

The own checks ran inside the same call, on the netlists and parasitics of
the sign-off runs:

=====================================  ======================  ======================
Figure                                 Frozen levels           ECO'd levels
=====================================  ======================  ======================
Flat setup, SS / TT                    +0.0315 / +0.2117 ns    +0.0289 / +0.2116 ns
Flat hold, SS / TT / FF                +0.0232 / +0.0155 /     +0.0226 / +0.0152 /
                                       +0.0086 ns              +0.0089 ns
Core skew, SS / TT / FF                71.0 / 75.8 / 82.7 ps   71.9 / 75.6 / 82.8 ps
Idle ratio (estimate)                  7.6%                    8.6%
Turnaround                             26 cycles               26 cycles
Unknown controls after a               0 of 349 (RTL),         0 of 349 (RTL),
four-state reset                       0 of 43 (netlist)       0 of 43 (netlist)
Scan shift                             18 + 2 chains,          18 + 2 chains,
                                       0 errors                0 errors
=====================================  ======================  ======================

Flat timing covers both modes at every corner, with each engine
instance's SPEF. The worst setup is in functional mode (shift mode: +0.341
ns at SS), and hold is the same in both modes. The SLVT share is
5.88% of the frozen engine's cells and 9.16% of the ECO'd engine's
(``checks/engine_slvt.py`` on the clone's final DEFs, run ``slvt-1.0.1``),
against the limit of 35%.

Summaries
---------

The command's summaries of the four levels are in ``runs/release-1.0.1/``.
From the ECO'd cluster's::

    PASS  slack        36 of 36 items passed, 2714 s
            note: timed by the project's Liberty views as given, not flat: ksap_engine
    PASS  drc          3 of 3 items passed, 3021 s
            note: the deck ran on 1167 of the die's 5832 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 3522 s
    PASS  ir           2 of 2 items passed, 3908 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS cluster_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

What is open
------------

* The command times each level by the level below's Liberty views, so the
  flat timing above is the own check across both levels. Its DRC ran on a
  sample of windows (1,167 of the ECO'd cluster's 5,832), as at every
  earlier release.
* Design-review case C7: with every neighbour switching together at FF,
  the glitch on the core reset's climb in the middle channel reaches the
  threshold of the hold buffer it drives (438 mV against 368 mV, run
  ``rst-noise``, ``runs/rst-noise.rst``), while the synchronizer's input
  keeps 157 mV of room. It stands in ``signoff/pending`` as an own item.
  A shield or a repeater on the climb was not tried, because the top is
  signed off.
* Design-review case C9: pins within a group are not in bus order.
* The clock latency gap between the hand-off SPEF and sign-off's
  extraction (33.5 ps of ``clk`` at SS, ``doc/integration.rst``) was
  measured at SS only.

Release 1.1, first clean-checkout run
=====================================

**Release 1.1 is not made.** This is the record of run
``release-1.1-run1``, the first ``make -k signoff SIGNOFF_FLAGS=--release``
of all five levels in a fresh clone of the candidate, commit d97a67b. The
three levels that release 1.1 ships, the ECO'd engine (``engine_eco``),
the ECO'd cluster (``cluster_eco``) and the reset ECO's top
(``cluster_reset_eco``), ended ``SIGNOFF PASS`` in it, and their own checks
and the crosstalk estimate on the core reset passed. The engine's sign-off
was killed by the kernel when the machine ran out of memory, so the call
gave no verdict for the engine and did not run the cluster, and make
ended with an error. Nothing in the design or its configurations failed.

The run
-------

The candidate d97a67b differs from the last signed-off state only in the
own row ``rst_noise_room_mv``, which it removes from ``signoff/pending``.
The call ran in a fresh clone of it with an empty build folder, with two
jobs::

    make -k -j2 signoff SIGNOFF_FLAGS=--release

It started at 03:09:11 UTC on 25 December 2026 and ended at 07:17:53 UTC
(4 h 8 min 42 s) with exit status 2. The engines' layouts and views were
built by 03:14, and the three tops by 03:39, beside the first sign-off
runs. All five final DEFs are byte-identical to those of the working
build, from which the five levels were signed off before (runs
``release-1.0.1`` and ``signoff-cluster-reset-eco-record``).

With two jobs, make started the engine's and the ECO'd engine's sign-off
runs together at 03:14, while the three tops' layouts were being built.
The machine has 47 GB and had no swap. At 03:21 the kernel ran out of
memory and killed the engine's sign-off command, whose main process held
8.2 GB. Two minutes earlier the engine's run held 20.1 GB: 8.7 GB in its
main process and 1.7 to 3.4 GB in each of four timing sessions. The run left no report, so its make rule failed at once, and
make skipped the cluster's sign-off and the frozen levels' own checks,
which wait on it. The ECO'd levels went on. A 32 GB swap file was added
to the machine at 04:27, outside the project; the most that the machine
used after that was 45.2 GB of memory, at 05:59, while three sign-off
runs shared it, and 4.6 GB of swap was in use at 07:14.

==================  =====================  ===============  ==================  ===========
Level               Verdict                Checks passed    Ran (UTC)           Commit
==================  =====================  ===============  ==================  ===========
engine              none (killed, 137)                      03:14 to 03:21      d97a67b
cluster             not run                                                     d97a67b
engine_eco          SIGNOFF PASS           29 (5 N/A)       03:14 to 04:35      d97a67b
cluster_eco         SIGNOFF PASS           29 (5 N/A)       04:35 to 07:12      d97a67b
cluster_reset_eco   SIGNOFF PASS           30 (4 N/A)       04:36 to 07:07      d97a67b
==================  =====================  ===============  ==================  ===========

Each level that ran passed under ``--release``, which allows nothing open.
``lock`` was N/A in the clone, which holds no reference copy of the
locked limits. The two tops ran side by side, with the engine's second
run below beside them, and took 2 h 31 min and 2 h 37 min.

Figures
-------

=====================================  ==============  ==============  ==================
Figure                                 engine_eco      cluster_eco     cluster_reset_eco
=====================================  ==============  ==============  ==================
Setup slack, worst (SS)                +0.0502 ns      +0.0146 ns      +0.0146 ns
Hold slack, worst (FF)                 +0.0089 ns      +0.0284 ns      +0.0284 ns
IR drop, worse rail                    0.63%           1.48%           1.48%
Port skew                              37.6 ps         19.6 ps         19.6 ps
Nets rerouted against the start                                        1
Power, workload at TT (estimate)       89.45 mW        717.8 mW        717.8 mW
Gate-level run, slowest                1,527 s         437 s           428 s
Gate-level time-out                    6,000 s         1,200 s         1,200 s
=====================================  ==============  ==============  ==================

The ECO'd engine changed 2,582 added and 62 removed instances, 5.92%. The
reset ECO's top changed no cell and rerouted one net (its frozen check,
12 of 12 items). Every figure equals that of the earlier runs of the same
layouts. Every gate-level run's wall time is in
``runs/release-1.1-run1/gatesim_times_*.txt``
(``checks/gatesim_times.py``).

The own checks ran inside the same call, on the netlists and parasitics of
the sign-off runs, for the ECO'd cluster and for the reset ECO's top, and
gave the same figures on both:

=====================================  =============================
Figure                                 ECO'd levels, either top
=====================================  =============================
Flat setup, SS / TT                    +0.0289 / +0.2116 ns
Flat hold, SS / TT / FF                +0.0226 / +0.0152 / +0.0089 ns
Core skew, SS / TT / FF                71.9 / 75.6 / 82.8 ps
Idle ratio (estimate)                  8.6%
Turnaround                             26 cycles
Unknown controls after a               0 of 349 (RTL), 0 of 43
four-state reset                       (netlist)
Scan shift                             18 + 2 chains, 0 errors
=====================================  =============================

The crosstalk estimate on the core reset (``make check-rst-noise`` on the
reset ECO's sign-off parasitics at FF, every neighbour switching together)
passed with the figures of run ``rst-noise-reset-eco``: least room 114.7 mV
on ``net10844``, and 225.6 mV high-going and 248.9 mV low-going at the
synchronizer's input in the simulation of the whole path.

The engine by hand
------------------

In the same build, the engine's sign-off was started again by hand at
04:29:40 (``make signoff-engine SIGNOFF_FLAGS=--release``), beside the
ECO'd engine's last minutes and then beside both tops. At 04:40 its
processes were given the least priority (nice 19), to keep the tops'
gate-level runs within their time-out. The four gate-level runs of the
synthesized netlist that it had started in the two minutes before got
almost no processor time from then on. Their logs stayed empty, and they
reached the time-out: ``SIGNOFF FAIL engine``, 27 checks passed, gatesim
21 of 24 items (``runs/release-1.1-run1/engine-by-hand-1.txt``). The runs
that it started after 04:40 ran at normal priority and passed. The
failure comes from that change of priority, not from the design, but it
is no pass.

A third run of the engine's sign-off, by hand in the same build at normal
priority, ran from 07:25:21 to 08:34:16 (1 h 8 min 55 s), beside the CI
run for its first 26 minutes, and ended ``SIGNOFF PASS engine``, 28 checks
(6 N/A) (run ``release-1.1-engine-by-hand-2``,
``runs/release-1.1-run1/engine-by-hand-2.txt``). Setup +0.0475 ns, hold
+0.0086 ns, IR drop 0.63%, port skew 36.8 ps and power 89.22 mW (an
estimate) equal release 1.0.1's. Its gate-level check passed 24 of 24
items in 3,603 s; the slowest run took 1,143 s against the 6,000 s
time-out (``runs/release-1.1-run1/gatesim_times_engine.txt``). This is the
frozen engine's first sign-off with ``patience = 5``. It does not make the
call's verdict: it is a second call, made after the first had failed.
The cluster's sign-off followed by hand in the same build, from 08:34:26
to 09:38:29 (1 h 4 min 3 s, alone), and ended ``SIGNOFF PASS cluster``, 29
checks (5 N/A), its levels check reading the engine's passing report (run
``release-1.1-cluster-by-hand``,
``runs/release-1.1-run1/cluster-by-hand.txt``). Setup +0.0146 ns, hold
+0.0284 ns, IR drop 1.47%, port skew 19.6 ps and power 715.9 mW (an
estimate) equal release 1.0.1's; its slowest gate-level run took 133 s.
So every one of the five levels has passed in this build, but in three
calls, not one.

What the run shows
------------------

* The ECO'd engine's sign-off passed with its gate-level runs under load
  within the new time-out (slowest 1,527 s of 6,000 s), so the time-out
  no longer decides the verdict.
* The three levels that release 1.1 ships pass from a clean checkout, with
  their own checks and the crosstalk estimate.
* The five-level call does not fit one session as run here. The engine's
  sign-off takes about 80 minutes alone, its last half hour on one or two
  cores while the eight-iteration runs finish. A top's sign-off takes
  about 70 minutes alone, and two side by side, with the engine's run
  beside them, took about 2.5 hours each. The two engines cannot start together on 47 GB without swap. In series
  the five levels and their checks take about 6.5 to 7 hours; side by side
  they save little, since the tops' runs use every core.

Not done
--------

* No call gave ``SIGNOFF PASS`` at all five levels, so release 1.1, its
  tag, its hand-off and the README's release entry are not made.
* The frozen levels' own checks ran last, by hand in the same build
  (``make -k signoff-checks``, run ``release-1.1-frozen-checks``), and
  passed with release 1.0.1's figures: flat setup +0.0315 ns (SS) and
  +0.2117 ns (TT), flat hold +0.0232 / +0.0155 / +0.0086 ns, no miss; skew
  71.0 / 75.8 / 82.7 ps; turnaround 26 cycles; 0 of 349 and 0 of 43
  unknown controls; scan shift through 18 + 2 chains with 0 errors; idle
  ratio 7.6% (an estimate). They too are a later call.
* ``make handoff`` was not run on this build.

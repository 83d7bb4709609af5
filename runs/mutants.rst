Mutants
=======

The mutant check first failed at both levels with no mutant on: it
simulates the RTL as Yosys writes it back, and two writes to a variable
slice (the rescaled word's 32-bit slots in ``ksap_rescale`` and the link
enables in ``ksap_sequencer``) came out as selects starting below bit 0,
which the RTL simulator placed at bit 0. Both the RTL and Yosys's text are
legal, and another simulator runs the latter correctly. The two writes now
loop over constant slices (commit 523179a), proved equal to the earlier
netlist.

With that fixed, both bars are met and five mutants survive:

=======  =======  ======  ===============================================================
Level    Draw     Number  Mutant
=======  =======  ======  ===============================================================
engine   all      14      ``ksap_sequencer``, ``rescale_centre_e[6]`` inverted at the register output
engine   control  97      ``ksap_rescale``, ``x2`` stuck at 1 (exponent stage loaded in every cycle)
cluster  control  98      ``u_engine0``, ``dot_start`` inverted at the input of ``ksap_dot_update``
cluster  control  102     ``u_engine1``, the ``x_exponent`` enable stuck at 1
cluster  control  108     ``u_engine2``, ``core_enable`` stuck at 1 (the root clock gate never closes)
=======  =======  ======  ===============================================================

None of them can be seen at the pins. All five are proved equivalent to
the design from every state reached after a core reset, with the proofs
below. The mutant check cannot use those proofs, so it still lists the
five as survivors.

How the check runs the bench
----------------------------

The check reads the RTL with Yosys (``read_slang``, assertions ignored),
flattens the level's top into one module and writes it back with every
drawn mutant behind a select bit that the plusarg ``+signoff_mutant=N``
sets. Verilator builds the bench around that module from the same bench
files, with the same defines (``FUNCTIONAL``, ``UNIT_DELAY``) as the RTL
runs and the gate-level runs, which take a netlist in place of the RTL.
The written-back module has no instances and numbers its internal nets,
so a bench reference such as ``dut.u_engine0.u_port.core_enable`` would
not compile in the mutant runs, and the command's rules for a bench
forbid reaching inside ``dut`` in any case. No define, plusarg or file
tells the bench whether it runs on the RTL, the written-back RTL or a
netlist. A bench assertion on an internal signal therefore cannot kill a
mutant in this check, and none was added. The bench, its files and its
twelve runs are unchanged, and so are ``signoff/engine.toml`` and
``signoff/cluster.toml``.

Proofs
------

``formal/mutants.sby`` holds a proof task for each mutant (two for the root
gate) and the two tasks that must fail (below). The paths in it are
relative to the project's root, from where it runs::

    sby -f --prefix build/formal/mutants formal/mutants.sby TASK

Run alone, ``root_gate_base`` needs more than two hours (below).

The engine is read as it stands in ``rtl/``, with its macros cut out, so
that their read data is free in every cycle, and every engine input free,
which covers all traffic that the cluster can send. The root gate is
modelled open (``formal/models.sv``), which the two ``root_gate`` tasks
justify. Each check is bound into the RTL and carries the mutant's
register beside the design's, built from the design's own signals, and
asserts that in every cycle in which a reader uses that register, the
mutant's value is taken from the same inputs as the design's. The checks
start after the first core reset. Where a task cuts a datapath bus
(``front_next`` and the read registers), the bus is free, which allows
more behaviour than the design has.

=====================  ========================================  ==============  ========
Task                   What is shown                             Engine          Time
=====================  ========================================  ==============  ========
``exponent_stage``     97: ``low`` and ``base`` are unchanged    IC3             10 s
                       from the x2 cycle to the end of every
                       emission, on ``ksap_rescale`` alone with
                       free inputs
``centre_exponent``    14: every Dr job loads in phase 3 of its  IC3             3 s
                       window, when the toggling bit reads
                       true, and the keep and shift that
                       x and r jobs load are never read
``dot_start``          98: ``reference``, ``dot_e_d`` and        IC3             62 s
                       ``dot_e_r`` do not change between
                       ``dot_start`` and the last ``valid_s``
                       of the job
``x_exponent``         102: an r job's exponent word is          IC3             116 s
                       written 8 cycles after its x job
                       loaded, and ``e_q`` of the cycle before
                       is that x job's exponent
``root_gate_step``     108: see below, induction step            k-induction     27 min
``root_gate_base``     108: base case, cycles 0 to 21            BMC             2 h 3 min
=====================  ========================================  ==============  ========

The times are those of ``build/mut-formal/final_*``, and for the root
gate of ``final_root_gate_step`` and ``base_root_gate_base`` (below). IC3 is
ABC's ``pdr``, the k-induction is Yosys-SMTBMC with Yices, and the base
case runs ABC's ``bmc3``.

With ``core_enable`` stuck at 1 the core is clocked in the cycles in which
the design stops its clock. The mutant changes nothing if, in each such
cycle, no core register would change, no macro is enabled, and no read
register or unload beat takes macro read data in the next cycle, since a
macro's output then differs (the design holds it, the mutant's read with
its enable low gives X). ``formal/root_gate.sv`` states the last two, and
``formal/fixed_point.py`` adds the first to the flattened netlist as one
comparison of every register's D input with its output, outside the port (284
registers, 6,980 bits). Every register is kept, so that none that feeds
only a cut macro is left out. Further assertions in the same task hold the
sequencer running exactly while the port solves, the rescaling unit only
while the sequencer runs, and every counter within its range. The
induction step passes at 22 cycles (``final_root_gate_step``, 26 min 49 s).
The base case must then show that nothing fails in cycles 0 to 21 from any
start. The gate can first close in cycle 17, 16 cycles after a core reset,
and each cycle from there on takes the solver longer: cycles 0 to 19 took
73 min in ``base_root_gate_base``, which then stopped at its time limit,
and cycles 20 and 21 were run apart and side by side on the same model
(``yosys-abc -c "read_aiger model/design_aiger.aig; fold; strash; bmc3 -S
20 -F 21"``, and ``-S 21 -F 22``), 21 and 29 min (``base-frame20.log`` and
``base-frame21.log``), 2 h 3 min of solver time in all. No cycle failed, so
the proof is complete. The mutant's effect is on power alone, which the
idle-ratio check measures (not run on the mutant).

The base case was later run to its end in one go, as the task stands
(``sby -f --prefix build/formal/onego formal/mutants.sby root_gate_base``,
run ``formal-root-gate-onego``, with ``formal/`` as committed): ABC's
``bmc3`` passed all 22 cycles (``DONE (PASS, rc=0)``, no trace) in 3 h 52
min of wall time and 3 h 22 min of process time, beside other runs. Cycle
17 took 27 min, 18 about 37 min, 19 48 min, 20 57 min and 21 62 min.

The same result makes the open root gate of the other tasks' model exact,
so their proofs hold for the engine with its gate.

Bad inputs
----------

Each check was seen to fail once on a design in which its mutant can be
told apart. The first two stand in ``formal/mutants.sby`` with ``expect
fail``. The others ran on copies of ``rtl/`` with one line changed.

=========================================  =================  ======================================
Input                                      Task               Result
=========================================  =================  ======================================
``ksap_dot_update`` alone, inputs free     dot_start_alone    fails at step 4 (``final_dot_start_alone``)
``ksap_rescale`` alone, inputs free        x_exponent_alone   fails at step 4 (``final_x_exponent_alone``)
x2 one cycle early, in the x1 cycle        exponent_stage     fails at step 4 (``neg-early-x2``)
``LANES = 2``, Dr jobs load in phase 4     centre_exponent    fails at step 94 (``neg-lanes2``)
root gate tail of 2 cycles, not 16         root_gate_base     fails at step 3: ``row_end_mu`` of the
                                                              sequencer still shifts when the gate
                                                              closes (``neg-short-tail``)
=========================================  =================  ======================================

The folders are under ``build/mut-formal``. A reference reset held
through the whole turnaround was also tried against ``dot_start``, and the
proof passed (``neg-turn-reset``), because the last Dr job's ``dot_start``
already falls in the turnaround. It is not a bad input for that check.

Runs
----

Each mutant was applied by hand to a copy of ``rtl/`` (``build/mut-rtl/NAME``),
with the edit that the check makes: the one reader of ``dot_start`` in
``ksap_dot_update`` inverted, the ``x_exponent`` and ``x2`` conditions
replaced by 1, ``core_enable`` tied to 1, and ``rescale_centre_e`` stored
with its hold path reading the output with bit 6 inverted. A copy with
``use_b`` inverted in ``ksap_rescale``, a mutant that the check catches,
served as a control.

==================  ======================  =======================
Copy                Verilator, 12 runs      Four-state, seed 1, 3 runs
==================  ======================  =======================
unmutated           12 pass                 3 pass
``dot_start``       12 pass                 3 pass
``x_exponent``      12 pass                 3 pass
``core_enable``     12 pass                 3 pass
``centre_e[6]``     12 pass                 3 pass
``x2``              12 pass                 3 pass
control             11 fail, ``reset_cdc``  3 fail
                    passes
==================  ======================  =======================

The Verilator runs are the bench's twelve runs as the check gives them
(``build/mut-rtl/run-NAME``, 1 to 3 s each). The four-state runs are
``workload``, ``random`` with seed 6 and one iteration, and ``edges``, in
the four-state simulator with seed 1 (``build/mut-rtl/fourstate-NAME``, 10 to
17 s each).

The check at each level was run with ``--only mutants`` and ``-j 4``
on the unchanged bench:

=======  ==================  ==================  ==================  ==================  ================
Level    All, before         All, after          Control, before     Control, after      Run
=======  ==================  ==================  ==================  ==================  ================
engine   29 of 30 (PASS)     29 of 30 (PASS)     19 of 20 (PASS)     19 of 20 (PASS)     ``mut-so-engine``, 5 min 20 s
cluster  30 of 30 (PASS)     30 of 30 (PASS)     17 of 20 (PASS)     17 of 20 (PASS)     ``mut-so-cluster``, 12 min 29 s
=======  ==================  ==================  ==================  ==================  ================

The same five survive (engine 14 and 97, cluster 98, 102 and 108), as
they must: the command counts a mutant as equivalent only by its own
proof, which gives up on these after about a minute. Each now has a
complete proof of its own in ``formal/``. The gate-level simulation and
coverage checks were not run, because the bench did not change. The
idle-ratio check was not run on the ``core_enable`` mutant.

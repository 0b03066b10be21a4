Equivalence runs against release 2.2
====================================

The lockstep and formal equivalence runs compared the upstream units with
release 1.3, so every receive run and every crate run was a listed miss
by function and showed nothing about later changes. We moved their base
to release 2.2 (``db99e94``). After it, ``main`` adds the loss report of a
type symbol spoiled in a window (``rx_type_lost``), an output of the
receiver and an input of the crate side. All runs below are on the RTL
of ``ee9cf88``.

Lockstep runs
-------------

With only the base moved, every listed release 1.3 miss but one passed,
and the script failed because they were still listed:

::

   FAIL time_base passes but is listed in tests/known_failures.txt
   FAIL receive_phases_1 passes but is listed in tests/known_failures.txt
   ...
   KNOWN FAILURE crate_probe_loss: ...
   FAIL 16 equivalence runs

The pair script used to leave every new port out without being asked.
It now stops unless each such port is named, as an excluded output
(``rx_type_lost`` of the receiver) or as an input tied to the value that
the base stands for (``rx_type_lost`` of the crate side, low). A tied
input driven away from its value counts as a mismatch. The
``unnamed_port`` check writes the receiver pair without its exclusion and
must be refused. With the 16 entries gone, the run passes:

::

   pass unnamed_port (lockstep: ports of the new version only, neither excluded nor tied: rx_type_lost)
   pass time_base: equivalence: 61529 ticks compared, 0 mismatches
   pass receive_window_request: equivalence: 80000 ticks compared, 0 mismatches, excluded rx_type_lost: set in 186 ticks
   pass receive_plant (differs on rx_align_window: 836 ticks, unplanted none)
   pass crate_seed_1: equivalence: 19905 ticks compared, 0 mismatches
   KNOWN FAILURE crate_probe_loss: The upstream crate side differs from release 2.2 by function: ...
   pass crate_probe_loss_unreported: equivalence: 19885 ticks compared, 0 mismatches
   pass crate_plant (differs on reg_rdata: 5500 ticks, unplanted none)
   PASS equivalence against db99e94, 1 known failures

``crate_probe_loss`` still differs, because its bench reports the spoiled
type symbols (10 ticks on the tied input) and the crate side answers them
with align frames (60 ticks of ``line_word``). It stays listed with that
reason, and the new ``crate_probe_loss_unreported`` runs its schedule
without the report. A further run with an entry for a run that the script
does not run failed with ``FAIL receive_phases_9 is listed ... but not
run``. The whole script takes about 4 minutes on two cores.

.. list-table::
   :header-rows: 1

   * - Runs
     - In the list against release 1.3
     - Against release 2.2
   * - ``time_base``
     - Listed miss
     - Pass, 0 mismatches
   * - 12 receive runs (11 before)
     - 11 listed misses
     - Pass, 0 mismatches, ``rx_type_lost`` set in 29 to 187 ticks
   * - ``crate_seed_1`` to 3, ``crate_link_reset``
     - Listed misses
     - Pass, 0 mismatches
   * - ``crate_probe_loss``
     - Listed miss (align request from the type byte)
     - Listed miss (loss report)
   * - ``crate_probe_loss_unreported``
     - Not yet written
     - Pass, 0 mismatches
   * - Parent clock block, encoder
     - Not listed
     - Pass, 0 mismatches
   * - Five plants
     - Not listed
     - Each differs on its output

Formal proofs
-------------

``formal_receiver.sh --plant`` and ``formal_parent_clocks.sh --plant``
had both been reported as caught on an error of Yosys, not on an unproven
cell. ``equiv_simple`` left the planted cells open, and ``equiv_induct``
then stopped:

::

   ERROR: No SAT model available for cell tracker.tag_line ($mem_v2).
   ERROR: No SAT model available for cell activity_buffer_gate (DCCA).

The receiver's script matched the first ``unproven $equiv cells`` line of
the log, written by ``equiv_simple`` before any proof, and the parent
script took any failure. The receiver's memories are now mapped to flops,
the parent block's induction leaves the black-box primitives out, and a
failure counts only where Yosys stops at ``equiv_status -assert``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``formal_receiver.sh``
     - ``PASS Of those cells 3077 are proven and 0 are unproven. against db99e94``
   * - ``formal_receiver.sh --plant``
     - ``FAIL ... Found a total of 2 unproven $equiv cells.``
   * - ``BASE=c5915ef formal_receiver.sh``
     - ``FAIL upstream receiver not compared with c5915ef`` (ports differ)
   * - ``formal_parent_clocks.sh``
     - 224 cells proven against ``db99e94`` and ``26525d7``
   * - ``formal_parent_clocks.sh --plant``
     - 1 unproven cell against ``db99e94`` and ``26525d7``

Not checked: the lockstep pairs see only what the benches drive, and the
crate bench never enables group 2. ``parent_clocks`` and ``time_base``
have not changed since release 2.2, so their runs compare identical RTL
for now. Leaving the primitives out of the induction can only lose
proofs, not add false ones, but a change that reaches the logic only
through a primitive's output would need ``equiv_simple`` to prove it.

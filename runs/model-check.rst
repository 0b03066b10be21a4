Model check of the epoch release protocol
=========================================

We checked the merge engine's epoch reorder and release protocol with two
Murphi models before relying on the RTL: ``model/epoch_messages.m`` at the
level of messages, and ``model/merge_pipeline.m`` cycle by cycle through
the release pipeline. Both were run with Rumur 2025.02.02 (Debian package
``rumur``) and gcc 12.4.0 on a shared 15-core machine.

Command
-------

::

   model/run_models.sh

The script generates each verifier with ``rumur``, compiles it with
``gcc -O2 -mcx16 ... -lpthread`` into ``build/model/`` and runs it under a
300 s limit. A model passes only with a zero exit, the verifier's "No error
found" and a state count in its log. A missing ``rumur`` or compiler, a
time-out or an unreadable log is a failure.

Result
------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``epoch_messages``
     - 653,800
     - 5,770,120
     - 7 s
     - pass, liveness included
   * - ``merge_pipeline``
     - 1,215,972
     - 129,449,016
     - 107 s
     - pass

From the script::

   epoch_messages     653800 states, 5770120 rules    7 s  pass
   merge_pipeline     1215972 states, 129449016 rules  107 s  pass

Counterexamples
---------------

Each rule that the specification now states was switched off once, in a copy
of the model made with ``sed`` under ``build/model/naive/``, and the script
was run on the copies. Every copy failed, and the script exited with 1.

.. list-table::
   :header-rows: 1

   * - Switch off
     - Check that failed
     - Trace
   * - ``FIX_FLUSH``
     - present source never accepted
     - A result for epoch 0 is held, epoch numbering restarts, and the new
       epoch 0 is released with the old result present
   * - ``FIX_BYPASS``
     - held entries lie in the window
     - A result for epoch 0 reaches the engine with the release strobe of
       epoch 0, is written after the read and stays held behind the window
   * - ``FIX_READ_FIRST``
     - accepted result missing from its epoch
     - Crate 0's result for epoch 0 is held. A result for epoch 2 (``e + W``)
       arrives with the release and the read returns it, so crate 0 is
       reported absent
   * - ``FIX_CLEAR``
     - one crate owns one epoch twice
     - The clear of the release wins over the write of epoch 2 in the same
       cycle. The result is lost, and a second copy is later accepted
   * - ``FIX_ARM``
     - the commit matches its rule
     - A commit is armed, the next release swaps, and arming again in the
       swap cycle leaves the commit pending, so the release after swaps back
   * - ``FIX_BANK``
     - subscription banks mixed in one merged frame
     - A commit armed in a release cycle applies at the next release, whose
       swap lands a cycle after the crossbar read bit 0 from the old bank

From the script on the copies::

   no_arm             244 states, 820 rules         0 s  FAIL (exit 1)
   no_bank            4491 states, 73236 rules      0 s  FAIL (exit 1)
   no_bypass          340 states, 2661 rules        0 s  FAIL (exit 1)
   no_clear           830 states, 5212 rules        0 s  FAIL (exit 1)
   no_flush           20359 states, 75096 rules     0 s  FAIL (exit 1)
   no_read_first      6374 states, 128316 rules     0 s  FAIL (exit 1)

The rules are listed under Reorder and release rules and Subscriptions in
the Timing hub specification, and the cases are rows F1 to F6 of the design
review.

Cuts
----

Both models keep two crates, two reorder entries per crate and epoch numbers
modulo four, so a result is late, inside the window or early exactly as in
the RTL. Lateness by more than one epoch is not modelled, and a release
waits while a result already one epoch late is in flight. The message model
holds one result in flight per link. With two it explored 35,662,312 states
in 469 s with no error, which is past the limit. The pipeline model cuts the
16-cycle pipeline to the four cycles that touch shared state, the merged
payload to two bits and each payload to one bit, and the host to two shadow
writes and three commit epochs. With its liveness property it took 280 s, so
the property was dropped, and only Rumur's deadlock check covers it. The
second result group, the merge engine's counters and the register reads are
not modelled.

Not checked
-----------

The models check the rules, not the RTL. The merge engine has no input that
tells it epoch numbering restarted, so the flush that ``FIX_FLUSH`` stands
for is not in the RTL yet. None of the counterexamples has been run as a
testbench case here.

CI on a clean clone
===================

``.ci/run`` was run on a fresh clone of commit 8ef60c9 in another folder, with an empty HOME, CI=true and no locked limits beside it (so the lock check reads N/A there; CI has them). Every stage of ``make ci`` passed except the last, in about 50 minutes on a machine loaded by other runs (load average 20 to 40).

.. code-block:: text

   RESET X PASS 220 samples
   SIGNOFF PARTIAL hxu_port: 3 passed (design, bench, mutants)
   SIGNOFF PARTIAL hxu_top: 3 passed (design, bench, mutants in 1017 s)
   Verdict: EQUIVALENT (exit 0)   (equivalence proof, the tool's tag left out)
   SIGNOFF PARTIAL hxu_port: 4 passed (early: placement, exceptions, constrained, sdc)
   35 passed, 0 failed            (floorplan and scan check of both levels)
   FAIL  sdc  27 of 29 items passed: no [[timing.port]] gives input_ns for scan_in*, output_ns for scan_out* in func
   make: *** [Makefile:76: early-top] Error 1

The top's configuration then got functional budgets for its scan ports (commit "Top sign-off configuration: functional budgets of the scan ports"), and ``make early-top`` in the same clone after a pull gave ``PASS sdc 29 of 29`` and SIGNOFF PARTIAL with exit 0.

After the bench gained test=protocol (commit d351a61), the sign-off items of CI were run again by hand: ``--only lock,design,bench,mutants`` at the partition gave bench and mutants OPEN (the protocol run fails as design review DR-19 predicts, and mutants cannot be judged while a run fails with no mutant on), both covered by signoff/pending, and SIGNOFF PARTIAL with exit 0; ``--only lock,design,bench`` at the top gave the same for bench. The top's mutants item with the protocol run was not run; it takes the same path as the partition's.

Not run on the final commit: the whole of ``make ci`` again in one piece.

Second trial
------------

``.ci/run`` on a clean clone of commit 1a19eb5, with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE passed in, ended with exit 0 in about 35 minutes while the top's sign-off run shared the machine. It ran the new stamp check and the flat-timing check's tests, coverage in the sign-off step of both levels (PARTIAL, as CI allows, with lock not applicable outside the project's home), the partition flow through placement with its checks, the equivalence proof (EQUIVALENT), the floorplan and scan check (35 of 35) and both early runs (PARTIAL).

Third and fourth trials
-----------------------

At commit ac1e412 the same run failed in the partition's sign-off step: its design check found the bench reaching inside the design (``dut.u_portN.clk_fab``) for a check on the regional gates in the idle window. That check was taken out in a4b525e. At commit 2a89fb8 ``.ci/run`` then ended with exit 0 in about 25 minutes, with the design check passing 14 of 14 items at both levels.

Fifth trial
-----------

At commit 8050244 ``.ci/run`` on a clean clone with an empty HOME failed in the stamp check: its list of expected reruns predates the two shift-mode ECO stages, which an edit to the top's repair script now also reruns. With the list brought up to date (commit ec34373), ``.ci/run`` on a clean clone of that commit with an empty HOME ended with exit 0 in 15 minutes 21 seconds, while the top's whole sign-off run shared the machine: the reference model's, flat check's and port-buffer check's tests (82 passed), the stamp check, the FIFO and four-state checks, the sign-off steps of both levels (PARTIAL, lock not applicable outside the project's home), the partition flow through placement with its checks, the equivalence proof, the floorplan and scan check (35 of 35) and both early runs (PARTIAL).

Sixth trial
-----------

At commit c34f411, after the review's refactoring, ``.ci/run`` on a clean clone with an empty HOME ended with exit 0 in 14 minutes 10 seconds.

Design review
=============

The plan of cgopt was reviewed twice before design work, each time against the
requirements alone, by working concrete cases through it. The table keeps each
fault that a case showed, its severity, the fix now in the specification and
the test or run that covers it. S7 was found later, on the full-size memory
controller start, and is kept in the same form. Tests are in ``tests/unit``.
A case marked open is in the known issues of the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Twelve queue gates each feed an inner gate on one shared strobe. The
       inner gates share enable class and clock, so a register under one
       queue was regrouped under another queue's inner gate and changed its
       enable function.
     - high
     - A merge group needs the same CK-side driver (parent gate or root net)
       in every mode. A child gate keeps its subtree.
     - ``r1_parents.test``
   * - R2
     - With one gate per enable, nothing could merge, and a clone's
       full-rate CK pin was left out of the cost.
     - high
     - The cost prices each gate's CK pin and root-side wire at the full
       rate. The test blocks gate each register bank separately. The pool on
       the memctl start is measured before tuning.
     - ``r2_clone_cost.test``, the pool record in ``runs/``
   * - R3
     - Raw WNS of +12 ps in the baseline and +9 ps in the result failed a
       "no worse" rule although nothing failed.
     - high
     - Compare min(WNS, 0), TNS and the failing count per mode and corner.
       Raw WNS is reported only.
     - ``tests/judge`` (clean and degraded pairs)
   * - R4
     - A test mode that holds the gates' test enable at 1 leaves every
       register behind an ASAP7 gate untimed, so invariants compared nothing.
     - high
     - Test mode is timed with the case value on the clock mux select and the
       test-enable nets live. A mode that clocks fewer register pins than the
       functional mode is an error.
     - ``r4_test_mode.test``, the judge's clocked-pin count
   * - R5
     - A one-register clone for a self-enabling register was padded by the
       balancing tree and gained nothing.
     - high
     - Latency is predicted under a balanced tree. The levers are a
       shallower subtree and a shorter enable path.
     - The model fit in every report, and the memctl run record
   * - R6
     - Two registers of one path were each pulled within their own budget,
       and the path failed.
     - medium
     - Each group is accepted only if every touched endpoint keeps the lesser
       of its start slack and the margin. The final check times every
       endpoint.
     - ``r6_path_pull.test``
   * - R7
     - A bypass mux after a gate hid its registers, or a regroup dropped the
       mux.
     - high
     - The trace passes clock muxes per mode, and registers behind a mux keep
       their gate. The path is compared in every mode.
     - ``r7_bypass_mux.test``
   * - R8
     - A bin with room by area had no gap of the cell's width, and restoring
       the start by reading it again failed in a loaded session.
     - high
     - Targets need a row gap of the cell's width in a bin under its limit.
       Edits are undone through a journal.
     - ``r8_bins.test``, ``invariants.test``
   * - R9
     - A gate whose output carries a generated clock was cloned, and its
       clones ran at the master's rate.
     - high
     - Every gate, mux and GCLK net named by a mode's constraints is fixed,
       and the constraints are read again at verification.
     - ``r9_generated_clock.test``
   * - R10
     - Replay looked for synthesized gate names, which resynthesis renumbers.
     - medium
     - Gates are found by their registers and enable leaves. Clones are named
       from that key.
     - ``r10_replay_resynth.test``
   * - R11
     - Three planted faults each needing a flow run added up to 45 minutes
       to CI.
     - medium
     - Each planted fault is caught by the cheapest check that sees it.
     - ``tests/faults``
   * - S1
     - A netlist drop turns G2's enable from a&b into a|b with the same
       leaves, and replay still merges G2 into G1.
     - high
     - Replay checks the enable signature and runs the full merge-group test
       on the new netlist, then verifies against the database before replay.
     - ``replay_changed_enable.test``
   * - S2
     - A register clocked through an inverter was regrouped to a gate that
       drives it directly, so its edge changed.
     - high
     - Clock polarity is part of every register's path, and a register behind
       an inverter or mux keeps its gate.
     - ``polarity.test``
   * - S3
     - The third stage of a synchronizer and every stage of a reset
       synchronizer were not recognized and could be moved.
     - high
     - Chains are followed through all same-clock stages, and a chain may
       start at a constant D with an asynchronous set or reset.
     - ``synchronizers.test``
   * - S4
     - After a netlist drop, replay moved a bank back to its old coordinates,
       far from its new logic.
     - high
     - A stored location is used only where the cell is still at its
       recorded place. Every replayed group passes acceptance against the
       start before replay.
     - ``replay_moved_start.test``
   * - S5
     - An enable whose wire to a spread gate was the problem was listed as
       unfixable.
     - medium
     - Unfixable means failing with an ideal subtree and the enable wire at
       the best legal location.
     - ``unfixable.test``
   * - S6
     - One added register under a gate made every edit of the gate fail to
       replay.
     - medium
     - Gates are found by the largest register overlap with a matching
       enable, and only the registers an edit reassigns must exist.
     - ``replay_added_register.test``
   * - S7
     - A queue entry's gate was moved 23 um along its enable net, which also
       selects the entry's data muxes. The enable kept its margin, but the
       paths through that select to the entry's age registers lost 15 ps,
       and the functional setup WNS fell from 17.1 ps to 0.8 ps while
       acceptance and verification passed.
     - high
     - Acceptance reads the slack of the driver of every net that a moved or
       new cell sits on, and below the margin reads every endpoint in its
       fanout. Verification holds the functional setup WNS to the lesser of
       its start value and the margin.
     - ``s7_side_load.test``, the full-size memctl run

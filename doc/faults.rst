Planted faults
==============

CI plants faults in copies of the tool and of the memctl constraints and passes
only when a check catches each one. The faults are listed in
``tests/faults/faults.tsv``, which ``tests/faults/draw.tcl`` writes and which is
committed before any run. ``tests/faults/run.sh`` applies every row to its own
copy of the repository in ``build/faults/copy-N`` and runs the check that the
row names. The real files are never edited.

Drawing
-------

``tclsh tests/faults/draw.tcl -seed N -tool COUNT -constraint COUNT`` adds rows
and prints what it drew. The draw first runs the unit tests once in a scratch
copy with a trace on every tool proc. Tool lines are then drawn from the procs
that some test entered, in ``model.tcl``, ``verify.tcl``, ``changes.tcl``,
``decide.tcl`` and ``place.tcl``, and the row names the test files that entered
the proc. Constraint lines are drawn from ``memctl.sdc`` and from the settings
in ``config.mk`` that the tool session itself reads, since no other setting can
be seen without a second flow run. A line is picked first and then one of the
operators that apply to it, each with the same seeded generator, so a seed gives
the same rows from the same sources.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Operator
     - Files
     - Change
   * - ``negate_comparison``
     - Tcl
     - ``<`` and ``>=``, ``>`` and ``<=``, ``==`` and ``!=``, ``eq`` and
       ``ne``, ``in`` and ``ni`` are exchanged
   * - ``swap_and_or``
     - Tcl
     - ``&&`` and ``||`` are exchanged
   * - ``step_constant``
     - Tcl, make
     - a number other than 0 or 1 gains one unit in its last digit
   * - ``swap_min_max``
     - Tcl
     - ``min(`` and ``max(`` are exchanged
   * - ``drop_statement``
     - Tcl, make
     - a complete command or setting is removed
   * - ``flip_literal``
     - Tcl, make
     - a bare 0 or 1, or ``true`` or ``false``, is inverted
   * - ``swap_arguments``
     - Tcl
     - the two variable arguments of a bracketed command are exchanged
   * - ``drop_constraint``
     - SDC
     - a constraint command is removed
   * - ``change_case_value``
     - SDC
     - the value of ``set_case_analysis`` is inverted
   * - ``change_period``
     - SDC
     - a clock period is doubled
   * - ``swap_setup_hold``
     - SDC
     - ``-setup`` and ``-hold`` are exchanged

Quoted strings and regular expressions are masked before a Tcl line is
searched, so no operator lands in a message or a pattern.

Table
-----

Each row keeps the file, its context (the proc, or the label comment above an
SDC or make line), the line text with the lines before and after it, the
operator, which of its places in the line was drawn, the mutated text, the
check and the status. The runner finds a line by its text, narrowed by the
context and then by the neighbours, and never by its number. Rows are changed
only through the script:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Use
   * - ``-follow ID FILE TEXT``
     - The line was renamed, moved or rewritten. The same operator is put at
       the same place of the new text.
   * - ``-equivalent ID REASON``
     - No check can see the fault. The row stays with the reason, is no
       longer run, and another row is drawn.
   * - ``-remove ID REASON``
     - The row no longer builds, or its logic is deleted.

Later draws only add rows.

Checks
------

A tool row is checked by the unit test files that it names, run two at a time
through ``tests/unit/run.sh``, and the run stops at the first pair that
catches. It is caught when a test fails that passes on the clean copy.
``-recheck`` repeats the coverage run and adds test files written after a row
was drawn.

A constraint or setting row is checked on the reduced memctl start
(``build/memctl-reduced/results/asap7/memctl/start/3_place.odb``, or the folder
in ``REDUCED_START``) in an ORFS session loaded as for a tool run, with the
copy's ``func.sdc`` and ``test.sdc`` given in ``-modes``. The session runs
``check_clock_gates`` against a snapshot that the clean copy writes from the
committed constraints, as an optimizing run writes one at its start. A
constraint that changes a register's clock path, leaves a name matching
nothing, cannot be read, or makes a mode's WNS or TNS worse is therefore
caught. One that only removes a check, or loosens one, is not.

Every check is first run once on a clean copy, and a row passes only if the
clean copy passes the same check. The clean session runs on one core beside
the unit tests on the other two. A test file that ends without its summary, a
time-out, or a session error that is not one of the tool's own messages is a
crash and never a catch. The run ends with ``N passed, M failed`` and exits
non-zero when any row fails or cannot be applied. It also fails when the table
has fewer than three active rows or no constraint row.

Rows
----

.. list-table::
   :header-rows: 1
   :widths: 5 27 20 22 26

   * - Row
     - Line
     - Operator
     - Check
     - Last result
   * - 1
     - ``changes.tcl``, ``edit``: ``dict set resolved registers $present``
     - ``drop_statement``
     - unit tests, 6 files
     - caught by ``replay_added_register.test`` (S6-2.1 to S6-2.3)
   * - 2
     - ``model.tcl``, ``model_reset``: ``array unset trace_memo``
     - ``drop_statement``
     - none
     - equivalent: ``trace_memo`` is read only inside ``model_build``, after
       its own clear for each mode
   * - 3
     - ``memctl.sdc``, test enable:
       ``set_input_delay {*}$test_clock -min 0 [get_ports test_mode]``
     - ``drop_constraint``
     - ``check_clock_gates``
     - caught. The fault step passed in the CI run of 0bd61ba, and in a
       local run of the same step the tool stopped on reading the test
       mode's constraints, since the input delay on ``test_mode`` has no
       ``-min``. The run of 4f53df1 did not catch it on
       the line before its rewrite (fe22f1c).
   * - 4
     - ``model.tcl``, ``model_driver``: ``set result {}``
     - ``drop_statement``
     - unit tests, 19 files
     - caught by 26 tests, first in ``bad_input.test``

The results of rows 1 and 4 are those of the run of 4f53df1, which took
232 s on three cores on the reduced start that CI builds.

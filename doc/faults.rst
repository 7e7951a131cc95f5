Planted faults
==============

CI plants faults in copies of the tool and of the constraints of memctl and
eccdp, and passes only when a check catches each one. The faults are listed in
``tests/faults/faults.tsv``, which ``tests/faults/draw.tcl`` writes and which is
committed before any run. ``tests/faults/run.sh`` applies every row to its own
copy of the repository in ``build/faults/copy-N`` and runs the checks that the
row names. The real files are never edited.

Drawing
-------

``tclsh tests/faults/draw.tcl -seed N -tool COUNT -constraint COUNT -block NAME``
adds rows and prints what it drew. Both counts default to 0 and the block to
memctl. When tool lines are drawn, the draw first runs the unit tests once in a
scratch copy with a trace on every tool proc. Tool lines are then drawn from the
procs that some test entered, in ``model.tcl``, ``verify.tcl``, ``changes.tcl``,
``decide.tcl`` and ``place.tcl``, and the row names the test files that entered
the proc. Constraint lines are drawn from the files of the named block only:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Block
     - Constraint files
   * - memctl
     - ``blocks/memctl/constraints/memctl.sdc``, ``blocks/memctl/flow/config.mk``
   * - eccdp
     - ``blocks/eccdp/constraints/eccdp.sdc``, ``blocks/eccdp/flow/config.mk``

Of a ``config.mk``, only the settings that the tool session itself reads are
drawn, since no other setting can be seen without a second flow run. A line is
picked first and then one of the operators that apply to it, each with the same
seeded generator, so a seed gives the same rows from the same sources.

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
     - a clock period, after ``-period`` or in a ``set`` of a variable whose
       name ends in ``period``, is doubled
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

A constraint or setting row is checked on the reduced start of the block whose
file it changes, ``build/BLOCK-reduced/results/PLATFORM/BLOCK/start/3_place.odb``,
where the platform is the ``PLATFORM`` of the block's flow settings. The test
command builds both reduced starts before it plants the faults. A row whose file
lies in no block fails. The row names one or two checks, which run in order and
stop at the first that catches:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Run on the copy
   * - ``check_clock_gates``
     - An ORFS session loaded as for a tool run, with the copy's constraints of
       every mode from the block's ``modes`` file given in ``-modes``. The
       session runs ``check_clock_gates`` against a snapshot that the clean
       copy writes from the committed constraints, as an optimizing run writes
       one at its start. It catches a constraint that changes a register's
       clock path, leaves a name matching nothing, cannot be read, or makes a
       mode's WNS or TNS worse. One that only removes or loosens a check
       passes it.
   * - ``signoff_early``
     - ``signoff run signoff/BLOCK.toml --early`` on the block's reduced start.
       Its ``sdc``, ``constrained`` and ``exceptions`` checks hold the copy's
       constraints to the block's limits, so it catches a clock period or a
       delay bound looser than those limits. A sign-off that ends
       ``SIGNOFF PARTIAL`` with no failed check passes, and one that ends
       ``SIGNOFF FAIL`` with a failed check catches.

An SDC row is given ``check_clock_gates`` and then ``signoff_early`` when the
block has a sign-off configuration, which both blocks have. A setting row is
given ``check_clock_gates`` alone, because the early sign-off reads no flow
setting. Row 3 was drawn before the early sign-off was added and keeps the
session check alone.

Every check is first run once on a clean copy, for each block that an active
row names it on, and a check of a row counts only if the clean copy passes it.
The clean checks run one after another on one core beside the unit tests on
the other two, and each block's clean session writes that block's snapshot. A
test file that ends without its summary, a time-out, a session error that is
not one of the tool's own messages, or a sign-off that neither passes nor fails
a check is a crash and never a catch. The runner needs ``tclsh``, ``openroad``,
``signoff``, ``make`` and ``timeout`` on the path and ``FLOW_HOME`` set. The run
ends with ``N passed, M failed`` and exits non-zero when any row fails or cannot
be applied. It also fails when the table has fewer than three active rows or no
constraint row.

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
   * - 5
     - ``eccdp.sdc``, memory clock:
       ``create_clock -name clk_mem -period $mem_period [get_ports clk_mem]``
     - ``drop_constraint``
     - ``check_clock_gates``, then ``signoff_early``
     - caught by ``check_clock_gates``. The functional mode's generated clock
       ``mem_clock`` names ``clk_mem`` as its master, so the tool cannot read
       that mode's constraints (``STA-0138``).
   * - 6
     - ``eccdp.sdc``, no label: ``set host_period 4.3``, made
       ``set host_period 8.6``
     - ``change_period``
     - ``check_clock_gates``, then ``signoff_early``
     - caught by ``signoff_early``, after ``check_clock_gates`` passed.
       ``clk_host`` runs at 8.6 ns against a limit of 4.3 ns, and the crossing
       bounds, which follow the shorter period, become 6.5 ns against the
       same figure.

The results of rows 1 and 4 are those of the run of 4f53df1, which took
232 s on three cores on the reduced start that CI builds.

Rows 5 and 6 were drawn with seed 3 on eccdp. Row 6 was first drawn with the
session check alone, which a longer period does not fail, and the runner
reported it as not caught. The early sign-off was then added to the checks of
every SDC row that the script draws, and both rows were drawn again with the
same seed, which gave the same lines and mutations. The results of rows 5 and 6
above are those of the run that followed the second draw.

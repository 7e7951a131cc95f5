cgopt user guide
================

cgopt runs once on a placed block, after detailed placement and before
clock-tree synthesis. It decides how many clock gates the block keeps and which
registers each of them drives, places the gates it creates or moves, and hands
the database back to the stock flow, which builds the clock tree and routes
with the settings of the block. The aims are an enable that meets setup at each
gate once the tree is built and routed, and a clock network with at least 10%
less power than the stock flow gives on the same start.

The commands, options, method and file formats are given in the cgopt
reference. This guide shows how a block is taken through the tool and how its
results are read.

Place in the flow
-----------------

In ORFS the tool sits between the ``place`` and ``cts`` targets. The flow
script ``flow/flow.sh BLOCK CONFIG STEP [VARIANT]`` builds one placed start and
takes copies of it through the later steps, each copy being an ORFS flow
variant under ``build/BLOCK-CONFIG``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Work
   * - ``start``
     - Synthesis, floorplan and placement in the variant ``start``, up to
       ``3_place.odb``.
   * - ``copy VARIANT``
     - Copies the results, logs, reports and objects of ``start`` into the
       variant.
   * - ``cgopt VARIANT``
     - Runs the tool on the variant's ``3_place.odb`` through the ORFS ``run``
       target with ``flow/cgopt_run.tcl``, then copies the edited database over
       that ``3_place.odb``.
   * - ``cts VARIANT``
     - The stock clock tree and its repair (``do-cts``).
   * - ``finish VARIANT``
     - The stock clock tree, routing, finishing and the GDS.

The make targets chain these steps. ``make start`` builds the start,
``make baseline`` takes a copy named ``base`` through ``finish`` with no edit,
and ``make tool`` takes a copy named ``cgopt`` through the tool and then
``finish``. A target is run again only when the content of its inputs changes.
Because both copies come from one placed database, the baseline and the tool's
block differ only by the tool's edits, which is what the judge's comparison
needs.

``flow/cgopt_run.tcl`` is the whole tool session. The ORFS ``load_design``
reads the placed database, the Liberty files of all corners and the functional
constraints of the flow. Parasitics are then estimated from placement, the
package is loaded from ``CGOPT_HOME``, and ``optimize_clock_gates`` runs with
the modes given in ``CGOPT_MODES`` and writes to ``CGOPT_OUT``. A plain
OpenROAD flow needs a session in the same state: the database after detailed
placement, one timing corner for each Liberty corner, the functional
constraints read, the layer RC set and parasitics estimated from placement.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Input
     - Source in the project's flow
   * - placed, legal database
     - ``3_place.odb`` of the variant, after detailed placement
   * - Liberty of every corner, macro views included
     - ``CORNERS`` and each corner's ``<CORNER>_LIB_FILES`` in the block's
       ``config.mk``. The corners named ``slow`` and ``fast`` are taken for
       setup and hold, and other names need ``-slow_corner`` and
       ``-fast_corner``.
   * - constraints of every mode
     - ``blocks/BLOCK/flow/modes``, one mode a line, its name and then its SDC.
       The first is the functional mode, which must give the same constraints
       as the flow's ``SDC_FILE`` that ``load_design`` has already read.
   * - density cap
     - ``PLACE_DENSITY``, exported by the block's ``config.mk`` and so present
       in the session's environment. Without it, and without
       ``-density_cap``, the tool stops with an error, so a session outside
       ORFS must give ``-density_cap``.

The modes file of memctl holds two lines::

  func blocks/memctl/constraints/func.sdc
  test blocks/memctl/constraints/test.sdc

Each of the two files only sets ``memctl_mode`` and sources ``memctl.sdc``,
which is also the flow's ``SDC_FILE``, so the functional mode is the same
constraint set that the flow placed with. The tool reads the SDC of each mode
again and times all modes at both corners. Its timer sees only what the SDC
sets, so a derate that sign-off applies must be in the SDC (see Limits and
known issues).

Worked example
--------------

The reduced memctl configuration keeps the block's clocks and modes, with one
command queue of four entries, shallower buffers and 9 SRAMs rather than 12. It
is the configuration that CI takes through the tool. The commands below are run
from the repository root of a clean checkout. ORFS must be installed in
``FLOW_HOME``, with ``openroad`` and ``yosys`` on the path, and ``CORES`` sets
the threads of the ORFS steps::

  export FLOW_HOME=/opt/orfs/flow
  export CORES=2
  make start CONFIG=reduced

The start is built once and kept in ``build/memctl-reduced``. The tool and the
stock clock tree then run on a copy of it::

  flow/flow.sh memctl reduced copy cgopt
  flow/flow.sh memctl reduced cgopt cgopt
  flow/flow.sh memctl reduced cts cgopt

``tests/flow/reduced_tool.sh`` runs the same three steps and checks that all
outputs were written, which is how CI runs them.

For comparison, the stock tree is built on an unedited copy, and both trees
are measured with placement parasitics by ``flow/cts_figures.tcl``::

  flow/flow.sh memctl reduced copy base
  flow/flow.sh memctl reduced cts base
  for variant in base cgopt; do
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/blocks/memctl/flow/reduced.mk \
      WORK_HOME=$PWD/build/memctl-reduced NUM_CORES=$CORES FLOW_VARIANT=$variant \
      RUN_SCRIPT=$PWD/flow/cts_figures.tcl RUN_LOG_NAME_STEM=4_9_figures run
  done

The figures below come from one pass through these commands on 2 threads.
The start took 6 min 47 s and the tool's step 3 min 3 s, of which the tool
itself reports 163 s (trial tree 49 s, edits 65 s, verification 24 s). Each
clock-tree step took about a minute. Two more passes from an empty build
folder gave the same change list, report and tree figures, and the last of
them ran every command of this guide in 18 min 51 s. The reduced start has 173 clock gates,
2,707 registers and 9 SRAMs after synthesis, and it has more slack than the
full block (functional setup WNS +154.2 ps at the slow corner), so the example
shows the mechanics of a run rather than an enable being rescued.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Tool report
     - Value
   * - gates at the start
     - 173 (151 on clk_ctl, 12 on clk_host, 10 on clk_phy)
   * - fixed
     - 14 (8 ``macro_clock``, 6 ``synchronizer``)
   * - merged away
     - 31, into 16 gates, so 142 remain
   * - moved
     - 10 gates (87.8 um in all) and 18 registers
   * - left alone
     - 117 (103 ``single``, 14 fixed)
   * - predicted power of the merge groups
     - 328.8 uW before, 277.8 uW after (-15.50%)
   * - latency model, slow corner
     - s = 62.41 + 0 log2(n) + 0.4865 b ps, over 159 gates, mean error
       2.5 ps, largest 19.2 ps
   * - worst predicted enable setup slack after the run
     - +242.1 ps (slow)
   * - invariants
     - all pass, WNS and TNS unchanged in both modes

The merges are the same kinds as on the full block: each queue entry's field
gate into its row gate, the data slices of each FIFO entry, the four phy
read-data gates into one (128 registers), and the slices of the response-data
and scheduler output registers. Test mode fails setup on 173 endpoints at the
start (-194.1 ps at the slow corner) and the tool leaves those paths as they
were, as the Invariants table of ``report.txt`` shows::

  mode     corner            setup_wns          setup_tns           hold_wns           hold_tns   fail
  func     slow          154.2 (154.2)          0.0 (0.0)        58.1 (58.1)          0.0 (0.0)      0
  test     slow        -194.1 (-194.1) -27570.6 (-27570.6)        58.1 (58.1)          0.0 (0.0)    173

After the stock tree, with placement parasitics, all inputs toggling at 0.1
a cycle and power at the slow corner, ``flow/cts_figures.tcl`` gave the
figures below. They are an early look and not the bar, which is judged after
routing.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure after the clock tree
     - Stock tree on the start
     - Stock tree after cgopt
   * - clock gates
     - 173
     - 142
   * - clock-tree and delay buffers
     - 819
     - 752
   * - Clock group of ``report_power`` (mW)
     - 0.584
     - 0.463 (-20.7%)
   * - enable setup, slow corner: worst, failing
     - +208.6 ps, 0
     - +211.8 ps, 0
   * - enable setup, fast corner: worst
     - +439.3 ps
     - +438.3 ps
   * - setup WNS, TNS
     - +142.8 ps, 0
     - +170.1 ps, 0
   * - hold WNS after the post-tree repair
     - +14.0 ps
     - +10.0 ps
   * - hold endpoints below the repair's 10 ps margin, before it
     - 10 (worst +6.1 ps)
     - 503 (worst -12.4 ps)
   * - hold buffers inserted by the repair
     - 5
     - 201

Hold is the figure that differs most. The endpoints are the data registers of
the response FIFO, whose three slice gates in each entry were merged into one.
The tool times hold with every register of a root at the same predicted
arrival, so its report showed the hold WNS unchanged (+18.1 ps at the fast
corner). The post-tree repair (``blocks/memctl/flow/post_cts.tcl``) logs the
endpoints it found and the buffers it inserted, and the first line of its
table gives the worst slack before the repair::

  grep -E 'RSZ-00(46|32)' build/memctl-reduced/logs/asap7/memctl/base/4_1_cts.log \
    build/memctl-reduced/logs/asap7/memctl/cgopt/4_1_cts.log

The reduced block was not routed or judged for this guide.

Outputs
-------

The tool writes into ``build/memctl-reduced/cgopt/cgopt`` (``CGOPT_OUT``), and
its log is ``build/memctl-reduced/logs/asap7/memctl/cgopt/3_9_cgopt.log``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Use
   * - ``report.txt``
     - The report for people, read first.
   * - ``report.tsv``
     - The same rows for scripts.
   * - ``changes.tcl``
     - The change list, which replays the run on another copy of the start or
       on a new netlist.
   * - ``cgopt.odb``
     - The edited database. The flow copies it over the variant's
       ``3_place.odb``, so the next step sees no other change.
   * - ``cgopt.v``
     - The edited netlist, for the equivalence check against the synthesized
       netlist and for a netlist hand-off.
   * - ``snapshot.tcl``
     - The start's invariant data, for ``check_clock_gates`` on a later
       database.

When the run stops with an error, the database is left as it was loaded and
only ``snapshot.tcl``, which is written before the first edit, can be found in
the output folder. The flow's ``cgopt`` step then fails on the missing
``cgopt.odb``, and the reason is at the end of the log.

Reading the report
~~~~~~~~~~~~~~~~~~

``report.txt`` opens with one row for each gate of the start and for each gate
that the run created. A gate whose ``action`` is ``left`` carries the reason it
was left, and a gate whose enable is still predicted below zero carries the
reason it could not be fixed. ``unfixable`` means the enable fails even with no
subtree below the gate at the best legal location, and the arithmetic follows
under Unfixable enables. The slack columns are the tool's predictions with
placement parasitics and its latency model, not the judged slack after routing.

The summary follows the table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Section
     - Reading
   * - Actions
     - Gates per action. A merge counts once as ``merged`` and once as
       ``merged_into``.
   * - Predicted clock power of the merge groups
     - The tool's cost model summed over the merge groups, in uW. It covers
       their gates, gated nets and registers and their share of the root tree,
       so it is not the judged figure.
   * - Latency model
     - The coefficients fitted on the trial tree, the root latency of each
       clock and the fit error over the gates that are not fixed. The largest
       error was 27.5 ps on the full memctl block.
   * - Run time
     - Seconds per step. ``edit`` is the decisions and their acceptance.
   * - Invariants
     - ``pass`` or ``fail`` for each invariant, then the setup and hold WNS and
       TNS of each mode and corner with the figure of the start in parentheses.

``report.tsv`` carries the same rows with a header line. A gate merged away
has no slack after the run, and its empty fields must be skipped when the
gates still failing at either corner are listed::

  awk -F'\t' 'NR > 1 && (($11 != "" && $11 < 0) || ($12 != "" && $12 < 0)) {print $1, $11, $12, $13}' \
    build/memctl-reduced/cgopt/cgopt/report.tsv

The report counts gates only. Register moves are the ``move_register`` lines of
the change list::

  grep -c '^cgopt::edit move_register' build/memctl-reduced/cgopt/cgopt/changes.tcl

A later database, such as the tool's block after a hand edit, can be checked
against the start with ``check_clock_gates -reference snapshot.tcl`` in a
session loaded the same way, with the same ``-modes``.

Replaying a change list
-----------------------

A change list records what was done by register and enable rather than by
instance name, because synthesis renames gates and nets but keeps register
names. After a netlist drop the new netlist is taken through ``make start``
again, the old list is replayed on a copy of the new start with
``replay_clock_gate_changes``, and ``optimize_clock_gates`` then handles the
registers and gates that the list does not cover. The replay holds each edit
to the same acceptance as the original run and writes ``replay.txt`` and
``replay.tsv``, with an outcome and a reason for each line of the list. It
does not write the database, so the session does.

memctl has had no netlist drop yet, so the example below replays the list of
the worked example on a fresh copy of the same start, where all edits must
apply and the result must equal the tool's block. The session is written into
the build folder and run through the ORFS ``run`` target. It replays the list,
writes the database and netlist, and then lets ``optimize_clock_gates`` look at
the result as it would after a drop::

  flow/flow.sh memctl reduced copy replay
  cat > build/replay.tcl <<'EOF'
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 3_place.odb 3_place.sdc
  estimate_parasitics -placement

  lappend auto_path $::env(CGOPT_HOME)
  package require cgopt

  set modes {}
  foreach {name sdc} $::env(CGOPT_MODES) {
    lappend modes $name [file normalize $sdc]
  }
  set out $::env(CGOPT_OUT)
  replay_clock_gate_changes -file $::env(CGOPT_CHANGES) -modes $modes -output_dir $out
  write_db $out/replay.odb
  write_verilog $out/replay.v

  optimize_clock_gates -modes $modes -output_dir $out/optimize
  EOF
  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/blocks/memctl/flow/reduced.mk \
    WORK_HOME=$PWD/build/memctl-reduced NUM_CORES=$CORES FLOW_VARIANT=replay \
    CGOPT_HOME=$PWD/tool CGOPT_MODES="$(cat blocks/memctl/flow/modes)" \
    CGOPT_CHANGES=$PWD/build/memctl-reduced/cgopt/cgopt/changes.tcl \
    CGOPT_OUT=$PWD/build/memctl-reduced/cgopt/replay \
    RUN_SCRIPT=$PWD/build/replay.tcl RUN_LOG_NAME_STEM=3_9_replay run
  diff -q build/memctl-reduced/cgopt/cgopt/cgopt.v build/memctl-reduced/cgopt/replay/replay.v
  tail -n 20 build/memctl-reduced/cgopt/replay/replay.txt

On the reduced start the session took 4 min 48 s on 2 threads. The replay
applied all 59 edits of the list, none of them re-placed, and all invariants
passed. ``diff`` printed nothing, so the netlist is the tool's, and a listing
of the master, location and orientation of each instance from the two databases
was the same too. The timing table at the end of ``replay.txt`` has no start
figures, although its last line says they are in parentheses.

The optimizing run that followed in the same session moved two more gates,
each alone in its group (``u_scheduler.g_bank[11].u_bank.u_activate_wait`` and
``u_scheduler.u_out_address``), and one register, for a predicted change of
-0.01%. A second run on an optimized block is therefore not idle, and after a
real drop its change list in ``optimize`` is kept beside the old one. The
flow continues from the database that the optimizing run wrote, copied over
the variant's placed database as the ``cgopt`` step does::

  cp build/memctl-reduced/cgopt/replay/optimize/cgopt.odb \
    build/memctl-reduced/results/asap7/memctl/replay/3_place.odb
  flow/flow.sh memctl reduced cts replay

Clock power as the judge counts it
----------------------------------

The bar is the clock-network power of the routed block at the typical corner,
with the activity of the block's workload, at most 90% of the baseline figure.
The judge (Judge scripts, section Clock power) lists as clock network every
cell with an output that carries a clock, and counts each with its internal,
switching and leakage power. The switching of a cell covers the nets it
drives, wire and pin capacitance together, so the load of the register clock
pins is part of the figure. The internal power of the registers at their clock
pins is reported beside it as ``register_clock_internal_mw`` and is not part
of the total. The tool cannot change it, because it keeps all registers.

The judge splits the total into gates, buffers and inverters, muxes, clock
wire and register clock-pin load. On the full memctl block the buffers carry
about 70% of the total and the register clock-pin load about 6%, so the
saving comes mostly from the buffers that the stock tree no longer builds for
the merged gates. The figure that the tool predicts covers only its merge
groups and should be read as a ranking of its decisions, not as the judged
result.
``make compare`` takes both blocks through routing, sign-off and the judge
and compares them, which takes several hours on the full block.

Limits and known issues
-----------------------

The tool has been run on memctl alone, on ASAP7. Its full-size run and the
judged comparison with the baseline are recorded in "memctl: cgopt on the
frozen start", and the open items are listed in the project overview, section
Known issues. Those that concern the tool are summarized here.

Derate
  The tool times with what the SDC of each mode sets. The judge applies the
  derate of the specification to cell and net delays, and the SDC of memctl
  had none when the full block was run. No enable failed at the tree stage
  without the derate, and 58 failed at the slow corner in the judge. The four
  settings of the judge must therefore be in the SDC of each mode before the
  start is built::

    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -net_delay 1.05

Latency of ungated registers
  The model predicts the arrival at each gate from the balanced latency of its
  root, and takes that latency from the trial tree on the start. The stock
  tree built on fewer gates can clock the ungated registers earlier or later.
  On the full block the capturing register
  ``g_queue[2].u_queue.valid[4]`` was clocked 29.5 ps earlier, and the
  functional setup WNS at the slow corner went from -22.7 to -47.8 ps.

Skew of a small clock
  Merging the gates of a clock with few sinks reshapes its tree. On the full
  block the merge of the four phy read-data gates raised the skew of clk_phy
  from 34.2 to 57.7 ps. The reduced example makes the same merge.

Hold after the tree
  Acceptance and verification time hold with every register of a root at
  the same predicted arrival, so a merge that builds one large subtree can
  fail hold against the registers that launch into it once the stock tree is
  built. The post-tree repair fixes such paths with hold buffers, which add
  to the cell area that the bars limit. On the reduced block it inserted 201
  of them in the tool's block against 5 on the start.

Fixed gates
  The latency fit leaves out the fixed gates (14 on memctl), so their
  predicted slack in the report can be far off. A write-data SRAM gate was
  predicted at +159.0 ps and stood at -94.5 ps under the stock tree before
  its repair. No decision rests on these figures, because fixed gates are
  never edited.

Test mode
  Groups are accepted in the functional mode only. The other modes are timed
  once at verification, and a failure there undoes the whole run, which then
  writes no database or report and names the failure in the log.

Acceptance slack
  A pin's slack at a corner is its worst over the scenes with that corner's
  predicted latencies loaded. This is pessimistic for fast-corner setup and
  slow-corner hold, so a few edits that would pass may be refused.

Density cap
  The cap is ``-density_cap``, or else the flow's ``PLACE_DENSITY``, and the
  tool stops with an error when neither is given. The report does not print
  the cap, which is read from the snapshot instead (0.70 in the worked
  example, the block's ``PLACE_DENSITY``)::

    grep -o '^bins {cap [0-9.]*' build/memctl-reduced/cgopt/cgopt/snapshot.tcl

Replay after resynthesis
  Enable cones are cut after 200 cells, and the cut nets carry synthesized
  names. An edit on a gate with such an enable is skipped with
  ``precondition_enable`` after a resynthesis and is left to the new
  optimizing run.

Constraints
  An object of any mode's SDC that matches nothing in the netlist, such as a
  renamed instance, stops the run with an error that names it.

Run time
  The full memctl block took 807 s on a shared machine, within the aim of
  20 minutes, of which the edit step took 591 s.

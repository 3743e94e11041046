Planted faults
==============

CI plants faults in copies of the design and its constraints, and fails unless
one of its own checks catches each of them. The faults are rows of
``tests/mutants.tsv``. A row names one line of a file, the fault that is put on
that line, and the checks that are expected to catch it. Rows are drawn by a
script, committed before ``check-mutants`` first runs on them, and afterwards
only added, not removed.

Running
-------

``make check-mutants`` reads the table and, for every live row, copies the
working tree (the files that ``git ls-files --cached --others
--exclude-standard`` lists, without the build folder) to
``$(BUILD)/mutants/<id>/tree``. It puts the fault on the row's line in that
copy and runs the row's checks there with ``BUILD=build``, in the order of the
row, until one of them fails. Every check that caught a row is also run once
in an unmutated copy of its own, as the control, which starts as soon as the
first row is caught by it. A surviving row needs no control, and the rows of
RTL files list every top-level case, so running all listed checks unmutated
would repeat most of ``make test``. The copies are independent, so rows and
control checks run side by side (``MUTANTS_JOBS``, 6 by default). One check is
stopped after ``MUTANTS_TIMEOUT`` seconds (300). A stopped check has decided
nothing, so the row is reported as timed out and fails the run until it has
been looked at, and a stopped control fails as well. A fault that hangs the
design is still caught when the bench's own watchdog fails the bench in
time. The build outputs of a copy
are deleted once its row is caught or its control check passes, so only
survivors and failed controls keep them for a look (``--keep`` keeps all).

The check fails when:

* a live row survives, that is every one of its checks passes on the copy;
* a check of a live row is stopped by the time limit;
* the line of a live row cannot be found, or the fault would not change it;
* a control check fails, because a catch means nothing on a tree that fails
  already;
* the table does not parse, or a row has an unknown operator or status;
* there are fewer than three live rows, or none in constraints or flow
  settings.

A run on the 14 live rows took 207 s of wall time on 3 jobs while other builds
kept the 15-core machine at a load of about 30 (run m2,
``runs/mutants-second.md``). Every row is caught by a check of its own unit,
so no top-level case runs in it. The report gives, for every row, the check
that failed and the first error line of its log, so that a row caught only
because its copy no longer builds can be told from one caught by a testbench
or a rule.

Operators
---------

Every fault comes from this fixed list (``scripts/mutants/operators.py``).

.. list-table::
   :header-rows: 1

   * - Operator
     - Files
     - Fault
   * - ``swap-add-sub``
     - RTL
     - one binary ``+`` becomes ``-`` or the reverse
   * - ``flip-compare``
     - RTL
     - ``<`` and ``<=``, ``>`` and ``>=``, or ``==`` and ``!=`` are exchanged at one place
   * - ``const-plus-one``
     - RTL
     - one integer literal ``N`` becomes ``N+1`` in the same base and width
   * - ``invert-condition``
     - RTL
     - ``if (c)`` becomes ``if (!(c))``
   * - ``drop-term``
     - RTL
     - the operand after one binary ``+`` or ``-`` is removed with its operator
   * - ``swap-and-or``
     - RTL
     - ``&&`` and ``||``, or binary ``&`` and ``|``, are exchanged at one place
   * - ``change-io-type``
     - constraints
     - an ``IO_TYPE`` becomes another standard
   * - ``change-frequency``
     - constraints
     - a ``FREQUENCY`` is doubled or halved
   * - ``move-locate``
     - constraints
     - a ``LOCATE`` moves to a free pin of the same bank
   * - ``drop-waiver``
     - flow
     - a ``lint_off`` waiver is removed
   * - ``drop-flag``
     - flow
     - one option without a value is removed from a tool command
   * - ``change-target``
     - flow
     - a ``--freq`` target is doubled or halved

In RTL the operators skip comments, strings, preprocessor lines and the inside
of ranges and part selects (``[W-1:0]``), since a fault there changes a width
rather than a value. A ``<=`` is only taken as a comparison inside parentheses,
so that non-blocking assignments stay as they are.

Drawing
-------

``scripts/mutants/draw.py`` is run by hand and not in CI. It takes the checks
of ``tests/checks.txt`` and any further ones given with ``--check``, and finds
the files that each of them reads from a dry run (``make -n -B check-NAME``).
The pin check and the pin-table check read ``constraints/dso.lpf`` without
naming it, so that input is added in the script. The files found are sorted into RTL (``rtl/``),
constraints (``constraints/``) and flow settings (``flow/`` and ``mk/``), and
the requested number of rows is drawn from each kind, or one row from each
file named with ``--file``. For one row the script
picks a file, then a line that at least one operator applies to, then one of
those operators, then one place on the line. The random generator of row
``Mn`` is seeded with a fixed seed and the row id, so a draw repeats exactly on
the same tree and list of checks, and a later draw only appends. A line is drawn only if its text and its
neighbours identify it exactly. The row's checks are all checks that read its
file. ``--file PATH:FIRST-LAST`` draws the line from that range of the file
only, so that a row lands in one block of logic.

The first draw was::

   python3 scripts/mutants/draw.py --check pins --rtl 4 --constraints 1 --flow 1

We added the pin check by hand because it is not in ``tests/checks.txt`` yet
and is the only check that reads the constraints. The checks listed at that
point read five RTL files (``dso_pkg.sv``, ``corr_filter.sv``,
``edge_detect.sv``, ``loop_slicer.sv`` and ``recovery_loop.sv``) and two lint
waiver files (``flow/lint/front.vlt`` and ``flow/lint/loop.vlt``). The make
fragments are not named in any recipe, so no row lands in ``mk/``. Note that a
fault in a check's own recipe could not be caught by that check anyway.

The second draw put one row into each unit of the system domain::

   python3 scripts/mutants/draw.py --file rtl/sdram/sdram_ctrl.sv \
       --file rtl/seg/seg_manager.sv --file rtl/seg/seg_drain.sv \
       --file rtl/seg/readout_engine.sv --file rtl/eth/eth_parser.sv \
       --file rtl/eth/eth_tx.sv --file rtl/bridge/bridge_exec.sv \
       --file rtl/flash/flash_writer.sv

By then every top-level case was in ``tests/checks.txt``, and each of them
reads every RTL file, so these rows list the unit's own checks first and then
the 49 top-level checks. M14 turned out equivalent, and M15 was drawn in the
same file with ``--file rtl/flash/flash_writer.sv``.

The third draw put rows into the logic of the sequence option, two into the
qualifier's window (lines 281 to 350) and one into the trigger record's
distance (lines 198 to 243), on the tree that merged the option's RTL::

   python3 scripts/mutants/draw.py --file rtl/chain/pattern_qualifier.sv:281-350 \
       --file rtl/chain/pattern_qualifier.sv:281-350 --file rtl/trig/trig_record.sv:198-243

M19 turned out equivalent, and M20 was drawn in the same range with
``--file rtl/trig/trig_record.sv:198-243``. M20 leaves the record's distance
at a stale difference after a trigger reset, which no unit bench looks at and
no header shows, because every acceptance clears the distance first. The
top-level bench therefore checks that the distance changes only in the two
clocks after an acceptance, through trigger resets too (Verification,
Comparison), and ``seq_events`` resets the trigger domain after a sequence
trigger. Since the record is kept through a trigger reset, M20 recomputes
there the distance that the record already holds, so only a reset after a
trigger of another mode shows it. A run of ``check.py --only M20`` on commit
2a802c0 caught it in ``check-tb-trig_reset_settings``, the 55th of its checks
(2,049 s, ``trigger record distance changed to 0001b691 between
acceptances``), so the row now lists that case right after the unit checks. A run of
``check.py --only M17,M18,M20`` on commit 28a9642 with these rows caught M17
and M18 in ``check-unit-pattern_qualifier`` (129 s and 119 s with the lint
and synthesis checks before it) and M20 in ``check-tb-seq_events`` (226 s,
``trigger record distance is fffdfa80 after a trigger reset``), and both
controls passed, in 372 s on 3 jobs.

Table
-----

``tests/mutants.tsv`` is tab-separated, with two comment lines and a header
line. Whitespace inside a text field is normalized to single spaces.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``id``
     - ``M`` and a number, not reused
   * - ``file``
     - path of the file in the repository
   * - ``anchor``
     - the original line, whitespace-normalized
   * - ``before``, ``after``
     - the nearest non-blank lines around it, whitespace-normalized
   * - ``operator``
     - one name from the operator list
   * - ``replacement``
     - the line with the fault, whitespace-normalized (empty for a removed line)
   * - ``checks``
     - the checks expected to catch it, without ``check-``, separated by spaces
   * - ``status``
     - ``live``, ``equivalent`` or ``retired``
   * - ``note``
     - the one-line argument of an equivalent or retired row, or of a row followed by hand

Rows
----

.. list-table::
   :header-rows: 1

   * - Row
     - File
     - Fault
     - Status
   * - M1
     - ``rtl/chain/loop_slicer.sv``
     - ``end_last - BLOCK`` becomes ``+``
     - live
   * - M2
     - ``rtl/chain/edge_detect.sv``
     - the clearing loop of ``select`` starts at 1
     - live
   * - M3
     - ``rtl/pkg/dso_pkg.sv``
     - ``FRAC_BITS`` 8 becomes 9
     - live
   * - M4
     - ``rtl/chain/edge_detect.sv``
     - ``now - prior`` becomes ``+``
     - live
   * - M5
     - ``constraints/dso.lpf``
     - ``adc2_d[1]`` LVDS becomes LVCMOS33
     - live
   * - M6
     - ``flow/lint/front.vlt``
     - the settings waiver of ``corr_filter`` is removed
     - live
   * - M7
     - ``rtl/sdram/sdram_ctrl.sv``
     - ``slot_open`` is set instead of cleared at reset
     - live
   * - M8
     - ``rtl/seg/seg_manager.sv``
     - ``if (scan_done)`` is inverted
     - live
   * - M9
     - ``rtl/seg/seg_drain.sv``
     - ``match_index`` is cleared in ``G_EVENT`` instead of outside it
     - live
   * - M10
     - ``rtl/seg/readout_engine.sv``
     - ``client_busy`` is set instead of cleared
     - live
   * - M11
     - ``rtl/eth/eth_parser.sv``
     - ``l4_add`` defaults to 1, so the checksum word is added again in every
       clock without a byte
     - live
   * - M12
     - ``rtl/eth/eth_tx.sv``
     - the loop of two-byte header fields starts at 1, so their high bytes
       stay zero
     - live
   * - M13
     - ``rtl/bridge/bridge_exec.sv``
     - ``if (is_list && list_done)`` is inverted
     - live
   * - M14
     - ``rtl/flash/flash_writer.sv``
     - ``$clog2(ERASE_LIMIT_CYCLES + 1)`` becomes ``- 1``
     - equivalent
   * - M15
     - ``rtl/flash/flash_writer.sv``
     - the page program header of 4 bytes becomes 5
     - live
   * - M16
     - ``rtl/eth/eth_parser.sv``
     - the ICMP or UDP sum subtracts each word instead of adding it
     - live
   * - M17
     - ``rtl/chain/pattern_qualifier.sv``
     - the sequence candidate takes ``||`` for one ``&&``, so it no longer needs the window open and the history kept
     - live
   * - M18
     - ``rtl/chain/pattern_qualifier.sv``
     - ``if (count_kind)`` of the limit test is inverted, so the time limit is tested as a count and the reverse
     - live
   * - M19
     - ``rtl/trig/trig_record.sv``
     - the loop over the four channels' A positions runs to 5
     - equivalent
   * - M20
     - ``rtl/trig/trig_record.sv``
     - the distance step is set instead of cleared in reset
     - live

That is 20 rows: 18 live (16 in RTL, one in the constraints and one in the
lint waivers) and two equivalent. M11 was retired for a while when the parser
came to write ``l4_add`` whole through its data input, and M16 was drawn in the
same file then. The clear of ``l4_add`` did not go away with that rewrite, it
became the value of the new expression in every clock without a byte, so the
row follows the new line and is live again (Following a line). Both rows stay.
A run of ``check.py --only M11`` on the restored row caught it in
``check-unit-eth`` (``FAIL no frame sent``) after the lint and synthesis
checks passed, 55 s in all, and the control passed. M14 is equivalent because
every instance of the flash writer keeps ``ERASE_LIMIT_CYCLES`` at
200,000,000, and ``$clog2`` gives 28 for both 200,000,001 and 199,999,999, so
the limit register keeps its width and the netlist does not change. The fault
would show only for a limit of ``2^k`` or ``2^k + 1``. M19 is equivalent
because channel 4 indexes past every ``[3:0]`` array in that loop, so its
writes are dropped and its reads set no flag, in simulation and in synthesis.

Following a line
----------------

The applier looks for a line of the row's file whose normalized text equals
the anchor. It does not matter where the line moved inside the file. Where
several lines are equal, the one whose neighbours match ``before`` and
``after`` best is taken, and a tie needs attention. The change is spliced into
the raw line, so the whitespace outside the changed span (a recipe tab, the
spaces of a quoted pattern) stays as it was.

When the anchor is not found, the row needs attention and ``check-mutants``
fails. The report names any other file that holds the anchor, which is the
usual sign of a renamed file. The row is then moved by hand to the line that
now carries the same logic::

   python3 scripts/mutants/follow.py M4 rtl/chain/edge_detect.sv:91

``follow.py`` applies the row's operator to the new line and keeps the same
change where the line still allows it (``-`` to ``+`` in M4, for example). If
several places fit, it lists them and one is chosen with ``--site``. The id,
operator and checks of the row stay as they were.

A row follows its logic when the line is renamed, moved or rewritten, and
leaves only when that logic is deleted or the copy no longer builds. A
rewritten line can hold the same logic without the literal that the operator
changed, as M11 shows. Its old line cleared ``l4_add`` with ``1'b0`` as a
default, and the new line writes the flag from an expression whose value is
that clear in every clock without a byte. ``follow.py`` then finds no place for
``const-plus-one``, so the row is moved by hand: the fault keeps its meaning
(the default becomes 1) as a term added to the expression, the operator names
the kind of fault as before, and the note says that the replacement was
written by hand. ``check-mutants`` only splices the replacement into the line,
so such a row runs like any other.

Equivalent and retired rows
---------------------------

A fault that no input can tell from the design, neither at the unit's ports
nor in the netlist, is marked ``equivalent``, and the note gives the argument
in one line. The row stays in the table, and one more row is drawn from the
same kind of file, for example with ``draw.py --rtl 1``. A row whose logic has
been deleted, or whose copy does not build, is marked ``retired`` with the
reason. A rewrite alone retires no row. Neither kind of row is run. A surviving row that is not equivalent is
a gap in the checks, and the fix goes into the check, never into the table.

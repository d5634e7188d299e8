Planted faults
==============

CI plants known bugs in copies of the design and requires the project's own
checks to catch each one. The faults are listed in ``faults/table.csv``, which
is committed before any run. Each row names a file, the line that carries the
fault, the operator, the original and the faulty text, and the make target
that must fail. ``make faults`` plants every active row in its own copy of
the tree, runs that target there and fails unless every fault is caught.

Table
-----

=============  ================================================================
Column         Content
=============  ================================================================
id             ``F001`` onwards, in order, never reused
status         ``active``, ``equivalent`` or ``retired``
file           path of the faulty file in the repository
check          make target that must fail with the fault in place
operator       one of the operators below
line           text of the original line, stripped, which is the anchor
context        text of the line above it, used when the anchor text repeats
original       text on the line that the operator replaces
faulty         text that replaces it
occurrence     which occurrence of the original text on the line is replaced
seed           seed of the draw and the position of the row within it
note           reason for a status other than active, and every re-anchoring
=============  ================================================================

Drawing faults
--------------

``flow/faults/domain.csv`` lists the files in which faults may be drawn, each
with its kind (``rtl``, ``model``, ``constraints`` or ``flow``) and the CI
check that covers it. Add a file only when a check in CI exercises it. The
runner starts checks in the order of this list, so keep the slowest check
first.

You draw rows with a seed, for example::

   python3 flow/faults/draw.py draw --seed 1 --count 3
   python3 flow/faults/draw.py draw --seed 2 --count 1 --kind constraints

The script picks a file of the domain, then a line on which some operator
applies, then one of those operators, then one place on the line where it
applies, each uniformly. Comments, blank lines and the insides of bit selects
are never drawn. A draw is rejected and repeated when the anchor would be
ambiguous, when the same fault is already listed, or when the faulty file
does not build. A SystemVerilog file builds when Verilator elaborates its
module with the FPGA packages and library folders, and a Python file builds
when it compiles. The rows are appended to the table, and existing rows are
never changed by a draw. The same seed on the same tree draws the same rows.

At least three rows must be active, and at least one of them must lie in the
constraints or the flow settings. The runner fails otherwise.

Operators
---------

======================  ======  ===================================================================
Operator                Files   Fault
======================  ======  ===================================================================
sv-invert-condition     .sv     condition of an ``if`` negated
sv-swap-equality        .sv     ``==`` and ``!=`` exchanged
sv-off-by-one           .sv     numeric literal one higher, or one lower at the top of its width
sv-swap-add-sub         .sv     binary ``+`` and ``-`` exchanged
sv-neighbour-signal     .sv     operand of a comparison replaced by the next signal of the same type
sv-stuck-at-zero        .sv     right-hand side of a one-line assignment replaced by ``'0``
py-invert-condition     .py     condition of an ``if``, ``elif`` or ``while`` negated
py-swap-equality        .py     ``==`` and ``!=`` exchanged
py-off-by-one           .py     integer literal one higher
py-swap-add-sub         .py     binary ``+`` and ``-`` exchanged
lpf-frequency           .lpf    FREQUENCY value halved
lpf-locate-bank         .lpf    LOCATE moved to an unused ball of the same bank and PIO letter
lpf-io-type             .lpf    IO_TYPE exchanged (LVCMOS33 and LVCMOS25, LVDS to LVCMOS25)
flow-option-value       .sh     numeric value of a tool option one higher
======================  ======  ===================================================================

The neighbour of a signal is the next one declared at module level with the
same type and dimensions, so the faulty line still builds. The ball for
``lpf-locate-bank`` is drawn from the Trellis package database of the
LFE5U-85F in the CABGA554 package.

Running
-------

``make faults`` first runs a self-test. It checks the operators and the
anchors on small sources, then runs the runner on a scratch repository, where
a missed fault, a lost anchor, a failing clean check, fewer than three active
rows, renumbered ids and a time-out must each make the runner fail.

The runner then plants the committed table. It copies every file that
``git ls-files`` lists (tracked, and untracked but not ignored) into
``build/faults/<id>/tree``, applies the row's fault there and runs the row's
check with ``make``. Every check that a row names is also run on a clean copy
in ``build/faults/clean-<check>``, because a check that fails on the unchanged
tree proves nothing about a fault. When it does, every row of that check
fails. Up to ``FAULTS_JOBS`` copies (4 by default) run side by side. The
runner prints each result as it arrives and ends with a line
``N passed, M failed``.

A row passes only when its check fails on the faulty copy and passes on the
clean copy. Each of these is a failure of the runner:

* the anchor is not found, or is found more than once;
* the faulty file does not build;
* the check passes with the fault in place;
* the check runs past the time-out (900 s), which leaves the result undecided.

The log of each run is kept in ``build/faults/<id>/check.log``. The copy of a
caught fault is deleted, and the copy of a missed one is kept for you to
inspect.

Following a line
----------------

A row finds its line by text, not by number, so a line that moves needs no
change. When the anchor text repeats in the file, the line above it decides.
When the line is rewritten or its file renamed, the runner fails, names the
closest line, and you move the row with the same operator::

   python3 flow/faults/draw.py reanchor --id F003 \
     --line 'wr_gray     <= to_gray(wr_ptr_plus);' \
     --reason 'line rewritten when the write pointer successor was registered'

The script applies the row's operator to the new line and checks that it
builds. The note keeps the old line and the reason. Add ``--file`` for a
renamed file and ``--pick`` when the operator applies in more than one place
on the new line.

Equivalent faults and retired rows
----------------------------------

A fault that cannot change any result (for example one that only changes a
comment, or a constant that is never read) is equivalent. You mark it with
the reason, and the script draws a replacement in the same file::

   python3 flow/faults/draw.py equivalent --id F005 --seed 3 \
     --reason 'changes a comment only, so no simulation can differ'

The equivalent row stays in the table. The runner lists it with its reason,
runs no check for it and counts it neither way, but still fails when its
anchor is lost. A missed fault that is not equivalent stays active and keeps
CI failing until a check catches it.

A row leaves the runs only when its fault no longer builds or the logic that
it changed has been deleted. ``draw.py retire`` marks it ``retired`` with a
reason that begins with "does not build" or "logic deleted". The row is kept,
so its id is never drawn again.

Results
-------

The committed rows give these results in ``make faults``.

====  ============================  ===================  ==========  ========================================
Id    File                          Operator             Check       Result
====  ============================  ===================  ==========  ========================================
F001  rtl/core/sic_fft.sv           sv-invert-condition  fft-test    caught, 16 of 18 transform cases fail
F002  constraints/sbfd_top.lpf      lpf-io-type          lpfcheck    caught, IOBUF differs from the pin plan
F003  rtl/lib/cdc_fifo.sv           sv-stuck-at-zero     cdc-test    caught, 39 of 78 testbench checks fail
F004  constraints/sbfd_top.lpf      lpf-locate-bank      lpfcheck    caught, LOCATE differs from the pin plan
====  ============================  ===================  ==========  ========================================

The run takes about 5 minutes with three jobs. Most of it is the synthesis
of the whole design that ``lpfcheck`` runs in each of its three copies.

F003 lost its anchor once, when its line was rewritten, and was moved with
``reanchor``. A hand-made row that changed a comment in
``rtl/lib/cdc_fifo.sv`` was also run. ``make faults`` failed on it as
expected, and the self-test keeps that case. No row lies in the flow scripts,
because no CI check reads their tool options yet.

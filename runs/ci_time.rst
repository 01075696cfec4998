CI time and the CI summary
==========================

``make ci`` is the README's test command, and ``.ci/run`` calls it with
eight threads. At commit bbfdf35 it ran for 51 minutes and failed although no
step had failed. Three things were wrong.

The summary counted the result files with ``grep -l ... | wc -l``. The
recipes run under ``-e`` and ``pipefail``, so when no step had failed, the
``grep`` for failures found nothing, exited 1 and ended the recipe before the
counts were printed. The counts now use ``grep -c ... || true``. With two
passing results and none failing the new summary exits 0, and with one
failing result added it exits 1 (both tried by hand under the same shell
flags).

The equivalence proof used its whole 1,800 s budget and ended undecided
(``runs/equivalence.rst``). It is now proved in about a minute.

The sign-off command's function groups took 25 minutes, because the
testbench's generated C++ took 11 minutes to compile, once for the bench and
again for coverage and mutants. The testbench now runs its long sequences in
processes of their own, so each is built once, and the compile takes about
half a minute. The function groups also run beside the layout steps now,
which use four threads.

A clean clone of commit 189298a, run as ``make ci THREADS=7`` while another
layout run used four threads of the same machine:

================  ==========  ==========
step              result      seconds
================  ==========  ==========
model-tests       pass        2
unit-benches      pass        18
place             pass        134
check-floorplan   pass        4
equivalence       pass        79
early             pass        220
function-signoff  pass        259
================  ==========  ==========

::

    open items, listed in signoff/pending: 0
    7 passed, 0 failed

    real	7m36.965s

The function groups ran beside the first four layout steps, so the whole run
took 7.6 minutes, against 51 before.

At commit d80b3c7, again in a clean clone with an empty home folder, and now
as ``.ci/run`` calls it (``make ci THREADS=8``) with the machine otherwise
idle, every step passed and the run took 7.1 minutes::

    pass  model-tests (2 s)
    pass  unit-benches (23 s)
    pass  place (131 s)
    pass  check-floorplan (3 s)
    pass  equivalence (67 s)
    pass  early (202 s)
    pass  function-signoff (236 s)
    open items, listed in signoff/pending: 0
    7 passed, 0 failed

The stitch then moved before the main placement (``runs/scan_order.rst``).
``.ci/run`` itself, package installs included, in a clean clone of commit
3b4679e failed one step: the floorplan check looked for ``pin_room.tcl`` in
the placement hook's setting, which now names ``flow/scan_first.tcl``, the
script that sources it. The check now reads the hook script too (commit
aac960c), and ``.ci/run`` in a clean clone of that commit passed every step
in 5.8 minutes::

    pass  model-tests (1 s)
    pass  unit-benches (15 s)
    pass  place (97 s)
    pass  check-floorplan (4 s)
    pass  equivalence (55 s)
    pass  early (174 s)
    pass  function-signoff (190 s)
    open items, listed in signoff/pending: 0
    7 passed, 0 failed

Release 1.0
-----------

``.ci/run`` in a clean clone of commit 22c435f, with an empty ``HOME`` and no
other run on the machine, passed every step in 7.1 minutes. Placement now
includes the spare stage, and the equivalence job proves the placed netlist
in its strict setting (``runs/equivalence.rst``)::

    pass  model-tests (2 s)
    pass  unit-benches (20 s)
    pass  place (143 s)
    pass  check-floorplan (5 s)
    pass  equivalence (60 s)
    pass  early (192 s)
    pass  function-signoff (238 s)
    open items, listed in signoff/pending: 0
    7 passed, 0 failed

After the floorplan check learned to fail on an open spare input, ``.ci/run``
in a clean clone of commit 3036179 with an empty ``HOME`` passed all seven
steps again, in 8.5 minutes (equivalence 71 s, function-signoff 254 s).

With release 1.1, CI also runs the sign-off command's function checks on the
patched RTL and testbench and the mutants of the ECO 1 patch, beside the
rest. ``.ci/run`` in a clean clone of commit ef8063c with an empty ``HOME``
took 11.1 minutes (664 s)::

    pass  model-tests (2 s)
    pass  unit-benches (44 s)
    pass  place (283 s)
    pass  check-floorplan (7 s)
    pass  equivalence (79 s)
    pass  early (242 s)
    pass  function-signoff (397 s)
    pass  function-signoff-eco1 (413 s)
    OPEN  patch-mutants-eco1 (listed in signoff/pending)
    open items, listed in signoff/pending: 1
    8 passed, 0 failed

The open step is the listed miss: 78 of the patch's 79 mutants are killed.

At commit 6147974, with the release 1.1 records and README, ``.ci/run`` in a
clean clone with an empty ``HOME`` passed again in 9.3 minutes (559 s), with
the same eight steps passing and the patch's mutants open as listed.

With release 2.0, CI also runs the grade's function checks (the bench at
833 ps, coverage and mutants) and its flow through global placement with the
floorplan check, the equivalence proof of its placed netlist and the early
sign-off checks. 1.0's layout steps stay. ``.ci/run`` in a clean clone of
commit 997b2f0 with an empty ``HOME`` took 8.4 minutes (503 s)::

    pass  model-tests (1 s)
    pass  unit-benches (13 s)
    pass  place (103 s)
    pass  check-floorplan (2 s)
    pass  equivalence (33 s)
    pass  early (95 s)
    pass  g1200-place (95 s)
    pass  g1200-check-floorplan (2 s)
    pass  g1200-equivalence (58 s)
    pass  g1200-early (99 s)
    pass  function-signoff (171 s)
    pass  function-signoff-eco1 (177 s)
    OPEN  patch-mutants-eco1 (listed in signoff/pending)
    pass  function-signoff-g1200 (181 s)
    open items, listed in signoff/pending: 1
    13 passed, 0 failed

The layout steps run one after another on four threads beside the three
function checks, so the grade's steps added about five minutes to the
layout chain and the run stayed under ten minutes.

With release 2.1, CI runs its function checks, its two gate benches with
their fault cases and its patch's mutants, and its flow through global
placement, floorplan check, equivalence and early checks in place of 2.0's
layout steps; 2.0's function checks stay, and ``make signoff`` still rebuilds
2.0. ``.ci/run`` in a clean clone of commit 72616b5 with an empty ``HOME``
took 10.3 minutes (619 s)::

    pass  g1200lp-place (115 s)
    pass  g1200lp-check-floorplan (3 s)
    pass  g1200lp-equivalence (79 s)
    pass  g1200lp-early (114 s)
    pass  function-signoff (203 s)
    pass  function-signoff-eco1 (212 s)
    OPEN  patch-mutants-eco1 (listed in signoff/pending)
    pass  unit-cache-ram (0 s)
    pass  unit-cache-ram-fault (1 s)
    pass  function-signoff-g1200 (216 s)
    pass  function-signoff-g1200lp (155 s)
    pass  unit-eval-gates (0 s)
    pass  unit-eval-gates-fault (1 s)
    pass  patch-mutants-g1200lp (53 s)
    open items, listed in signoff/pending: 1
    19 passed, 0 failed

(The step timer counts whole seconds, so 0 s is a step of under a second;
the gate benches' logs show their full runs.)

After the stall report's fix and the clean-clone sign-off, ``.ci/run`` in a
clean clone of commit 5f9e57a passed again in 9.1 minutes (544 s), 19 passed
and the same item open.

With release 3.0, CI runs 3.0's placement, floorplan check, equivalence and
early checks in place of 2.1's, and keeps 2.1's function checks. ``.ci/run``
in a clean clone of commit 633ac43 with an empty HOME passed, 19 passed and
the same item open. The layout chain took 813 s (``gsmall-place`` 163 s,
``gsmall-equivalence`` 57 s, ``gsmall-early`` 102 s), and the longest
function group (2.0's and 2.1's checks) 644 s, beside a release sign-off
run on the same machine.

With release 4.0, CI runs 4.0's function checks, its four-lane unit runs and
the runs that catch its mutant survivors as a group of its own, and 4.0's
placement, floorplan check, equivalence and early checks in place of 3.0's;
every level's function checks stay. The first clean clone with the survivors'
notes (commit 6f33344) failed 13 steps in 176 s: those notes had been added
to ``tb/README.rst``, which ECO 1's locked testbench patch edits, so the patch
no longer applied and every patched copy failed. The notes moved to
``tests/mutants/README.rst``. ``.ci/run`` in a clean clone of commit 4079333
with an empty HOME then passed in 447 s, 22 passed and the same item open::

    pass  gx4-place (74 s)
    pass  gx4-check-floorplan (2 s)
    pass  gx4-equivalence (37 s)
    pass  gx4-early (83 s)
    pass  function-signoff-gx4 (188 s)
    pass  gx4-unit (7 s)
    pass  gx4-survivors (6 s)
    open items, listed in signoff/pending: 1
    22 passed, 0 failed

On a new machine with nothing cached, ``.ci/run`` in a clean clone of commit
f5b9b6f with an empty HOME passed in 784 s, 22 passed and the same item
open; a clean-clone ``make signoff`` shared the machine for the whole run,
which is why it took longer than the 447 s above::

    pass  gx4-place (136 s)
    pass  gx4-check-floorplan (3 s)
    pass  gx4-equivalence (54 s)
    pass  gx4-early (137 s)
    pass  function-signoff-gx4 (337 s)
    pass  gx4-unit (10 s)
    pass  gx4-survivors (10 s)
    open items, listed in signoff/pending: 1
    22 passed, 0 failed

With release 5.0's steps (its function group with the patch's mutants, the
survivors' runs, the unknown-group fault case and the sequence figures, and
its place, floorplan check, equivalence and early check in place of 4.0's),
``.ci/run`` in a clean clone of commit 7b716b3 with an empty HOME passed in
1,098 s, 26 passed and the two listed items open. A clean-clone ``make
signoff`` shared the machine for the whole run. The longest steps::

    pass  place (170 s)
    pass  early (366 s)
    pass  gx5-place (201 s)
    pass  gx5-check-floorplan (3 s)
    pass  gx5-equivalence (63 s)
    pass  gx5-early (174 s)
    pass  function-signoff (372 s)
    pass  function-signoff-eco1 (587 s)
    pass  function-signoff-g1200 (579 s)
    pass  function-signoff-g1200lp (331 s)
    pass  function-signoff-gx4 (579 s)
    pass  function-signoff-gx5 (710 s)
    OPEN  patch-mutants-gx5 (listed in signoff/pending)
    pass  gx5-survivors (15 s)
    open items, listed in signoff/pending: 2
    26 passed, 0 failed

With the listed items judged against their rows and the step that shows the
comparison failing (``pending-row-fault``), ``.ci/run`` in a clean clone of
commit d682ffb with an empty HOME passed in 1,157 s: 27 passed, 0 failed, and
the two listed items open as their rows state. A clean-clone ``make signoff``
shared the machine for the whole run. A clone of a56586d had failed
``unit-benches`` before, because the unit bench of ``apb_regs`` and ``cdc``
did not connect the new ``prst_async`` input of ``cdc`` (fixed in 6b48c4e).
The longest steps::

    pass  place (204 s)
    pass  early (362 s)
    pass  gx5-place (178 s)
    pass  gx5-early (174 s)
    pass  function-signoff (491 s)
    pass  function-signoff-eco1 (666 s)
    OPEN  patch-mutants-eco1 (as its row in signoff/pending states)
    pass  pending-row-fault (5 s)
    pass  function-signoff-g1200 (675 s)
    pass  function-signoff-gx4 (674 s)
    pass  function-signoff-gx5 (812 s)
    OPEN  patch-mutants-gx5 (as its row in signoff/pending states)
    open items, listed in signoff/pending: 2
    27 passed, 0 failed

APB transfers that meet the APB reset
=====================================

These runs mended every release for a write whose access phase meets the
fall of ``presetn``, and laid out all six databases and ECO 1 again. The
rules are in *Mousehole-GDC interface*, Register access and Resets, and the
form chosen is in *Mousehole-GDC specification*, Clocks, resets and
crossings. Layout runs used four threads; setup is at SS and hold at FF,
from the flow timer unless a line says sign-off.

The fault
---------

``apb_pready`` fell at once with ``presetn`` through the reset synchronizer's
output, while ``apb_regs`` took the reset one flop later (``prst``). At the
first ``pclk`` edge after the fall the access was therefore still live in
the register file although the port refused it. A START whose access phase
met the reset set the start request, which crossed into ``clk`` while the
configuration was intact, and a frame ran that no completed transfer had
started. In release 5.0 an IRQ_ENABLE write met that way raised ``irq`` for
one ``pclk`` cycle inside the reset, and an IRQ_STATUS write cleared it an
edge early.

The bench run ``apb_reset_access`` (in ``tb/gdc_tb.sv``) drops presetn 3 ns
after the edge that begins the access phase, with a master that drops the
transfer after the first edge of the reset and with one that holds it. On
the RTL before the mend it failed on 1.0 with::

  BENCH FAIL apb_reset_access: src_req_valid 1 and pix_valid 0 200.1 ns after presetn fell, a START dropped in the reset

and on 5.0 the same at 174.3 ns. With that first failure skipped in a
scratch copy, the held START and the IRQ_ENABLE and IRQ_STATUS writes of
both masters failed as well, and twelve seeds failed on 1.0 and on 5.0.

Three forms
-----------

======  ==============================================  ========================================================
run     form                                            result
======  ==============================================  ========================================================
ar-a    the access takes the synchronizer's output      1.0 laid out (+27.3 ps at the ECO stage); sign-off
        (``access = psel & penable & apb_pready``)      crossings failed: ``presetn reaches
                                                        u_apb_regs.gen_word[10].u_gate_word.u_icg.ENA, which
                                                        is no flip-flop`` and 25 more gate enables
ar-b    the gate enables keep ``prst`` alone; the       1.0 laid out (+12.9 ps); crossings failed: ``stage 1 of
        start, the flag writes and the written data     2 (u_apb_regs.border_u[0]) must feed one flip-flop of
        take the synchronizer's output                  its own clock and nothing else`` and 580 more
ar-c    the register file as before; the request        crossings passed once the gate was listed
        passes ``~prst_async`` into its ``clk``         (``[[crossing]]`` scheme ``reset`` from
        synchronizer, and from 5.0 ``irq`` is forced    ``u_reset_apb.stage2``), and every level then passed
        low like ``apb_pready``
======  ==============================================  ========================================================

The sign-off's crossing rule lets the raw reset reach only reset
synchronizers, synchronizer chains and ports. Any form that stops the
register file's own write at that edge needs the asynchronous reset on a
flop's data or on a gate enable, which the rule refuses, or a flop with an
asynchronous clear, which no ASAP7 scan flop has. Form ar-c therefore lets
the register file act at that edge and keeps its effects inside it: the
request reaches the core only through its synchronizer, which the reset now
holds from the fall, ``irq`` is forced low with the APB readys, and every
register written there is cleared by the reset before any read. The START
that completed less than two ``clk`` periods before the fall can be dropped
by the same gate; the interface now states it. The first bench version
expected ``irq`` to fall at the second ``pclk`` edge after the fall; it was
changed to the form's edge, the fall itself, and ``queue_resets`` gained a
check that ``irq`` is low 1 ps after every fall of ``presetn``.

The crossing entry is in every level's configuration. The 5.0 constraints
bound the path from ``presetn`` through the gate to ``irq`` by one APB
period with the port's budget, as for the APB outputs; without it the
first 5.0 layout reported -4,280 ps on that path.

Pins of 1.0
-----------

The first layout of the mended 1.0 moved 20 APB pins, because its pin
script places pins by the netlist's connections, and ``make g1200-lef-same``
failed (``FAIL pin apb_prdata[12] differs`` and 19 more). Every level is a
drop-in for the first 1.0, so 1.0 now copies its pins from the table that the
grades use (``flow/pin_table.tcl``, ``flow/pins_from_table.tcl``). The pin
script of the first 1.0, ``flow/pins.tcl``, stays in the tree outside the
build, and it runs at commit f030d3b.

ECO 1 on the new 1.0 database
-----------------------------

ECO 1 names the nets of the 1.0 netlist that it taps, and synthesis numbered
them anew, so ``make eco1`` stopped at ``eco1: net u_apb_regs._0046_
(write_access) is not in the start database``. Each net was found again by
its logic function against the kit's Liberty, and the spare groups beside
``apb_regs`` were chosen again (*Mousehole-GDC specification*, Spare cells
used).

Synthesis of 2.1
----------------

The first record run of 2.1 stopped in the own checks::

  utilization at the floorplan         54.76%    54% +- 0.5%  FAIL

The 833 ps script at its balanced goal gave the mended 2.1 RTL 45,278 cells
and 9,828.8 um2, where the same script had given 9,757.7 um2 at f030d3b: the
request gate, one cell, drew the synthesis anew, and the evaluator came out
56 um2 larger. 2.1 now synthesizes with ``-goal area``
(``tools/synth_1200_lp.tcl``), which gives 44,145 cells and 9,749.7 um2,
54.32%, with a worst slack estimate of -194 ps against -179 ps at the
balanced goal and -170 ps at f030d3b. The other releases keep their
synthesis.

Layouts
-------

Every level was laid out from its mended RTL with its settings unchanged but
for 2.1's synthesis goal, and no stage needed a change. The flow timer at the
ECO stage, and the sign-off of each release's record run in the clean
rebuild (*Rebuild from a clean clone*, below):

=======  ======  ======================  ===============  ========  ==============  ================  =======
release  run     ECO stage setup / hold  congested edges  DEF md5   sign-off setup  sign-off hold FF  verdict
=======  ======  ======================  ===============  ========  ==============  ================  =======
1.0      ar-1.0  +13.3 / +8.9            115              f661ca2a  +21.0           +8.8              PASS 27
1.1      ar-1.1  +13.3 / +8.9            n/a              0eab0ee7  +21.0           +8.8              PASS 28
2.0      ar-2.0  +12.9 / +9.7            112              e1869bc0  +22.7           +9.0              PASS 27
2.1      ar-2.1  +15.7 / +8.7            65               c625447c  +22.3           +8.4              PASS 27
3.0      ar-3.0  +16.8 / +8.1            254              b93261e3  +22.7           +8.0              PASS 27
4.0      ar-4.0  +14.0 / +9.2            213              9f5f0f34  +24.4           +9.0              PASS 27
5.0      ar-5.0  +14.1 / +9.1            126              7d080f92  +14.0           +8.9              PASS 27
=======  ======  ======================  ===============  ========  ==============  ================  =======

Against the record runs before the mend (the rows of ``runs/signoff.csv`` at
f030d3b, before and after each slash):

=======  =============  ============  =============  ===============  =========
release  setup (ps)     hold FF (ps)  power (mW)     synth cells      wire (mm)
=======  =============  ============  =============  ===============  =========
1.0      +25.1 / +21.0  +8.8 / +8.8   57.01 / 56.86  44,002 / 44,102  425 / 405
1.1      +25.1 / +21.0  +8.8 / +8.8   57.01 / 56.87  44,218 / 44,169  425 / 405
2.0      +20.8 / +22.7  +9.3 / +9.0   65.19 / 65.49  44,220 / 44,212  424 / 436
2.1      +19.1 / +22.3  +8.5 / +8.4   37.23 / 37.04  44,343 / 44,135  426 / 422
3.0      +21.6 / +22.7  +8.7 / +8.0   36.77 / 36.99  44,343 / 45,268  416 / 402
4.0      +14.3 / +24.4  +11.5 / +9.0  48.96 / 49.16  54,191 / 54,247  477 / 490
5.0      +19.6 / +14.0  +8.7 / +8.9   48.70 / 48.30  54,319 / 54,466  463 / 471
=======  =============  ============  =============  ===============  =========

Setup stays positive at every level, and hold at FF lies between 8.0 and
9.0 ps, just above the timing ECO's 8 ps margin. 4.0 gained 10.1 ps of setup
and 5.0 lost 5.6 ps with the new placements, and power moved by less than 1%
at every level. 3.0 keeps the balanced synthesis, whose new draw gave it
45,268 cells; its band of 59 to 64% holds.

Rebuild from a clean clone
--------------------------

A clean clone with ``build/`` empty was made at cfddf2c and built the
databases with four threads beside the record runs of the working build
(``make views`` and the grades' ``-views`` targets). After its first three
databases it was moved to a56586d, which adds 2.1's synthesis script, and
make rebuilt what that changed. On a56586d ``make signoff
SIGNOFF_ARGS=--record`` then ran in 6,262 s: the own checks and their fault
cases (the abstract comparisons of 1.1 and 5.0 failing on their broken
inputs) passed, and the sign-off ended ``SIGNOFF PASS`` at all seven levels
(``gdc`` 27 passed, ``gdc_eco1`` 28, ``gdc_1200`` 27, ``gdc_1200_lp`` 27,
``gdc_1200_small`` 27, ``gdc_1200_x4`` 27, ``gdc_1200_x4_irq`` 27; a clone
has no lock folder beside it, so its lock check is not applicable). Its
rows are the ones in ``runs/signoff.csv``. All seven DEFs equal those of the
working build, and the rows of 1.0, 2.0, 3.0, 4.0 and 5.0 equal those that
the working build's record runs had written.

The release run ``signoff run signoff/gdc_1200_x4_irq.toml --release`` on the
working build with the files of commit 703168d ended::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS gdc_1200_x4_irq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or weak
---------------

* The bench places the APB reset at least 1 ns after a START's completing
  edge, so the window in which such a START can be dropped is not reached by
  any run.
* ``apb_reset_access`` tests one position of the reset, 3 ns into the access
  phase. Configuration and CLEAR_SEEN writes met that way are not checked,
  because the reset clears them before any read, and three of its checks
  (``apb_pready`` low 5 ps after the fall, its rise and the held transfer's
  completing edge) were never seen to fail, since the RTL before the mend
  passes them too.
* In release 5.0 the start request term of ``config_reset`` no longer
  changes anything that a port shows, since the request gate acts first; its
  two mutants survive and are listed.

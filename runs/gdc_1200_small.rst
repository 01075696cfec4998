Area derivative
===============

These runs took release 2.1's function into the SoC's smaller slot, as
release 3.0 (``gdc_1200_small``): a die of 161.568 x 100.98 um, 16,315.1 um2
against 18,697.1 um2 for 2.1 and the 16,400 um2 goal. The plan is in
*Mousehole-GDC specification*, Area derivative (release 3.0). Layout runs used
four threads. Setup is at SS and hold at FF, from the sign-off unless a line
says flow timer.

Synthesis clock gating (trial, not laid out)
--------------------------------------------

2.1's patched RTL was synthesized with the kit's ICG put on the enable flops,
beside the register policy that keeps every RTL register. It inferred 211
gates for 1,317 register bits and took the cell area from 6,868.3 to
6,778.3 um2 (1.31%). 194 of the gates sit behind the RTL's own clock gates,
every test enable was tied low, so that shift would stop behind them, and
six gates on the fill's west port paths had their enables 14 to 66 ps late
in synthesis's own timing. The netlist was proved equal to the RTL, and a
copy with one enable tied high was not. With 90 um2 to gain (0.6% of the
core), gating was set aside, and 3.0 uses 2.1's synthesis unchanged.

Run gsmall-a: 2.1's netlist in the new outline
----------------------------------------------

The first build put 2.1's netlist (44,343 cells, 62.45% of the new core)
into the outline with 2.1's macro arrangement, which the macro script derives
from the core, the pins of 2.1 mapped in order onto the new edges, and the
fill's port region derived from the pins. Nothing else changed.

=====================  ========  =====================================
stage                  setup     note
=====================  ========  =====================================
placed                 +9.9      69.7% placed, 70.1% of the free area
after the tree         +5.9
global route           +8.8      486 congested edges, 5 H / 2 V at most
routed                 +12.6     no router violation
hold at FF, routed     +8.8      the ECO stage had nothing to repair
=====================  ========  =====================================

(flow timer, ps.) The global router's usage was 36.1% in all and 51.8% on
M6, the one east-west layer that crosses the macros, which holds 394 of the
486 congested edges (2.1: 46.9% and 69). The placed windows clear of macros
stand at 61 to 76% (``doc/density_3_0.png``, table of ``make
gsmall-density-picture``), against 2.1's 53 to 64%.

The run met every target at its first try, so the halo and the rearrangement
that the plan kept as second and third attempts were not needed, and
sizing and Vt recovery stayed in reserve. The release build ``make
gsmall-eco`` is this run (DEF md5 cc5851bf).

Where the units landed (``doc/layout_3_0.png``) differs from the plan's
sketch in one respect: the curve check fills the corridor between the cache
rows, and the line cache's own logic lies east of the cache block, beside
the lanes and the output packer. The evaluator took the north-east as in 2.1.

Sign-off
--------

``signoff run signoff/gdc_1200_small.toml --record`` on this database
(the files of commit 633ac43, committed while it ran):
``SIGNOFF PASS gdc_1200_small: 28 passed``.

=======================  =============  =============  ==============
figure                   2.1 (release)  3.0 (record)   target
=======================  =============  =============  ==============
die area (um2)           18,697.1       16,315.1       16,400.0
utilization (sign-off)   63.4%          72.2%
setup at SS (ps)         +19.1          +21.6          0
hold at FF (ps)          +8.5           +8.7           0
hold at TT (ps)          +15.4          +15.8          0
power at TT (mW)         37.23          36.77          40.0
static drop              1.08%          1.01%          3%
clock insertion (ps)     260            254            278
clock skew (ps)          23.3           28.2           60
port skew (ps)           9.8            14.1
clock slew at TT (ps)    28.3           28.5           60
SLVT share               24.76%         22.29%         25%
placed cells             51,591         51,089
cell and macro area      11,463.5       11,372.1
router violations, DRC   0, 0           0, 0           0
=======================  =============  =============  ==============

(2.1 from its release sign-off and own checks; cell and macro area from
``scripts/area_table.py`` on each routed DEF, taps included.)

Own checks
----------

``make gsmall-own-checks CHECKS_AFTER=eco`` passed: scan shift through 9
chains of 10,650 flops, the reset simulations of the synthesized and the
routed netlist, utilization 62.45% at the floorplan (band 59 to 64%) and
22.29% SLVT, latency 9 cycles, and the stall report with all ten memory
enables reached by the skid cause and the eight write gates exempt.
``make gsmall-check-faults CHECKS_AFTER=eco`` saw every check fail on its
broken input, the floorplan check's pin order among them (two west pins
swapped), and ``make gsmall-pin-order-fault`` saw the abstract comparison
fail on a LEF with two pins swapped. The floorplan check met every target
(placed 69.7%, band 62 to 72%; 56 spare groups, 0.94% of the logic cells;
pin sides 35 to 53% full).

The placed netlist was proved equal to the RTL by ``make
gsmall-equivalence`` (EQUIVALENT, exit 0), and the routed netlist
(``build/gdc_1200_small/final/gdc.v``) by the same proof run by hand
(EQUIVALENT, exit 0), each with ``scan_en`` and ``test_mode`` held at 0.

The release run, ``signoff run signoff/gdc_1200_small.toml --release`` on
the same files with the record rows, ended ``SIGNOFF PASS gdc_1200_small:
29 passed``. ``.ci/run`` in a clean clone of 633ac43 with an empty HOME
passed with 19 steps and the one listed open item; its layout chain, with
3.0's placement, floorplan check, equivalence and early checks in place of
2.1's, took 813 s.

A clean clone of db57deb with an empty ``build/`` ran ``make signoff`` in
82 minutes. It rebuilt the DEFs of 1.0, 1.1, 2.0 and 2.1 bit for bit
(2ceec137, 5c578ebf, ca096101, cd5e5f4e) and 3.0's as signed off
(cc5851bf), passed the own checks on each and ended SIGNOFF PASS at all five
levels (28, 29, 28, 28 and 28 passed).

Stall and broadcast at SS, from the own stall report (ps):

================  ============  ============
group             2.1 setup     3.0 setup
================  ============  ============
stall_skid_w      +180          +148
stall_skid_m      +173          +162
stall_fill_m      +253          +117
beat_step         +79           +64
all_registers     +50           +34
================  ============  ============

The reach lost 11 to 136 ps against 2.1, although every distance shrank.
The plan expected it to improve; it did not, because the line cache's logic
and the lanes moved east of the cache block, so the middle replicas and the
broadcast run farther than the outline alone suggests. Every group keeps
positive slack at both corners.

Not run or not settled
----------------------

* The plan's review ran beside run gsmall-a, not before it; its findings
  changed the plan's text and bands, and none of them asked for a change to
  the layout that this run used.
* The fill's port region (26 x 17.92 um) holds only about 40 um2 of cells,
  and the placer keeps other cells out of it: 3% of the free area is unused.
  A smaller region would give room back, and is untried.
* Sizing, Vt recovery and the 1 um halo were not run.
* Memory timing, memory hold and memory power rest on the typical-only views
  and the limits' assumed macro powers, so those figures are estimates.

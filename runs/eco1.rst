ECO 1 and release 1.1
=====================

ECO 1 adds OVERFLOW_SEEN and CLEAR_SEEN (*Mousehole-GDC interface*, Overflow
report held for software) to the routed 1.0 database with spare cells only.
The plan and its derivations are in *Mousehole-GDC specification*, Held
overflow report (ECO 1), and its review in *Mousehole-GDC design review*.

Patch
-----

``eco/eco1_rtl.patch`` adds two registers and two terms to ``apb_regs`` and an
assertion to ``cdc``, and ``eco/eco1_tb.patch`` the testbench's checks of the
new fields. ``make eco1-src`` applies both to a copy of ``rtl/`` and ``tb/``,
and ``make eco1-synth`` synthesizes the copy for the sign-off's equivalence
check. In the layout, ``flow/eco1.tcl`` wires the same function onto the
spares by hand.

Spares used
-----------

===================  ===========  ===================  ==================
spare                cell         place (um)           output net
===================  ===========  ===================  ==================
``spare_g02_flop``   SDFHx1       (47.682, 6.750)      ``eco1_seen_n``
``spare_g13_flop``   SDFHx1       (47.628, 28.080)     ``eco1_busy_last``
``spare_g03_nand2``  NAND2x1      (57.618, 16.470)     ``eco1_clear_write_n``
``spare_g13_nand2``  NAND2x1      (48.816, 27.270)     ``eco1_index_low_n``
``spare_g03_nor2``   NOR2x1       (57.402, 17.280)     ``eco1_clear_low``
``spare_g02_nor2``   NOR2x1       (48.384, 6.210)      ``eco1_clear_high``
``spare_g03_aoi21``  AOI21x1      (58.320, 17.550)     ``eco1_hold``
``spare_g03_inv``    INVx2        (57.942, 16.470)     ``eco1_hold_n``
``spare_g14_nand2``  NAND2x1      (59.508, 37.800)     ``eco1_falling_n``
``spare_g14_nor2``   NOR2x1       (59.346, 38.610)     ``eco1_truncated_end``
``spare_g14_inv``    INVx2        (59.778, 38.610)     ``eco1_truncated_end_n``
``spare_g02_nand2``  NAND2x1      (48.870, 6.210)      ``eco1_either_reset``
``spare_g02_aoi21``  AOI21x1      (48.924, 6.480)      ``eco1_seen_next``
``spare_g02_oai21``  OAI21x1      (48.114, 5.670)      ``eco1_read_bit4_n``
``spare_g02_inv``    INVx2        (49.194, 6.210)      ``eco1_read_bit4``
===================  ===========  ===================  ==================

Places are the cells' origins in the 1.0 DEF, where they stay. No buffer was
used, because the one path without a gate met hold.

Nets and layers
---------------

31 nets were routed again: the 15 outputs above, 12 tapped nets of 1.0
(``u_apb_regs._0046_``, ``net650``, ``u_apb_regs._0051_``,
``u_apb_regs._0056_``, ``u_apb_regs._0045_``, ``net844``, ``_6061_``,
``_6064_``, ``_6065_``, ``_6051_``, ``u_apb_regs._0133_``,
``u_apb_regs._0209_``) and the tie nets ``spare_g02_low``, ``spare_g03_low``,
``spare_g13_low`` and ``spare_g14_low``. The router took 10 s in the scratch
copy, with 8,623 nets near the patch held as 234,929 special shapes, and
ended with no violation after five iterations. The new wires are 378 um long
(M2 6 um, M3 214 um, M4 157 um) with 402 vias. The old and new wires of the
touched nets lie on M1 to M4 with vias V1 to V3 (``eco1_splice.py``), and
these seven masks are the ones that change.

Frozen figures
--------------

From the sign-off's ``frozen`` check against the 1.0 DEF, keeping ports,
pins, pin order, outline, placement, base layers, clock tree and the masks
M5 to M9 and V4 to V8:

=================  =====  ========
figure             goal   measured
=================  =====  ========
cells_added        0      0
cells_removed      0      0
cells_resized      0      0
cells_moved        0      0
nets_rerouted      31     31
=================  =====  ========

Timing before and after
-----------------------

===============================  =====================  =====================
figure                           1.0 (record run)       1.1 (record run)
===============================  =====================  =====================
setup, func, SS                  +25.1 ps               +25.1 ps
hold, func, TT                   +8.8 ps                +8.8 ps
hold, func, FF                   +9.3 ps                +9.0 ps
setup, shift, SS                 +689 ps                +689 ps
output setup, func, SS           +123.4 ps              +122.9 ps
wire length                      424,726 um             425,031 um
power, workload at TT            57.01 mW               57.01 mW
placed cells                     50,176                 50,176
===============================  =====================  =====================

Both record runs are those of the clean rebuild below. The worst hold path
at FF changed: in 1.0 it was a CORDIC register pair at +9.3 ps, in 1.1 it is
``scan_in[3]`` into the scan input of ``u_curve_check.resp_count[4]`` at
+9.0 ps, the path that is worst at TT in both. Neither path is on a rerouted
net, and the cause was not traced further.

The new paths, timed by ``flow/eco1_finish.tcl`` on the extracted ECO
database (slow corner for setup, fast for hold):

=====================================  ========  ========
endpoint                               setup     hold
=====================================  ========  ========
``spare_g02_flop/D`` (the flag)        4,694 ps  28.5 ps
``spare_g13_flop/D`` (last BUSY)       9,821 ps  26.8 ps
``u_apb_regs.apb_prdata[4]`` D         4,346 ps  44.1 ps
=====================================  ========  ========

Layout runs
-----------

1. A first trial stopped at the rewiring, because the spares are dont_touch
   (``tools/README.rst``, ECO 1). The script now clears that on each spare
   while it rewires it.
2. A trial in a scratch folder routed the 31 nets as above and timed the
   result at the numbers of the new paths' table.
3. ``make eco1`` on the working build repeated it in under two minutes.
4. The clean rebuild below gave the same DEF (md5 5c578ebf...), and the
   1.0 DEF was bit for bit release 1.0's (md5 2ceec137...).

Sign-off runs
-------------

1. Rebuild and record. A clean clone of commit abfb8a2 with ``build/`` empty
   ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``: synthesis to the 1.0
   views, the own checks on the 1.0 database, and the 1.0 sign-off::

       SIGNOFF PASS gdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   Its ``make eco1-views`` then stopped at a byte comparison of the two
   abstracts, which differed only in the place of the VDD and VSS pins. The
   comparison became ``scripts/lef_same.py`` (commit ef8063c), and the same
   clone went on with ``make signoff-eco1 SIGNOFF_ARGS=--record``: the ECO,
   its views, the own checks on the 1.1 database, and::

       PASS  frozen       17 of 17 items passed, 429 s
       PASS  goals        7 of 7 items passed, 0 s
       SIGNOFF PASS gdc_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   ``make eco1-check-faults`` then saw the comparison fail on an abstract
   with one pin shape moved. The record is commit 267bf8c.

2. Release. ``signoff run signoff/gdc_eco1.toml --release -j 8`` on the same
   layout in the working tree at commit 267bf8c, where the lock is compared,
   took 26 minutes::

       PASS  lock         1 of 1 items passed, 0 s
       PASS  frozen       17 of 17 items passed, 355 s
       PASS  goals        7 of 7 items passed, 0 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS gdc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

3. Release 1.0 again. ``signoff run signoff/gdc.toml --release -j 8`` at
   commit 267bf8c, on the 1.0 database of the same build::

       PASS  lock         2 of 2 items passed, 0 s
       SIGNOFF PASS gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines worth keeping, from the release run of 1.1::

    PASS  rtl          7 of 7 items passed, 1192 s
            note: not a full proof: 402 of 33394 compare points rest on 20000 random cycles (g_lane[0].u_lane.chroma_bottom[10], ...)
    PASS  mutants      2 of 2 items passed, 1279 s
            note: survivor 96 (control): .../leaf_queue.sv:159: u_curve_check.u_queue.stall stuck at 0 in '!stall', ...
            note: survivor 107 (control): .../cache_window.sv:40: 'req_tag[i] == r_tag' stuck at 0, ...
    PASS  drc          3 of 3 items passed, 1125 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others

The sign-off's mutants are drawn over the whole design and did not land in
the patch. The patch's own mutants (``make patch-mutants-eco1``) kill 78 of
79; the survivor holds the redundant ``~bad_access_q`` term of
``clear_seen`` at 1 and is listed in ``signoff/pending``.

Not run or not checked
----------------------

* The [frozen] table's ``layers`` key holds the masks that must stay as they
  were. It lists M5 to M9 and V4 to V8, the complement of the seven masks that
  the patch changes. A first version listed the changed masks, and the check
  failed on each of them.
* The two abstracts are the same pin by pin, not byte for byte: the 1.1
  database is read back from the spliced DEF, which puts VDD and VSS first.
* Scan patterns and the scan mode of the new cells, which stay outside the
  chains (``doc/design_review.rst``, E1).
* A testbench case of a core reset just after a truncated frame ends (E2).
* The reconvergence of BUSY and OVERFLOW is not judged by the crossing
  check; the plan's argument and the assertion in ``cdc`` stand for it.
* The equivalence proof of a deliberately broken 1.1 netlist ended undecided
  at its budget, not with a named difference (``tools/README.rst``, ECO 1).

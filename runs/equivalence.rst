Equivalence proof of the placed netlist
=======================================

``make equivalence`` proves the scan-stitched placed netlist equal to the RTL
in the functional mode, and CI runs it. Up to commit bbfdf35 it ended
undecided at its 1,800 s budget, in CI and by hand::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 1524 s; no-proof no relation between the registers was found

Cause
-----

We split the proof in two to find the hard half. The synthesized netlist
against the placed one, registers paired by name, was proved in 40 s. The
RTL against the synthesized netlist was still undecided after 1,596 s, and
its diagnosis pointed at ``u_curve_check.sum_x``. The reference's findings
name x at the reads of ``coarse`` in ``curve_check`` and of the slot arrays in
``leaf_queue``: both are three-entry arrays read with a two-bit index, so the
RTL gives x for index 3. The job had ``golden_x: free``, which asks the
netlist to match every value of such an x, and that is only true with an
invariant on the index that the search did not find.

Fix
---

An x in the RTL may be any value in the netlist, as in simulation, so the job
now gives ``golden_x: dont_care``, which is the setting that the reference
writer asks for when its findings name x. The budget came down to 900 s.

==========================================  ==========================  =======
proof                                       result                      time
==========================================  ==========================  =======
placed against RTL, golden_x free           undecided (exit 2)          1,800 s
RTL against synthesis, golden_x free        undecided (exit 2)          1,596 s
synthesis against placed, paired            equivalent (exit 0)         40 s
RTL against synthesis, dont_care            equivalent (exit 0)         68 s
placed against RTL, dont_care               equivalent (exit 0)         55 s
``make equivalence`` at commit 262a5f7      equivalent (exit 0)         53 s
==========================================  ==========================  =======

Bad input
---------

The same job on a copy of the placed netlist with one AND2 gate of
``u_apb_regs`` (``_0485_``) turned into an OR2 ended::

    Found difference for PO: pix_data[37] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

after 506 s at four threads, inside the 900 s budget.

Not checked here: the scan mode (``scan_en`` is held at 0), glitches and
crossings (``control_rule: off`` with two clocks). The sign-off command
judges crossings on the final netlist in its own ``crossings`` check.

Array reads brought into range
------------------------------

The x came from the RTL itself, so commit 330853b removed it at the cause.
The record arrays of ``leaf_queue`` and the coarse grid of ``curve_check``
now span the whole range of their indices (four slots, 32 points, a 4 x 4
grid), and the unused entries read zero, as the specification's Leaf queue
section states. The reference's findings no longer name a read past the end
of an array, and the job went back to ``golden_x: free`` at commit 51c6703.
The script now stops if the findings name such a read.

The findings still name x of two kinds, ``x Const`` (the default of a choice,
for example in ``fill``, that a later choice overrides) and ``x Index``.
Under ``golden_x: free`` the proof holds for every value of them, so they
decide no register and no output.

==========================================  ==========================  =======
proof, golden_x free                        result                      time
==========================================  ==========================  =======
RTL against synthesis, before (bbfdf35)     undecided (exit 2)          1,596 s
RTL against synthesis of 330853b            equivalent (exit 0)         33 s
``make equivalence`` at 4649924 (placed     equivalent (exit 0)         49 s
netlist with the spare cells)
==========================================  ==========================  =======

The placed netlist carries the spare cells. Their outputs are open, so they
are no compare points, and the proof needs no entry for them.

The same job under ``golden_x: free`` on a copy of the placed netlist of
4649924 with one AND2 gate (``_7226_``) turned into an OR2 ended after 215 s::

    Found difference for PO: apb_pready (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

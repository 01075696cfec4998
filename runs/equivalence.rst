Equivalence proof of the placed netlist
=======================================

``make equivalence`` proves the scan-stitched placed netlist equal to the RTL
in the functional mode, and CI runs it. The job's settings and the verbatim
lines of the runs below are in ``tools/README.rst``, Equivalence. An x of the
RTL can be taken in two ways: strictly, where the netlist must match every
value that the x could hold, or leniently, where an x matches anything, as
in simulation.

Undecided proof
---------------

Up to commit bbfdf35 the strict proof ended undecided at its 1,800 s budget,
in CI and by hand. We split it in two to find the hard half. The synthesized
netlist against the placed one, registers paired by name, was proved in
40 s. The RTL against the synthesized netlist was still undecided after
1,596 s, and the diagnosis pointed at ``u_curve_check.sum_x``. The reference
model's findings named x at the reads of ``coarse`` in ``curve_check`` and of
the slot arrays in ``leaf_queue``: both were three-entry arrays read with a
two-bit index, so the RTL gave x for index 3. The strict proof holds there
only with an invariant on the index that the search did not find.

From commit 262a5f7 the job took x leniently, as the reference model's
writer asks for when its findings name x, and the budget came down to 900 s.

==========================================  ==========================  =======
proof                                       result                      time
==========================================  ==========================  =======
placed against RTL, strict                  undecided                   1,800 s
RTL against synthesis, strict               undecided                   1,596 s
synthesis against placed, paired            equivalent                  40 s
RTL against synthesis, lenient              equivalent                  68 s
placed against RTL, lenient                 equivalent                  55 s
``make equivalence`` at commit 262a5f7      equivalent                  53 s
==========================================  ==========================  =======

The lenient job on a copy of the placed netlist with one AND2 gate of
``u_apb_regs`` (``_0485_``) turned into an OR2 found a difference at
``pix_data[37]`` and failed after 506 s at four threads.

Array reads brought into range
------------------------------

The x came from the RTL itself, so commit 330853b removed it at the cause.
The record arrays of ``leaf_queue`` and the coarse grid of ``curve_check``
now span the whole range of their indices (four slots, 32 points, a 4 x 4
grid), and the unused entries read zero, as the specification's Leaf queue
section states. The reference model's findings no longer name a read past
the end of an array, and the job went back to the strict setting at commit
51c6703. The script now stops if the findings name such a read.

The findings still name x of two kinds, a constant (the default of a choice,
for example in ``fill``, that a later choice overrides) and an index. The
strict proof holds for every value of them, so they decide no register and
no output.

==========================================  ==========================  =======
proof, strict                               result                      time
==========================================  ==========================  =======
RTL against synthesis, before (bbfdf35)     undecided                   1,596 s
RTL against synthesis of 330853b            equivalent                  33 s
``make equivalence`` at 4649924 (placed     equivalent                  49 s
netlist with the spare cells)
``.ci/run`` at 22c435f                      equivalent                  60 s
==========================================  ==========================  =======

The placed netlist carries the spare cells. Their outputs are open, so they
are no compare points, and the proof needs no entry for them.

The strict job on a copy of the placed netlist of 4649924 with one AND2 gate
(``_7226_``) turned into an OR2 found a difference at ``apb_pready`` and
failed after 215 s.

Not checked here: the scan mode (``scan_en`` is held at 0), glitches on
clocks and resets, and crossings, since the job has two clocks and no glitch
rule. The sign-off command judges crossings on the final netlist in its own
``crossings`` check.

Flow bring-up through placement
===============================

The floorplan, scan and placement scripts were first run end to end while the
core units were still being written. The netlist came from a top with the real
port list, the real memory, clock gate, synchronizer and reset wrappers in
their planned hierarchy (``u_node_store.u_ramN``, ``u_line_cache.u_bank_*``),
and pipelined multiply-accumulate blocks in place of the core logic, about
42,000 cells. Its figures say nothing about the design. The runs are recorded
for the flow decisions they forced.

What failed and what changed
----------------------------

The scan swap first used ``swapMaster``, which refuses masters with other
terminals::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L

The swap now records the clock, data and output nets, makes a new ``SDFHx*``
instance under the same name and joins ``SE`` to ``scan_en``.

``place_macro`` moves a macro so that its pins sit on tracks, which pushed the
north row 12 nm past the core. The script now steps such a macro down one M4
pitch. ``place_macro`` locks the instance, so it is set back to placed first.

Partial blockages at the macro pins, made at the floorplan, failed detailed
placement because the fixed taps and end caps lie under them::

    [WARNING DPL-9532] 1162 of them are fixed and lie under a placement blockage
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The strips now exist only through global placement (``pin_room.tcl``, then
``pin_room_release.tcl``). The floorplan check measures what they left: 8 to
32% of each strip is filled, against a bound of 65%.

At the stock leakage price, 25.7% of the cells came out SLVT, over the
specification's 25%. A price of 0.2 gave 8.0% with the estimated slack 6 ps
better.

Results
-------

========================  ===============  ===============
figure                    first run        last run
========================  ===============  ===============
stage reached             floorplan (2_1)  detailed placement
SLVT share                25.7%            8.0%
placed utilization        n/a              57.3%
worst setup slack, SS     n/a              -36 ps
floorplan check           n/a              all targets met
early sign-off            n/a              PARTIAL, sdc, constrained, exceptions and taps pass
========================  ===============  ===============

The negative slack is the stand-in's single-stage 24 x 24 multiplier. Hold,
routing and the clock tree were not run.

First synthesis at two, three and four lanes
============================================

The block was synthesized once for each lane count with ``make synth LANES=N``, at the slow
corner (ss, 1.60 V, 100 C) with the functional-mode constraints and every register kept under its
RTL name. The RTL was the working tree over commit ``08a7a26``, before any RTL commit. The
SHA-256 of its sixteen files, concatenated in the order of ``design.json``, begins with
``ff183baa27594dcc``. The RTL was still being revised, and a later state moves the counts by a
few percent.

Results
-------

Cell area excludes the SRAMs. Cells count every instance, macros, buffers and ties included. The
reports are ``cells.rpt`` and ``results.rpt`` in ``build/synth/lanes2``, ``build/synth/lanes3``
and ``build/synth``.

=====  =======  =========  ===========  =====  ===============  ================  ================
Lanes  Cells    Registers  Clock gates  SRAMs  Cell area (mm2)  Macro area (mm2)  Total area (mm2)
=====  =======  =========  ===========  =====  ===============  ================  ================
2      57,132   14,129     132          8      0.595            1.901             2.496
3      85,010   20,929     198          11     0.887            2.567             3.454
4      113,585  27,729     264          14     1.176            3.233             4.409
=====  =======  =========  ===========  =====  ===============  ================  ================

Each lane adds about 28,200 cells, against the 21,000 of the plan's estimate. The part that does
not scale with the lane count is under 1,000 cells, because the output stage's staging buffers
and the register file's counters are built per lane. About one cell in eight is the hold
multiplexer of a register with an enable (``a22o_1``: 7,078, 11,601 and 14,446), since flops with
an enable pin have no plain scan twin and are not used.

Three lanes come nearest the planned 90,000 cells (6% under), and four lanes are 26% over. By the
rule in section "Lanes and sizing" of the czt_recon plan, three lanes are selected. The mean cell
area is 10.4 um2, against the 12 um2 that the plan takes for the outline, before scan, taps and
repair are added. The size check of sign-off allows 270,000
cells, so four lanes would also pass it.

Timing
------

The synthesis estimate of the layout meets the 9.615 ns clock with 0.10 to 0.20 ns to spare at
each lane count. Timed with ideal clocks and wire loads by fan-out alone, before any repair, the
worst setup slack is -2.0 to -2.4 ns. The latest paths lie in the correction unit's divider, the
steering unit's window compare and the match unit's ranking. These figures are estimates without
a layout and with typical-only SRAM views.

Not checked
-----------

No layout was run on these netlists. Equivalence with the RTL was proved only at two lanes, on an
earlier RTL state (34 s, with the 8 macros compared at their pins). Scan is
not yet inserted, so the netlists hold plain flops only.

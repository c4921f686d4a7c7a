Equivalence of the first routed netlist with the RTL
====================================================

The four-lane netlist of the first synthesis was taken through the layout scripts to detailed
routing in a trial folder of its own, with the flops swapped for scan flops after the floorplan
and stitched into 16 chains after global placement. The routed netlist was then proved equal to
the RTL with ``make equiv``'s runner, under the functional mode's ``scan_en`` of 0, with both
clocks listed and the scan outputs taken off both designs.

=====================================  =========================================
Item                                   Result
=====================================  =========================================
Verdict                                equivalent, certificate accepted
Run time                               58 s on 8 threads
SRAMs compared at their pins           14
Fill, tap and decap cells set aside    392,664
Antenna diodes set aside               76
Scan flops in the netlist              27,765
=====================================  =========================================

Registers were compared as free, not paired one to one. An unknown value of the RTL could take
either value, because the RTL holds unknown values, among them reads in the steering unit that
can pass the end of a six-entry array. Glitches on clocks
and resets, and the crossings, are not covered by this proof. The crossings are judged by
sign-off.

The RTL was the working tree at the time of synthesis, which is not yet committed, and the trial
layout is not the one that sign-off reads.

Electrical rules on the same layout
-----------------------------------

The electrical check of sign-off was run on the same routed layout, with extracted parasitics,
in both modes at the three corners. It passed 19 of 19 items. The SRAM address and mask pins,
292 in all, were held to the SDC's 1.5 ns limit in place of their views' 0.04 ns, as the
configuration lists them.

===========  =========================================  =======
Corner       Worst slew at an SRAM address pin (ns)     Limit
===========  =========================================  =======
ss, 1.60 V   0.92                                       1.5
tt, 1.80 V   0.62                                       1.5
ff, 1.95 V   0.44                                       1.5
===========  =========================================  =======

The run-time copies of the SRAM views that the layout repairs against give these pins a default
limit of 0.5 ns, and the extracted 0.92 ns at the slow corner is above it, so the layout's repair
of these nets is still open. Setup and hold slack were not judged in this run.

Hand-off views
==============

``make views`` wrote the hand-off views of A0 and B1 at commit ``08259e9`` into
``build/handoff/a0`` and ``build/handoff/b1``, on 4 threads. A0 is the routed database of whole
sign-off 2 (layout of the flow files of ``9b103ce``, run record "Whole sign-off on the final
layout"), read from a copy of its layout folder. The B1 folder of that build still held the first
B1 trial, which was made on the A0 of ``a1c94f1`` (407,354 cells), so B1 was made again with
``make b1_layout`` on the copy of the final A0 and merged with ``make b1_gds``. Like the third trial
(run record "B1 routed trials"), it used 87 spare cells, touched 237 nets, ended with no router or
antenna violation and left 408,631 cells with none added, removed, moved or resized.

From a clean hand-off folder both revisions took 2 minutes 9 s, and a second call with nothing to
do took 1 s.

Views
-----

Sizes in MB:

========================  =======  =======  =================================================
File                      A0       B1       Contents
========================  =======  =======  =================================================
``czt_recon.gds``         201.08   202.12   merged GDS, pins on datatypes 16 and 20
``czt_recon.lef``         0.15     0.15     abstract, every layer blocked, 294 pins
``czt_recon.v``           34.00    34.01    netlist
``czt_recon_pg.v``        57.51    57.51    netlist with ``VPWR`` and ``VGND``
``czt_recon_ss.lib``      0.66     0.66     timing model, ss_100C_1v60
``czt_recon_tt.lib``      0.77     0.77     timing model, tt_025C_1v80
``czt_recon_ff.lib``      0.77     0.77     timing model, ff_n40C_1v95
``czt_recon_ss.spef``     217.29   218.99   parasitics, maximum rules
``czt_recon_tt.spef``     212.83   214.42   parasitics, nominal rules
``czt_recon_ff.spef``     206.04   207.53   parasitics, minimum rules
``czt_recon_ss.sdc``      0.09     0.09     integration constraints, ``func``
``czt_recon_tt.sdc``      0.09     0.09     the same at tt
``czt_recon_ff.sdc``      0.09     0.09     the same at ff
========================  =======  =======  =================================================

The abstracts of A0 and B1 are byte-identical. The A0 GDS is the one that whole sign-off 2
checked.

Integration constraints
-----------------------

The functional constraints count every port budget from a reference register's clock pin, which
the sign-off command's SDC procedure picks near the mean arrival. ``flow/views.tcl`` reads them on
the routed database, writes them out resolved, and replaces each of the 572 port delays that name a
reference pin by a number: the budget plus that pin's clock arrival at an input, and the budget
less it at an output, with the late arrival for ``-max`` launches and early captures as the timer
takes them. The inner SRAM derates and the design name are left out, so that nothing in the file
names an inner object or sources a file.

Each sample port was timed flat three ways at each corner: with the constraints as signed off
(reference pins), with the integration constraints on the routed block, and with the
integration constraints on the model. Inputs agree to 0.1 ps between the first two. At the
outputs the numbers lose the credit for the clock path that the launching register shares with
the reference register, which the timer grants only to a reference pin, so the integration
constraints are tighter there:

======================  ===============  ===============
Outputs, A0             ss               ff
======================  ===============  ===============
``clk`` (hit_ready,     -0.225 ns        -0.044 ns
out_valid, out_data)
``pclk`` (apb_prdata,   -0.087 ns        -0.032 to
apb_pslverr, irq)                        -0.048 ns
======================  ===============  ===============

The figures are the slack under the integration constraints less the signed-off slack, the same
for setup and hold.

Model against flat timing
-------------------------

The compare step wraps each model in a top with the block's ports, reads it in OpenSTA alone with
the cell Liberty of its corner and the integration constraints, and sets each sample port's
slack beside the flat slack under the same constraints. Extract of ``work/compare_ss.txt`` (A0,
ns)::

   port            setup_so setup_flat setup_mod difference     hold_so hold_flat  hold_mod difference
   hit_data[5]     2.896309  2.896281  2.897300     0.001    0.862398  0.862438  0.861344    -0.001
   out_ready       0.536940  0.536914  0.537709     0.001    1.094989  1.095027  1.094179    -0.001
   apb_pwdata[3]   9.078888  9.078873  9.080788     0.002    0.941850  0.941838  0.939649    -0.002
   out_valid       2.470584  2.245670  2.238097    -0.008    1.178816  0.953837  0.949267    -0.005
   out_data[7]     1.969571  1.744656  1.737760    -0.007    1.191721  0.966742  0.963704    -0.003
   irq             9.080819  8.994111  8.989417    -0.005    1.208514  1.121805  1.123739     0.002

Largest difference of the model from flat timing over the eleven sample ports (model less flat,
ns):

========  ===================  ===================  ===================  ===================
Rev.      ss, inputs           ss, outputs          ff, inputs           ff, outputs
========  ===================  ===================  ===================  ===================
A0        setup +0.002,        setup -0.008,        setup +0.001,        setup -0.001,
          hold -0.002          hold -0.005          hold -0.001          hold 0.000
B1        setup +0.002,        setup -0.008,        setup +0.001,        setup -0.001,
          hold -0.002          hold -0.005          hold -0.001          hold 0.000
========  ===================  ===================  ===================  ===================

The model is within 8 ps of flat timing, and on the tighter side at the outputs. ``make views``
fails where any sample port differs by more than 15 ps (``VIEWS_TOLERANCE``) or has no slack. As
a bad input the ss model was given to the ff comparison, and the step stopped with exit code 1::

   Error: views.tcl, 251 views: 22 of 22 port slacks of the model differ from flat timing by more
   than 0.015 ns or are missing, see build/probe/bad3/a0/work/compare_ff.txt

The slack of every sample port of B1 lies within 4 ps of A0's under its own integration
constraints, at both corners.

Two traps of other flows did not show here. A model written from constraints that keep the port
drivers was byte-identical to the one without them, and an ff model written in a session with
both the ss and the ff corner loaded timed within 1 ps of the single-corner one. The views are
still written without drivers and one corner a session.

The first version rebuilt layouts
---------------------------------

The first version of the views rules named the layout databases as prerequisites. B1's database
has a rule in ``eco/b1.mk``, whose A0 input was missing from ``build/layout``, so ``make views``
rebuilt A0 from the synthesized netlist through the ECO stage and then B1, in about 4 minutes.
Each revision's database and GDS are now copied into its ``work`` folder first, and the views are
made from the copies, which no rule remakes. A missing one stops the revision with a message::

   views: b1 needs build/nowhere/7_b1.odb and build/nowhere/czt_recon.gds, which are missing
   make: *** [flow/views.mk:29: views] Error 1

The unintended rebuild gave a ``6_eco`` DEF and netlist byte-identical to those of whole sign-off
2, and a ``7_b1`` DEF with the same checksum as the B1 made before it.

Views of the final layout
-------------------------

``make views`` ran again on the final A0 (layout of commit ``55474a0``, whose flow files 13212d2
keeps) and on B1 made on it (``build/handoff``, 4 threads, about 3 minutes). The largest
difference of the model from flat timing over the same eleven ports was -0.005 ns (setup,
``hit_ready[1]``, ss) and -0.003 ns (hold, ``out_data[7]``, ss) for A0, and at most 0.001 ns at ff.
The integration constraints are again tighter than sign-off at the outputs by the shared clock
path's credit (0.067 ns for ``out_valid`` at ss, 0.208 ns for ``apb_prdata[0]``).

Views of the layout of bec5c56
------------------------------

``make views`` ran again on main's build of the final A0 (``6_eco`` DEF identical to that of
whole sign-off 4 at ``bec5c56``) and on B1 made on it (``build/handoff``, 8 threads, about 5
minutes). The largest difference of the model from flat timing over the eleven ports was
-0.006 ns at ss (setup, ``out_valid`` and ``out_data[7]``) and 0.001 ns at ff, for A0 and for B1.
The integration constraints are tighter than sign-off at the outputs by the shared clock path's
credit, now 0.150 to 0.277 ns for the ``clk`` outputs and 0.129 ns for the ``pclk`` outputs at
ss. The two abstracts are byte-identical. B1's resolved port delays lie within 7 ps of A0's at
every corner.

Views of the layout of a2c9de4
------------------------------

``make views`` ran in the clean clone of ``a2c9de4`` on its final A0 and on B1 made on it, after
that clone's ``make signoff`` (``build/handoff``, about 2 minutes for both). The A0 DEF of that
clone is identical to the one that whole sign-off 6 rebuilt from ``125050d`` (sha256
``22336996b68e``). The largest difference of the model from flat timing over the eleven ports was
-0.006 ns at ss (setup, ``hit_ready[1]`` and ``out_data[7]``) and -0.002 ns for hold, and 0.001 ns
at ff, for A0 and for B1. The integration constraints are tighter than sign-off at the outputs by
the shared clock path's credit, 0.066 ns for the ``clk`` outputs and 0.060 to 0.162 ns for the
``pclk`` outputs at ss (``irq`` the most), 0.023 to 0.054 ns at ff. The two abstracts are
byte-identical. B1's resolved port delays lie within 6.6 ps of A0's at ss, 3.2 ps at tt and 3.7 ps
at ff, and its flat setup slack at the sample ports within 11 ps of A0's at ss.

Views of the layout of b4dc583
------------------------------

``make views THREADS=4`` ran in the clean clone of whole sign-off 12 (``b4dc583``, the layout of
the map take-in repair) on its A0 and on B1 made on it, at a lower priority while that clone's
``make signoff`` ran B1's sign-off (``build/handoff``, about five minutes for both). Each corner's
model was written in a session of its own, with that corner's libraries alone loaded, from the
constraints without the driving cells. The largest difference of the model from flat timing over
the eleven ports was -0.006 ns at ss, for setup (``out_data[7]``), -0.003 ns for hold
(``out_data[7]``), and 0.001 ns at ff, for A0 and for B1. The integration constraints are tighter
than sign-off at the outputs by the shared clock path's credit, 0.065 ns for the ``clk`` outputs
and 0.058 to 0.115 ns for the ``pclk`` outputs at ss (``apb_pslverr`` and ``irq`` the most), 0.025
ns and 0.022 to 0.084 ns at ff. The two abstracts are byte-identical. B1's resolved port delays
lie within 4.4 ps of A0's at ss, 2.2 ps at tt and 1.1 ps at ff, and its flat setup slack at the
sample ports within 8.2 ps of A0's at ss (``apb_psel``) and 2.3 ps at ff. In A0's models ``clk``
reaches the registers and SRAM clock pins 4.20 to 4.80 ns after an ideal edge at ss (4.24 to 4.90
ns on the layout of f9a02c1), and the minimum period of ``clk`` in the ss model is 9.266 ns. The
sample port ``out_ready`` has +0.011 ns of setup at ss in the flow's timer under sign-off's
constraints (+0.006 ns in sign-off), and the model agrees with flat timing there within 1 ps.

Views of the layout of f9a02c1
------------------------------

``make views`` ran in the clean clone of whole sign-off 10 (``f9a02c1``, the layout of the reset
repair) on its A0 and on B1 made on it, after that clone's ``make signoff`` had been stopped in
B1's sign-off (``build/handoff``, 4 threads, at a lower priority beside whole sign-off 11, about
four minutes). Whole sign-off 11 (``3cda2b3``) rebuilt both layouts byte for byte. Each corner's
model was written in a session of its own, with that corner's libraries alone loaded, from the
constraints without the driving cells. The largest difference of the model from flat timing over
the eleven ports was -0.005 ns at ss, for setup and hold (``hit_ready[1]``), and 0.001 ns at ff,
for A0 and for B1. The integration constraints are tighter than sign-off at the outputs by the
shared clock path's credit, 0.062 ns for the ``clk`` outputs and 0.046 to 0.144 ns for the
``pclk`` outputs at ss (``apb_pslverr`` the most), 0.054 to 0.075 ns and 0.017 to 0.078 ns at ff.
The two abstracts are byte-identical. B1's resolved port delays lie within 6.2 ps of A0's at ss,
2.7 ps at tt and 1.4 ps at ff, and its flat setup slack at the sample ports within 4.2 ps of A0's
at ss (``hit_valid[2]``) and 3.7 ps at ff (``apb_psel``). In A0's models ``clk`` reaches the
registers and SRAM clock pins 4.24 to 4.90 ns after an ideal edge at ss (4.10 to 4.66 ns on the
layout of 2cb2fd0), and the minimum period of ``clk`` in the ss model is 9.551 ns.

Views of the layout of 2cb2fd0
------------------------------

``make views`` ran in the clean clone of whole sign-off 8 (``2cb2fd0``) on its final A0 and on B1
made on it, after that clone's sign-off of A0 and while B1's sign-off ran (``build/handoff``, 4
threads, about 4 minutes for both). The largest difference of the model from flat timing over the
eleven ports was -0.005 ns at ss (setup, ``hit_ready[1]``, ``out_valid`` and ``out_data[7]``) and
-0.002 ns for hold (``out_data[7]``), and 0.001 ns at ff, for A0 and for B1. The integration
constraints are tighter than sign-off at the outputs by the shared clock path's credit, 0.063 ns
for the ``clk`` outputs and 0.058 to 0.160 ns for the ``pclk`` outputs at ss (``apb_pslverr`` the
most), 0.054 to 0.097 ns and 0.022 to 0.058 ns at ff. The two abstracts are byte-identical. B1's
resolved port delays lie within 7.3 ps of A0's at ss, 3.5 ps at tt and 1.9 ps at ff, and its flat
setup slack at the sample ports within 6 ps of A0's at ss (``apb_prdata[0]``).

What was not checked
--------------------

- Only the ``func`` mode has views. The ``shift`` mode's budgets are in ``constraints/shift.sdc``
  and no model or integration constraints are written for it.
- The model leaves out exceptions with ``-to``, as the layout tool warns, so the false path to
  ``scan_out`` in ``func`` is not in it and those arcs are timed although they carry no data.
- The model was compared at eleven ports and at ss and ff only. The tt model was not compared.
- The abstract, the netlist with supply pins and the SPEF were not read by a top-level run, and
  the B1 GDS has had no DRC or LVS.
- Every figure through an SRAM rests on the kit's typical-only views and is an estimate. None of
  the sample port paths passes through an SRAM.

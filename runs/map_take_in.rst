Reset at the edge that takes a map access in
============================================

This record covers the reset fault left at the ``clk`` edge at which a lane takes a map access
in, its check, its repair, and the layout and sign-off that followed. Every run below is on this
machine; the commits are named at each run.

The fault
---------

The interface specification (section Resets) lets ``rst_n`` fall at any instant and allows a
map write that the reset cuts to leave only the word that it addresses undefined. The earlier
repair (run record "Reset crossings into the APB answer and the maps") cleared ``config_issue``,
``input_valid`` and ``pair_valid`` at a clock edge, so the port-0 pins of the maps changed only
at edges of their clock. One register earlier the cause was left:

* The register file's ``cfg_valid`` and ``cfg_open`` sat in a block cleared by the core's reset
  at once.
* ``cfg_valid && !config_busy`` is the load enable of the lane's ``config_write``,
  ``config_target``, ``config_addr`` and ``config_wdata`` and the data input of
  ``config_issue``. ``cfg_open`` keeps the lane's configuration clock, which clocks those
  registers, running through the access.
* If ``rst_n`` fell just before the edge that takes an access in, those inputs changed inside
  the edge's setup window. Each register bit could take its old value, its new value or go
  metastable, so ``config_issue`` could be 1 with an address that mixed the last access's and
  the new one's, and the macro wrote mixed data to that address at the next edge.

Check
-----

The lane gained two RTL assertions (commit 38d7860), which judge every change once the lane's
reset has been seen:

* ``cfg_valid && !config_busy``, ``cfg_write``, ``cfg_target``, ``cfg_addr``, ``cfg_wdata`` and
  ``cfg_open`` change only at a rising edge of ``clk``. The reset term of ``config_issue``'s
  synchronous clear is left out: it has a whole cycle to settle before the macro samples
  ``config_issue``.
* While ``cfg_open`` is high, the gate's other terms, the lane's enable and ``idle``, change only
  at a rising edge of ``clk``.

``+test=reset_instant +case=random +seed=5`` in Verilator, each variant a copy of the tree with
one change; a run stops at its first failed assertion:

=================================================  ==============================================
RTL                                                Result
=================================================  ==============================================
before the mend (c633a1f with the first            first assertion at 516267 ns, ``clk`` cycle 7
assertion)                                         of the write to lane 0's gain-and-offset map
mend with ``cfg_valid`` cleared at once again      the same assertion at the same instant
mend with ``cfg_open`` cleared at once again       the same assertion at the same instant
mend, with ``idle``'s reset value set to 0         second assertion at 516267 ns
mend (38d7860)                                     pass, ``$finish`` at 972 us
=================================================  ==============================================

Cycle 7 is the cycle in which ``cfg_valid`` is 1, whose closing edge takes the access in; the
earlier record's withheld ``config_issue`` mend fired in cycle 8, the cycle of the write. The
six resets in polled traffic before the write sweep did not fire the first assertion on the RTL
before the mend, since no map access was open at them.

The mend
--------

Commit 38d7860 clears ``cfg_valid`` and ``cfg_open`` at a clock edge. The register file's clock
is ``clk`` itself, which runs during a reset. At the take-in edge, ``cfg_valid`` and ``cfg_open``
hold their values up to the edge, so the access registers load whole; only the reset input of
``config_issue``'s synchronous clear can change in the setup window, and ``config_issue`` settles
for a whole cycle before the macro samples it. A write cut there lands whole on the addressed word
or does not happen. The lane's sequence registers (``config_wait``, ``config_capture``,
``cfg_done``) stay cleared at once: they reach the inputs only through the AND with ``cfg_valid``
and are 0 whenever it is 1, which the first assertion watches through the gated term.

With the mend and the first assertion, every bench entry passed in the project's build (12 in
Verilator and one in the four-state simulator), and so did the 12 random-start runs. On 38d7860,
with both assertions, ``+test=reset_instant`` passed by hand, and whole sign-off 12 ran every
bench entry (bench 16 of 16 items) and the random-start runs, all passing.

The B1 patches of the register file and the bench were rediffed to the new line numbers, with the
same content.

Layout
------

The flow's scripts did not change, so the new RTL was laid out in one run of the whole flow, at
8 threads, in the working tree before 38d7860 was committed (its RTL apart from the second
assertion, which synthesis does not read). The route stage logged 4 tracks of overflow on 4
gcell edges at the first global route and 4 on 4 at the route of the repaired placement: two at
the south-west corner of lane 1's gain map, two at the north-west corner of the output stage's
lower FIFO (run record "Global route overflow at lane 1's gap", section The layout of the map
take-in repair). The ECO stage's own timer gave +0.007 ns of setup and +0.018 ns of hold.

The ECO stage's edit list for B1 holds 461 pin connections, and B1's own run of the edit script
on the final A0 gives the same 461 pins. Nine connections name another net: in the final A0
they read the outputs of the eight branch buffers that the ECO stage added (``respin_branch_0``
to ``respin_branch_6`` on lane 1's ranking stage, ``respin_branch_7`` on write-data bit 8)
instead of the nets that those buffers branch from. The ECO stage therefore sized B1's drivers
for the list that B1 makes, and no buffer was moved.

Sign-off
--------

Whole sign-off 12 (``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of b4dc583) rebuilt
the same A0 and B1 DEFs byte for byte and ended SIGNOFF PASS for A0 (29 checks) and for B1 (30
checks); every project check passed, and the ``make signoff`` exited 0 after 124 minutes (run
record "Whole sign-off on the final layout", section Twelfth run). Its crossings check passed 8 of
8 with the reset scheme limited to the four reset-synchronizer stages, and the bench entry
``+test=reset_core,reset_instant +case=random +seed=5`` passed with the new assertions in the RTL.
Figures that moved with the new layout:

================================  ===================  ===================
Figure                            whole sign-off 11    whole sign-off 12
================================  ===================  ===================
worst setup, A0 / B1 (ns)         +0.311 / +0.311      +0.006 / +0.003
worst hold, A0 / B1 (ns)          +0.090 / +0.089      +0.083 / +0.083
static drop, VPWR / VGND          1.43% / 1.17%        1.27% / 1.24%
power on the workload, tt         124.4 mW             123.3 mW
``clk`` skew at ss                0.529 ns             0.408 ns
mutants, A0, all / control        28 of 30, 19 of 20   28 of 30, 18 of 20
overflow, first / last route      4 / 5 tracks         4 / 4 tracks
================================  ===================  ===================

The worst setup path of both steppings is now the input ``out_ready`` into the output stage
(section Twelfth run of that record gives the path). The mutants check's new draw left mutant 91
alive, which removes lane 1's synchronous clear of ``config_issue``: a reset in the take-in cycle
then lets the write land whole on its own word, which the specification allows, and the bench
run with the mutant applied by hand and a probe of map writes showed exactly that one extra write
(Testbench, section Mutant survivors).

CI (``.ci/run`` in a fresh clone with an empty HOME) passed on b4dc583 in 1,782 s, with the same
DEFs and both proofs EQUIVALENT at 4 threads, and on ceba357, whose proofs run at 2 threads, in
1,755 s, with the same DEFs and both proofs EQUIVALENT.

Not checked
-----------

* The assertions judge the cause in zero-delay simulation; the metastability of a register whose
  input changes in its setup window is argued, not simulated.
* The bench does not reach inside the design; that the write sweep reaches the take-in cycle is
  shown by the assertion firing there on the RTL before the mend.
* The setup slack of +0.006 ns (A0) and +0.003 ns (B1) on ``out_ready`` passes sign-off but leaves
  that input path almost no margin; no ECO was run on it.
* No ECO script or patch became unneeded: the repair was laid out by a new run of the unchanged
  flow.

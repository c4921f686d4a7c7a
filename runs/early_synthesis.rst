Early sign-off on the first synthesized netlist
===============================================

The constraints of both modes were judged by ``make early`` on the four-lane synthesized netlist
of the first synthesis (see "First synthesis at two, three and four lanes"), with ideal clocks
and no parasitics. The run reads ``constraints/func.sdc`` and ``constraints/shift.sdc`` at the
three corners.

=============  =======  ==============================================================
Check          Verdict  Items
=============  =======  ==============================================================
lock           pass     2 of 2
sdc            pass     23 of 23, both modes
constrained    pass     19 of 19, both modes
exceptions     fail     2 of 3; the two scan false paths of the functional mode match
                        no path
placement      n/a      a netlist has no taps
=============  =======  ==============================================================

The verdict is SIGNOFF FAIL, from the exceptions check alone. The false paths from ``scan_in``
and to ``scan_out`` in the functional mode match no path because the synthesized netlist has no
scan flops. Synthesis maps plain flops, and the layout swaps them for scan flops and stitches the
chains after global placement. The scan flop's setup check on its scan input holds no condition
on the scan enable, so after stitching there are real paths for them to cover.
The check was then run on the stitched trial layout described below.

Two more checks were run with a DEF written from the same netlist, with no placement. Crossings
passed 10 of 10 items in both modes: the request and acknowledge synchronizers, the qualified
holding registers, the interrupt and core-reset-state synchronizers, the reset synchronizers in
the functional mode, and the reset bypass of the shift mode, which is taken on its reason.
Structure listed five constant outputs and two unread inputs that the specification fixes (the
reserved bits of the interaction word and the byte offset of the APB address), which are now
listed with their reasons. With those entries, structure passed 5 of 7 items, and the two that
failed list only the 16 scan inputs that nothing reads and the 16 scan outputs tied to 0, which
the stitched netlist drives and reads.

Stitched trial layout
---------------------

The same netlist was taken to detailed routing in a trial folder, with scan flops swapped in and
16 chains stitched (see "Equivalence of the first routed netlist with the RTL"), and the early
run was repeated on its DEF. In the functional mode the scan ports had no port delays, so the
constrained check counted 16 inputs and 16 outputs without one, and the two false paths still
matched nothing, because a port without a delay starts or ends no path. The functional mode now
gives the scan ports the shift budget as well, and the false paths then cover those paths.

============  =================================  =========================
Check         Before                             After
============  =================================  =========================
constrained   17 of 19 (scan port delays)        19 of 19
exceptions    2 of 3 (false paths match none)    3 of 3
sdc           23 of 23                           23 of 23
placement     2 of 2 (taps)                      2 of 2
verdict       SIGNOFF FAIL                       SIGNOFF PARTIAL
============  =================================  =========================

SIGNOFF PARTIAL is the best verdict of an early run. On the synthesized netlist, which has no
scan flops, the two false paths still match nothing.

Two faults of that trial layout lie outside the constraints. Chain 0 ends on the first stage of
the synchronizer that carries the core's reset state into ``pclk``, so the crossings check fails
there. Each scan output also keeps the tied buffer of the synthesized netlist, on a net of the
port's name beside the chain's driver, which structure reports as a net with two drivers.

Layout constraints
------------------

The layout's own constraints are not read by sign-off, so they were checked in OpenSTA on the
two-lane netlist. With ``scan_en`` and ``test_mode`` bounded only by a maximum delay from an
unclocked port, the test enable of each of the 132 clock gates was an unconstrained endpoint.
Both now have a zero input delay against ``clk``, which times their trees within a core cycle
and needs no exception.

===========================  ======  =====
check_setup finding          Before  After
===========================  ======  =====
Unconstrained endpoints      132     0
Inputs without input delay   4       2
Unclocked register pins      4       4
===========================  ======  =====

The two inputs left are ``rst_n`` and ``presetn``, which are asynchronous and bounded by a
maximum delay. The four unclocked pins are the tied read clocks of the SRAMs whose second port is
unused.

SRAM read-capture margin
========================

Sign-off's timing launches SRAM read data on the falling edge, so it never sees the old word
leaving at the macro's next rising edge, which is the edge that captures it. The project's own
check (``make sram_capture``) compares, for every read-data bit at each corner with the
constraints' derates, the capture register's clock arrival plus its hold time and the 50 ps
hold uncertainty with the macro's rising-edge clock arrival plus the path delay from the read
pin to the register. The kit's views give no data-retention time, so none is counted. The
derate on the clock path that the macro and the register share is taken back, as the timer's
own hold check does. The check matched, to the picosecond, a run of the timer's hold check on
copies of the SRAM views with a zero-delay read arc at the rising edge, on all 11 read ports at
both corners. It was seen to fail on a capture clock delayed by 5 ns in a test copy, and on a
read bit with no capture register.

Finding
-------

On the final route (commit ``40ebc42``) the check passed at the slow corner (+0.015 ns) and
failed at the fast corner by 0.060 ns on lane 1's gain-and-offset RAM, with 24 of its 32 bits
short. The read pins feed the hold multiplexer in front of the capture register directly
(0.05 ns at the fast corner), and the register's clock arrives later than the macro's, because
the two branches part at the configuration clock gate.

Fix
---

The ECO stage now reads copies of the SRAM views with that zero-delay rising-edge arc, so its
hold repair pads these paths. Setup through the read pins is still timed from the falling edge.
Sign-off keeps reading the kit's own views.

===================================  ==================  ==================
Figure                               5_route             6_eco
===================================  ==================  ==================
read-capture margin, slow (ns)       +0.015              +0.283
read-capture margin, fast (ns)       -0.060              +0.036
hold buffers added                   (none)              40, 35 of them on lane 1's gain RAM
slew, capacitance misses (flow)      32, 1               6, 1
setup WNS, flow (ns)                 +0.368              +0.058
hold WNS, flow with the arcs (ns)    -0.060              +0.036
router, antenna violations           0, 0                0, 0
===================================  ==================  ==================

The ECO took three rounds and 55 minutes on a copy of the final route (folder ``build/sr2``).
Its repairs left 6 slew misses and one capacitance miss on buffers that rounds 2 and 3 added,
and setup fell to +0.058 ns on a register-file counter path through a long wire. The margins of
lanes 0 and 2 at the fast corner (+0.045 and +0.036 ns) rest on typical-only SRAM views.

Sign-off's electrical and slack checks on that ECO'd database passed slack in every mode and
corner (setup +0.160 ns, hold +0.119 ns) and failed electrical on 6 slow-corner slew misses
(worst ``load_slew48929/A`` 2.749 ns against 1.5 ns), 3 at the typical corner and one
capacitance miss (555.3 fF against 495.3 fF), all on buffers that the ECO's own rounds added.

Slew closure on the final layout
================================

On the routed database of commit 40ebc42, sign-off's electrical check found 39 slew misses at the
slow corner (worst 2.325 ns against the 1.5 ns limit) and two capacitance misses. The ECO stage
cut them to 6 in three rounds, but left misses on the buffers that it had added itself.

Cause
-----

Every miss lay on a net that runs north and south at x = 1090 to 1200 um, from the register
file below lane 0's macro row to the configuration registers of lanes 1 and 2 (configuration
write data and address, read data back, and the time window). Lane 1's gain map stood 60 um east
of its hit buffer, so these wires had to pass lane 1's macro row through that channel. Global
routing found the channel's north mouth over capacity, and the routes detoured:

.. code-block:: text

   global route   1356 gcell edges over the adjusted capacity by 3392 tracks
                  tightest area (1090.2, 1449.0) (1117.8, 1476.6) um at 134%

   pin                net                            wire     HPWL    slew (ss)
   antbuf44761/A      u_regfile.cfg_wdata[16] tree   2713 um  1055 um  2.44 ns
   _095973_/A2        u_regfile.cfg_wdata[13] tree   2984 um  1103 um  2.26 ns
   antbuf44771/A      u_regfile.cfg_wdata[6] tree    3076 um  1098 um  2.22 ns

Placement-based repair had sized these nets for their placed length, a third of the routed one.
The ECO stage's new buffers were legalized into the same channel and inherited the detours
(net43868 routed at 3001 um between cells 237 um apart).

Fix
---

Lane 1's gain map is now centred between its hit buffer and the FIFO stack, with 180 um of
ground on each side (doc/plan.rst, section Placement). The route stage also runs
``repair_design`` with 20% margins on global-route parasitics, once before timing repair and
once after antenna repair, whose repeaters had added long nets of their own. It found 121 slew
and 56 capacitance violations on the global routes and added 147 buffers, then 17 more after the
antenna repeaters.

Result
------

The layout was rebuilt from the floorplan at commit acb5de2 (build folder ``fp1``, copied to the
flow's layout folder), 8 threads. Sign-off ran the layout and timing checks as a subset on the
ECO'd database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 40ebc42
     - acb5de2
   * - Global-route overflow over the adjusted capacity
     - 3392 tracks, 1356 edges
     - 1218 tracks, 1089 edges
   * - Tightest global-route area
     - 134%, lane 1 channel
     - 113%, south-west corner of lane 1's map
   * - Slew misses at ss after routing (flow's extraction)
     - 32
     - 0
   * - ECO rounds
     - 3, 55 min
     - 1 (37 hold buffers for the SRAM read capture), under 1 min
   * - Slew and capacitance misses after the ECO (sign-off)
     - 6 slew at ss, 3 at tt, 1 capacitance
     - none, electrical passes
   * - Setup slack, sign-off
     - +0.160 ns after the ECO
     - +0.418 ns
   * - Hold slack, sign-off
     - +0.119 ns after the ECO
     - +0.100 ns
   * - SRAM read-capture margin (``make sram_capture``)
     - -0.060 ns at ff before the ECO
     - +0.022 ns at ff, +0.252 ns at ss
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Cell area, utilization
     - 3,757,384 um2, 59%
     - 3,760,993 um2, 59%

Sign-off subset (``--only slack,electrical,clocks,antenna,routing,macros,grid,placement,
parasitics,corners``) on the new database:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       11 of 11 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row czt_recon:electrical: remove the row
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      12 of 12 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.41834 hold_slack_ns=0.10007

The only electrical failure was the pending row itself, which was then removed. The whole
sign-off run on this database is recorded in runs/signoff.csv and the README.

Seventeenth pass: the top on the present RTL from its detailed route
=====================================================================

The build folder came back from the sixteenth pass with the top on the
present RTL built to its global route (``make-top-16``, files of 300f3a5 to
29d3425) and the partition at its final database (``lane-eco-14``). This
pass changed no file of the design, the bench or the flow; it ran the top's
remaining stages on that global route, the project's own scripts on both
final databases and the sign-off command's timing and layout checks on the
top.

The top's stages
----------------

``make -C flow top-route NUM_CORES=15`` from 22:29 UTC, then
``make -C flow top-views NUM_CORES=15`` (lines in ``top_route_17.txt``):

- Detailed route (``top-route-17``), 6,424 s, 30.0 GB: 19,411 markers
  after the initial route (30 minutes), 0 after the eighth pass; no antenna
  violation; 1,148,939 um of wire.
- Routed ECO stage (``top-eco-17``), 5,588 s, 36.3 GB. Before the repair,
  on the routed database's extraction: setup -74.92 ps, hold -151.40 ps
  (shift mode at FF, transmit lane 0's ``stage_status[0]`` from
  ``fec_degraded[7]``). Slew repair 54 buffers; setup repair to +5.2 ps
  (17 buffers, 110 cells resized, 79 of them to a faster flavour); hold
  repair 266 cells resized and 1 buffer, to -108.8 ps, the rest left for
  lack of setup room; the delay-cell mend before 810 pins, 402 left for
  lack of setup room. 2,303 cells added, 4,817 nets routed again, 0
  markers after the route of the change. After it, on its own extraction:
  setup -79.75 ps, shift-mode hold at FF -106.45 ps, slew up to 328.4 ps
  (against 320 ps) at 14 pins of transmit lanes 1 and 2's word selects.
- Threshold-voltage stage (``top-vt-17``), 940 s: 811 cells to a faster
  flavour, 2,506 kept back for hold; the slew step swapped 7 drivers and
  left one pin over 95% of its limit; setup -20.78 ps (lane 2's receive
  capture registers from ``phy_rx_data_2``), shift-mode hold at FF
  -106.45 ps, both on the stage's own extraction.
- Final database 185 s; GDS 92 s, 922,285 vias, every one of the DEF's
  (``gds.py check``); the top's views. ``pcs_monitor_final_17.png`` is
  ``scripts/layout_picture.py --plan`` on this final database.

The worst shift-mode hold path at FF runs from lane 4's watchdog
``locked`` register, clocked by ``scan_clk`` at 500.0 ps, through the
status select into transmit lane 1's ``stage_status[1]``, whose
``scan_clk`` arrives at 764.7 ps: the crossbar's shift clocks stand about
265 ps after the top's flag registers' at FF. The sixteenth pass brought
the crossbar lanes' shift clocks within 24 ps of each other at FF, but
they follow the delay chains that balance them to the partitions'
registers, and the flag registers hang on the top's tree. The functional
path into the same D pins leaves no setup room for the delay that the hold
repair and the mend would add.

The own scripts
---------------

``NUM_CORES=8 scripts/budgets.sh final`` from 02:09 UTC on both final
databases with the flow's extracted parasitics (``budgets-final-17``,
``budgets_final_17.txt``): 151 passed, 14 failed.

.. list-table:: Own scripts on the final databases
   :header-rows: 1

   * - item
     - ``budgets-final-15`` (81a4632's RTL)
     - ``budgets-final-17`` (present RTL)
   * - hold buffers, top
     - 5.54% (4,547 cells, 409 the mend's)
     - 6.81% (5,686 cells, 810 the mend's, 579.0 of 8,497.0 um2), under 8%
   * - hold buffers, partition
     - 2.58%
     - 2.58% (the same database)
   * - SLVT, top
     - 1.1% (683 of 59,906)
     - 1.8% (1,074 of 61,240)
   * - ``core_clk`` insertion through the hierarchy, SS
     - 571.7 to 707.4 ps, 1,018 registers outside 595 +/- 50 ps
     - 572.0 to 752.8 ps, 1,201 outside, the latest transmit lane 0's
       stage registers
   * - ``core_clk`` skew
     - 135.7 ps
     - 180.8 ps (100 ps allowed), missed
   * - ``reg_clk`` skew (no target)
     - 
     - 165.9 ps
   * - ``rx_clk_N`` skew
     - 57.2 to 61.1 ps
     - 58.0 to 59.9 ps (80 ps allowed)
   * - ``rx_clk_N`` window 350 +/- 40 ps
     - one lockup latch a lane over
     - one lockup latch a lane over (390.9 to 394.0 ps)
   * - SRAM 4's offset
     - -123.6 ps
     - -124.1 ps at SS (120 ps allowed), missed
   * - flat functional setup, SS
     - -24.2 ps, 401 endpoints
     - -24.8 ps, 524 endpoints (receive capture registers from the PHY
       inputs; two crossbar ``stage_status`` registers)
   * - flat functional hold, SS and FF
     - +21.1 ps and +3.8 ps
     - +20.6 ps and +3.5 ps
   * - flat shift-mode hold, SS and FF
     - +21.9 ps and -106.4 ps (10 endpoints)
     - -41.9 ps (2 endpoints) and -105.7 ps (95 endpoints)
   * - scan shift, reset simulation
     - 36 of 36, 11 of 11
     - 36 of 36, 11 of 11
   * - channels
     - 8.64 um
     - 8.64 um

The clock-tree change of c119a40 balanced the crossbar lanes' shift clocks
among themselves but did not shorten the shift-clock gap between the top's
flag registers and the crossbar, so the shift-mode hold at FF stands where
the fifteenth pass left it, on more endpoints, and at SS two endpoints now
fail too. The ``core_clk`` spread grew by 45 ps at its late end, in the
crossbar's stage registers.

The sign-off command's groups on the top
----------------------------------------

A whole sign-off run of the top (about three hours at eight jobs, most of
it the DRC deck) could not end after the build within the session, so the
groups ran side by side on the top's final database, each with its own
output folder, from 02:20 UTC (``top_checks_17.txt``):

- ``top-logic-17`` (three jobs): size, structure, equiv, crossings and rtl
  pass; 47,454 cells from synthesis.
- ``top-function-17`` (four jobs): design, bench (25 of 25, runs 56 s),
  coverage (99.87% of lines, 99.06% of branches), mutants (27 of 30 and 20
  of 20, survivors 5, 7 and 27 as in ``surviving_mutants.rst``) and
  gatesim (24 of 24 items) pass.
- ``top-timing-17`` (eight jobs): electrical (13 of 13 items: no slew miss
  after the threshold-voltage stage's slew step), parasitics and corners
  pass; slack fails 4 of 36 items: functional setup -20.6 ps at SS on 462
  of 19,523 endpoints (``phy_rx_data_2[46]`` into lane 2's receive capture
  register), and shift-mode hold -60.2 ps at SS (2 endpoints), -84.7 ps at
  TT (103) and -106.5 ps at FF (328); functional hold +20.6, +9.7 and
  +3.5 ps at SS, TT and FF. It was stopped at 03:50 UTC in its audit of
  the shift-mode constraints, before clocks, sdc, constrained and
  exceptions.
- ``top-layout-17`` (four jobs): placement, grid, macros, power (12 of 12
  items) and ir (2 of 2) pass, antenna not applicable; stopped at 03:50
  UTC in its routing check, so the run wrote none of its figures.
- ``top-decks-17`` (three jobs): lvs passes, 7 of 7 items; the DRC deck had
  checked 54 of its 508 windows in 27 minutes and was stopped at 03:27 UTC,
  since it would have needed about four hours more.

``signoff run signoff/pcs_monitor.toml --only lock`` passes. Rebuilt,
levels, goals, faults and record were not run. The top is not signed off.

CI
--

``.ci/run`` on a clean clone of 9d01a42 with an empty HOME (``ci-17``): rc 0
in 1,464 s.

Still open after this pass
--------------------------

- The top misses functional setup at SS by 20.6 ps (the receive capture
  registers from the PHY inputs) and shift-mode hold at every corner (the
  crossbar's ``stage_status`` registers, -106.5 ps at FF), and the own
  scripts' ``core_clk`` insertion and skew, ``rx_clk_N`` window, SRAM 4
  offset and flat timing (``signoff/pending``).
- A whole sign-off run of the top on this database: its clocks, sdc,
  constrained and exceptions checks, the routing check, the DRC deck, and
  rebuilt, levels, goals, faults and record. The figures of power and
  IR drop on this layout.
- Whether ``reg_clk``'s spread of 165.9 ps at SS costs the register port's
  port skew at sign-off.
- No slew limit at the partitions' input pins; the top bench's runs over
  40 s; the histogram's bound of two slots with clearing writes due has no
  check.

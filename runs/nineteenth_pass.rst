Nineteenth pass: the top's scan_clk branches set again on the routed wires
=========================================================================

The build folder started empty. This pass rebuilt both levels from the RTL
at twelve threads, with one change to the flow (f764779): the top's routed
ECO stage now sets the ``scan_clk`` side of every clock mux again on the
extracted wires before its repairs (``flow/pcs_monitor/routed_clocks.tcl``),
and holds each SRAM's clock within 110 ps of the registers' mean. No RTL,
bench, constraint or clock-tree script changed.

The cause
---------

On the seventeenth pass the crossbar's ``stage_status`` registers took
``scan_clk`` about 265 ps after the flag registers that feed them at FF
(launch at 500.0 ps, capture at 764.7 ps), against about 100 ps apart on
``core_clk``, which the hold repair had met. Both modes share every tree
behind the clock muxes, so the difference lies ahead of the muxes. The
clock-tree stage balances the muxes' ``scan_clk`` inputs on placement
estimates, and the routed wires miss those estimates by branch.
``scripts/flag_clock_probe.tcl`` on this pass's global route shows the
core clock mux's ``scan_clk`` branch with a single 150 ps wire at FF from
its feed on the north strip to its delay chain (137 ps on the clock-tree
stage's estimate), and the register block's ``lane_map`` at 446 ps on
``core_clk`` and 719 ps on ``scan_clk`` at FF (``flag_clock_probe_19.txt``).

The mend
--------

The routed ECO stage measures each ``scan_clk`` branch on the extracted
wires: the core, register, eight crossbar and eight receive clock muxes'
``scan_clk`` inputs and the eight partitions' ``scan_clk`` pins. A branch's
offset is its registers' mean arrival in shift mode less their mean
arrival in functional mode (a partition's from its pins and the middle of
its range in its fast model). The branch with the largest offset at FF is
the reference, and every other branch takes ``BUFx4`` stages before its
pin. A stage gives about 14 ps at FF and 25 ps at SS while the branches'
own wires take the same time at both corners, so the count is the mean of
the counts that meet the reference at FF and at SS.

A scratch run of the same procedures on this pass's clock-tree database,
with the wires estimated as that stage does (``routed-clocks-test-19``),
showed the branches up to 64.3 ps short of the reference at FF before and
-11 to +23 ps after, and ran the stages without fault once they were made
in the database: made by ``insert_buffer``, the first stage crashed the
session in the detailed placer's legal-position search (``legalCellPos``,
signal 8) on a scratch global route.

The builds
----------

From an empty build folder at twelve threads:

- ``lane-final-19``: ``make -C flow NUM_CORES=12 lane-final`` from 05:14
  UTC. Routed ECO 815.7 s, with hold -9.08 ps before and +5.33 ps after,
  setup +25.63 ps and 240 hold buffers, as ``lane-eco-14``; the flow's
  change to ``eco.tcl`` ran that stage again at 08:28 and left its
  database unchanged, since the final stage did not follow.
  ``lane-signoff-19`` (three jobs, ``--record``): ``SIGNOFF PASS pcs_lane``,
  27 checks (``lane_signoff_19.txt``).
- ``make-top-19``: ``make -C flow NUM_CORES=12 top-route`` from 06:00:
  grid 295 s, global placement 778 s, clock tree 1,239 s, global route
  2,023 s (no overflow; setup -79.9 ps and shift hold at FF -97.8 ps in its
  own report), detailed route 4,371 s (19,664 markers after the first
  pass, 0 after the seventh; 1,148,908 um).
- ``top-eco-19`` (``top_eco_19.txt``), 3,342 s: before the repair, shift
  hold -150.18 ps at FF and functional hold -58.29 ps, both at transmit
  lane 0's ``stage_status[0]``, setup -80.04 ps. The ``scan_clk``
  branches stood 33 to 176 ps short of the reference (lane 7's receive
  capture branch) at FF, the core branch the most; 101 stages went in
  (core 10, register 8, crossbar 21, receive 20, partitions 42), and the
  branches ended -5 to +38 ps short at FF and -67 to +6 ps at SS. SRAM 4's
  clock stood 126.1 ps early and took one stage, to 52.8 ps early. Hold
  repair 158 buffers and the mend before 52 pins, none left for lack of
  setup room (402 on the seventeenth pass); 2,368 cells added, 4,958 nets
  routed again, 0 markers. After it, on its own extraction: hold +4.05 ps
  over both modes at SS and FF, setup -50.32 ps, slew over at 2 pins.
- ``top-final-19``: threshold-voltage stage 457 s (223 cells to a faster
  flavour, none kept back for hold; its slew step swapped 7 drivers and
  left one pin over 95% of its limit), setup +5.01 ps on its own
  extraction; final database 98 s; GDS 40 s, 920,777 vias, every one of the
  DEF's. ``pcs_monitor_final_19.png`` is ``scripts/layout_picture.py
  --plan`` on this final database.

The threshold-voltage stage reads the constraints afresh and reports hold
at -25.92 ps, which the ECO stage had read at +4.05 ps: shift mode at SS, at
the register port's request registers (``u_csr_port/request_address``,
``request_data`` and one ``lane_settings`` register), which take
``csr_addr`` and ``csr_wdata``. A scratch session on the ECO stage's
database and extraction with the constraints read afresh gives the same
figure, and every other scene meets hold (+4.42 ps in shift mode at FF,
+5.13 ps in functional mode at FF). In shift mode the input ports' budgets
count from the register nearest the mean ``scan_clk`` arrival, which the
SDC chooses when it is read. The ECO stage reads the constraints before it
adds the stages, which move that mean, and its hold
repair then times these inputs from the reference that the SDC had chosen
before; the register branch, given 8 stages for 150 ps at FF, stands 67 ps
after the reference branch at SS. Not mended in this pass: the stages must
be made before the ECO stage reads the constraints, with their counts
measured in a session of their own.

The own scripts
---------------

``NUM_CORES=3 scripts/budgets.sh final`` beside the sign-off run
(``budgets-final-19``, ``budgets_final_19.txt``): 155 passed, 10 failed.

.. list-table:: Own scripts on the final databases
   :header-rows: 1

   * - item
     - ``budgets-final-17``
     - ``budgets-final-19``
   * - flat functional setup, SS
     - -24.8 ps, 524 endpoints
     - +5.2 ps, met
   * - flat functional hold, SS and FF
     - +20.6 and +3.5 ps
     - +21.8 and +3.6 ps
   * - flat shift-mode hold, SS and FF
     - -41.9 ps (2 endpoints) and -105.7 ps (95)
     - +16.4 and +3.6 ps, met
   * - SRAM clock offsets at SS
     - SRAM 4 -124.1 ps, over 120 ps
     - -9.1 to -99.8 ps (SRAM 4), every SRAM within 120 ps
   * - ``core_clk`` insertion, SS
     - 572.0 to 752.8 ps, 1,201 outside 595 +/- 50 ps
     - 571.5 to 752.8 ps, 1,307 outside
   * - ``core_clk`` skew
     - 180.8 ps
     - 181.4 ps (100 ps allowed), missed
   * - ``rx_clk_N`` skew and window
     - 58.0 to 59.9 ps; one lockup latch a lane over
     - 58.2 to 60.1 ps; one lockup latch a lane over (391.1 to 394.3 ps)
   * - hold buffers, top
     - 6.81% (5,686 cells, 810 the mend's)
     - 6.78% (5,649 cells, 52 the mend's)
   * - SLVT, top
     - 1.8%
     - 1.2% (725 of 61,305)
   * - scan shift, reset simulation
     - 36 of 36, 11 of 11
     - 36 of 36, 11 of 11

The flat timing reads the same constraints with both levels' netlists, so
its port budgets count from the mean over both levels' registers, not the
top's alone, and it reads the register port's inputs at SS as met. The
``core_clk`` figures, which the change does not touch, moved by the
rebuild at twelve threads against eleven and fifteen on the seventeenth
pass: the skew by 0.6 ps and the count outside the window by 106.

The sign-off run
----------------

``signoff run signoff/pcs_monitor.toml -j 12 --record --out
build/signoff/top_signoff_19`` on the top's final database from 09:45 UTC
(``top-signoff-19``, ``top_signoff_19.txt``), after the partition's whole
run on its database (``lane-signoff-19``), which the top's ``levels``
check reads:

.. list-table:: Slack at sign-off (ps)
   :header-rows: 1

   * - check
     - ``top-timing-17``
     - ``top-signoff-19``
   * - setup, functional, SS / TT / FF
     - -20.6 / - / -
     - +5.5 / +155.7 / +195.3
   * - hold, functional, SS / TT / FF
     - +20.6 / +9.7 / +3.5
     - +21.8 / +10.5 / +3.6
   * - hold, shift, SS
     - -60.2 (2 endpoints)
     - -33.5 (16)
   * - hold, shift, TT
     - -84.7 (103)
     - -6.6 (2)
   * - hold, shift, FF
     - -106.5 (328)
     - +3.6

Every listed shift-mode miss ends at the register port's request registers
(``u_csr_port/request_address``, ``request_data``, ``lane_settings``),
from ``csr_addr``, ``csr_wdata`` and ``csr_write``; the report lists the
five worst at SS and both at TT. Electrical fails at one pin, the input of
``u_lane_crossbar/place15421`` at 343.4 ps at SS and 327.3 ps at TT (320 ps
allowed): a ``BUFx4f`` (SLVT) drives one source bit 137 um along the north
strip to the word selects of transmit lanes 0 to 3, and neither the routed
ECO's slew repair nor the threshold-voltage stage's slew step took it
below the limit. Lock, size, design, structure, bench (25 of 25),
coverage, equiv, gatesim (24 of 24), crossings, mutants (27 of 30 and 20
of 20, the same three survivors), grid, placement, macros, rtl, LVS, the
DRC deck (after 2,449 s), power, parasitics and corners pass. The run was
still in its routing, IR and clocks checks when the session ended, so
routing, IR, clocks, sdc, constrained, exceptions, levels, goals, faults
and record did not report, and the run gave no verdict. The log of the IR
check's VDD analysis reads a worst drop of 7.67 mV (1.10%) for 0.214 W;
its VSS analysis had not ended.

CI
--

``.ci/run`` on a clean clone of f764779 with an empty HOME (``ci-19``),
beside the top's sign-off run: rc 0 in 1,217 s.

Still open after this pass
--------------------------

- Shift-mode hold at SS (-33.5 ps) and TT (-6.6 ps) at the register port's
  request registers. The ECO stage must make its ``scan_clk`` stages before
  it reads the constraints, so that the port budgets' references and the
  hold repair see the new arrivals: the counts measured in a session of
  their own, and the stages made again in the ECO stage's session ahead of
  the SDC.
- One pin over the slew limit (343.4 ps), which the seventeenth pass's
  layout did not have.
- The ``core_clk`` insertion and skew (181.4 ps) and the ``rx_clk_N``
  window (one lockup latch a lane), as before.
- A whole sign-off run of the top that ends: its routing, IR and clocks
  checks, and the project checks after them.

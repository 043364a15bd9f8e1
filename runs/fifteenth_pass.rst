Fifteenth pass: the top laid out on the present RTL
===================================================

The build folder came back from the fourteenth pass, with the partition's
final database and views (``lane-eco-14``) and the top up to its global
route (``top-grt-14``), all of 58ccbdc's files.

What changed before the run
---------------------------

- 81a4632 changes the specification's restart table (the first read after
  a receive reset alone) and a comment in ``histogram_engine``, and no
  logic. The comment keeps its six lines, so that the line numbers in the
  synthesized netlist's ``src`` attributes stay as they were. The top's
  synthesis of this tree (``make -C flow NUM_CORES=12 top-synth``, 100 s)
  gave a netlist identical byte for byte to 58ccbdc's (``cmp``), so no
  stage after it ran again: the top's layout below is the layout of this
  RTL.

The run
-------

``make signoff NUM_CORES=12 LANE_CORES=12 JOBS=8 LANE_JOBS=3
RECORD=--record`` from 08:26 UTC at 81a4632 (``make-signoff-15``). The
partition's stages were all current (21 s to its views), and the top
resumed at its detailed route.

The partition's sign-off run beside the top's detailed route
(``lane-signoff-15``, three jobs, ``--record``, its last check at 2,742 s,
``lane_signoff_15.txt``): ``SIGNOFF PASS pcs_lane``, 27 checks, every
figure as in ``lane-signoff-14b`` (setup +26.1 ps, hold +12.0 ps, power
16.53 mW).

The top's detailed route (``top-route-15``, twelve threads, 9,280 s,
29.1 GB; ``top_route_15.txt``): 19,617 markers after the initial route,
2,843 after the first optimization pass, 0 after the eighth, 1,133,045 um of
wire. That is 2.6 times ``make-signoff-12``'s 3,627 s for the same stage.

The routed ECO stage (``top-eco-15``, ``top_route_15.txt``), the first run
of ``flow/scripts/eco.tcl`` on the top since it serves both levels
(09d52fc), read on the extracted wires before the repair: setup
-101.55 ps, hold -196.17 ps (shift mode at FF, ``fec_degraded[7]`` into
``transmit_lane[1].stage_status[0]``); 1,034 endpoints with hold
violations. The ``fec_degraded`` registers' clocks stood 583.2 to 602.9 ps
at SS, none more than 25 ps before their mean, so no clock buffer was
added. Slew repair: 43 buffers on 57 nets. Setup repair: -101.55 ps to
+5.29 ps (114 cells resized, 100 of them to a faster threshold voltage,
31 buffers). Hold repair: 307 cells resized and one buffer, -196.17 ps to
-104.49 ps (RSZ-0064: not all within margin). The second slew repair
resized one cell. The delay-cell mend put a cell before 409 pins and left
71 pins, then 475, for lack of setup room. In all 1,095 cells added, 112
resized, 2,435 nets to route again. The route of the change went from
6,093 markers after its first pass to 0 after its sixth (4,826 s); the
stage took 7,448 s and 36.1 GB, 3.2 times ``make-signoff-12``'s 2,301 s.

On the stage's own extraction of the written database: hold -106.46 ps
(shift mode at FF, the same endpoint, transmit lane 1's and lane 0's stage
registers next), setup -71.95 ps, and slew over the 0.32 ns at three pins
(at most 0.333 ns, ``place15422/Y`` and ``input852/Y``). In
``make-signoff-12`` the same stage read setup -140.4 ps and hold
-130.2 ps before its repair and left -49.9 ps of hold after it, and the
threshold-voltage stage after it read setup -35.70 ps and hold
-47.67 ps.

The threshold-voltage stage (``top-vt-15``, 857 s) swapped 195 cells to a
faster flavour and kept back 2,047 for hold: setup -71.95 ps to
-20.09 ps, hold -106.46 ps unchanged. Final database 152 s, GDS 72 s
(912,916 vias of 912,916 in the DEF). The top was built 17,916 s after
the start of ``make signoff``. The final database is drawn in
``pcs_monitor_final_15.png``.

Own scripts on the final databases, run by hand beside the sign-off run
(``top-own-15``, ``top_own_15.txt``): hold buffers 5.54% of the top's cell
area (4,547 cells, 409 of them the routed mend's, 462.7 of 8,344.8 um2)
and 2.58% of the partition's, both under 8%; SLVT 1.1% of the top's cells
(683 of 59,906) and 0.0% of the partition's. The top's share is low
because the hold repair and the mend left the shift-mode hold misses
alone, not because hold is met.

The own scripts (``budgets-final-15``)
-------------------------------------

``NUM_CORES=3 scripts/budgets.sh final`` in ``make-signoff-15``, on both
final databases with the flow's extracted parasitics
(``budgets_final_15.txt``): 152 passed, 13 failed.

- Passing: scan shift 36 of 36 chains, reset simulation 11 of 11, hold
  buffers and SLVT as above, the floorplans and the 8.64 um channels,
  ``rx_clk_N`` skew 57.2 to 61.1 ps for every lane (86.8 and 83.6 ps for
  lanes 1 and 4 in ``budgets-final-12``), SRAMs 0 to 3 and 5 to 7 within
  the 120 ps offset limit, flat functional hold at SS and FF (+21.1 and
  +3.8 ps), flat shift hold at SS (+21.9 ps), flat setup at FF.
- ``core_clk``: 571.7 to 707.4 ps at SS, skew 135.7 ps (276.4 ps in
  ``budgets-final-12``), 1,018 of 11,164 registers outside 595 +/- 50 ps.
- ``rx_clk_N`` insertion window: one scan lockup latch a lane at 390.0 to
  395.7 ps.
- SRAM 4's clock offset: -123.6 ps at SS, for a target of -117.7 ps.
- Flat functional setup at SS: -24.2 ps on 401 endpoints, the receive
  capture registers from ``phy_rx_data_N`` the worst.
- Flat shift hold at FF: -106.4 ps on 10 endpoints, the stage registers
  of crossbar transmit lanes 0 to 3 (``stage_status``, ``stage_side``,
  ``stage_word[8]``), from ``fec_degraded[7]``, the watchdogs' ``locked``
  and the register port's ``lane_map``, and one receive capture register of
  lane 0 at -0.35 ps.

The top's sign-off run
----------------------

``make signoff`` started the top's whole sign-off run at about 13:25 UTC.
On the twelfth pass it took 6,037 s, and at this machine's pace it could
not end within the session, so it was stopped by hand at 13:30 after
lock, size, design, structure and bench had passed (the bench's runs 64 s
in all). The timing checks were started alone on the same database
(``signoff run signoff/pcs_monitor.toml --only timing -j 8 --out
build/signoff/top_timing_15``, ``top-timing-15``). The own scripts and the
top's views (LEF, GDS, netlist, SPEF, the three Liberty models, both
modes' constraints and the pin list; 10 files) ran beside, and ``make signoff`` ended at 20,119 s with
status 1 (``make_signoff_15.txt``).

``top-timing-15`` (``top_timing_15.txt``) ended at 5,443 s: ``SIGNOFF FAIL
pcs_monitor``, 6 passed, slack and electrical failed (the other checks not
run).

- slack: setup -19.8 ps at SS in functional mode (401 of 19,515
  endpoints, ``phy_rx_data_0[50]`` into lane 0's receive capture register
  the worst); shift-mode hold -1.6 ps at SS (1 endpoint), -59.9 ps at TT
  (24) and -106.5 ps at FF (486 of 19,445, ``fec_degraded[7]`` into
  transmit lane 1's ``stage_status[0]`` the worst). Functional hold
  +21.1, +10.9 and +3.8 ps at SS, TT and FF.
- electrical: slew 0.333 ns at 3 pins at SS in both modes
  (``place15422/Y``, ``input852/Y``), 0.32 ns allowed.
- Passing: clocks, 37 of 37 items (the flag registers' port skew 36.6 ps
  at SS against 47.05 ps, 56.5 ps in ``top-signoff-12``; clock slew at most
  33.1 ps), corners, parasitics, SDC, constrained and exceptions.

Sign-off counts 486 shift-hold misses at FF where the flat own script
counts 10, with the same worst path: sign-off times the top against the
partitions' Liberty models on its own extraction, the own script across
the flattened netlists on the flow's SPEF. Which endpoints make the
difference was not probed.

The shift-mode hold misses (``shift-clock-probe-15``)
-----------------------------------------------------

``scripts/shift_clock_probe.tcl`` on the routed database, with wires
estimated from placement (``shift_clock_probe_15.txt``): in shift mode
``scan_clk`` reaches the top's registers at FF from 746 to 1,148 ps, the
crossbar's from 755 to 926 ps. Its worst path into the crossbar at FF
(-46.8 ps on the estimate) runs from lane 4's ``rx_side_held`` (clock at
711 ps, through the scan trunk's east half, ``half1``, and lane 4's
crossbar delay chain of nine stages) to transmit lane 1's ``stage_side``
(clock at 974 ps, through the west half, ``half0``, whose repeater alone
takes 114.7 ps against 34.5 ps on ``half1``, and lane 1's chain of seven
stages). Every flat shift-hold miss above captures in transmit lanes 0 to
3, the lanes behind ``half0``, which runs under the L's upper leg; the
flag register that launches the worst of them stands about 300 ps earlier
at FF (``fec_degraded[7]``'s clock at 501.2 ps against 805.8 ps at
transmit lane 1's ``stage_status[0]`` on the ECO stage's extraction).
The chains were chosen at the clock tree on placement estimates. In
functional mode the same registers share ``core_clk``'s balanced taps, so
functional setup leaves no room for the 100 ps of delay that shift-mode
hold asks, and neither the hold repair nor the mend before the endpoint
reaches the cause, which lies in the top's shift-mode clock tree.

``scripts/scan_trunk_probe.tcl`` on the final database
(``scan-trunk-probe-15``, ``scan_trunk_probe_15.txt``) shows where: the
trunk below the taps is symmetric (each half's repeater drives 115 um,
each half buffer 230 um), but the half repeaters sit at x = 303.3 and
533.1 um, placed about the lanes' pin midpoint (418.2 um), while the
north buffer that feeds both stands in the channel at 465.3 um: 162 um
to the west repeater and 68 um to the east one, which matches the west
half's later arrival in ``shift-clock-probe-15``. Each lane's tap drives
three pins, its partition's
``scan_clk`` pin, the receive clock mux's chain about 112 um south and the
crossbar clock mux's chain at the crossbar in the middle of the die. For
lanes 0 and 1 that net spans 329.7 and 259.8 um (lane 0's crossbar chain
212 um east of its tap), against 158.8 to 235.4 um for the other lanes.
The chains were sized on these long nets' placement estimates, and the
routed wires end later on the west lanes. A buffer of each mux chain's own
near its mux, fed from the tap, would shorten these nets; that is a change
to the clock-tree stage (``build_scan_trunk``) and so a new top from its
clock tree.

CI
--

``.ci/run`` on a clean clone of 81a4632 with an empty HOME, beside the
top's routed ECO (``ci-15``): rc 0 in 1,489 s. The top's bench passed 25 of
25 items, its runs taking 55 s together (over the 40 s that the sign-off
command asks for), coverage 99.87% of lines and 99.05% of branches,
mutants 27 of 30 and 20 of 20 in control logic. Survivors 5
(``prefix_level``), 7 (``csr_block``) and 27 (``result_sync``) have no
better test yet.

Still open after this pass
--------------------------

- The top's shift-mode hold (-106.4 ps flat at FF on 10 endpoints),
  functional setup (-24.2 ps flat at SS, -20.09 ps on the top after its
  threshold-voltage stage) and slew at three pins after the routed ECO:
  a shift-mode clock tree whose scan trunk halves and crossbar chains give
  transmit lanes 0 to 3 the arrival of the registers that feed them, and
  every stage after it.
- The top's whole sign-off run on the present RTL; its timing checks fail
  as above (``top-timing-15``).
- ``core_clk`` insertion and skew, the ``rx_clk_N`` insertion window, SRAM
  4's offset: pending rows with this pass's figures.
- One ``make signoff`` within five hours.
- The three surviving mutants of the top's draw; the top bench's run time;
  the histogram's bound of two slots with clearing writes due has no check.

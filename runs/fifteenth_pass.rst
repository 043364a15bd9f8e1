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

The shift-mode hold misses (``shift-clock-probe-15``)
-----------------------------------------------------

``scripts/shift_clock_probe.tcl`` on the routed database, with wires
estimated from placement (``shift_clock_probe_15.txt``): in shift mode
``scan_clk`` reaches the top's registers at FF from 746 to 1,148 ps, the
crossbar's from 755 to 926 ps. Its worst path into the crossbar at FF
(-46.8 ps on the estimate) runs from lane 4's ``rx_side_held`` (clock at
711 ps, through the scan trunk's ``half1`` branch and lane 4's crossbar
delay chain of nine stages) to transmit lane 1's ``stage_side`` (clock at
974 ps, through the ``half0`` branch, whose repeater alone takes 114.7 ps
against 34.5 ps on ``half1``, and lane 1's chain of seven stages). Each
lane's crossbar chain balances that lane's scan clock, and the paths
between lanes in the crossbar see the difference between the lanes: in
functional mode the same registers share ``core_clk``'s balanced taps, so
their functional setup leaves no room for the 100 to 200 ps of delay that
shift-mode hold asks. The cause lies in the top's shift-mode clock tree:
the scan trunk's two halves and the lanes' crossbar delay chains, which
sit on the scan input of each crossbar lane's clock mux and so act in
shift mode alone. Neither the hold repair nor the mend before the endpoint
reaches it.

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

- The top's shift-mode hold (-106.46 ps at FF) and setup (-71.95 ps) after
  its routed ECO, and slew at three pins: a new shift-mode clock tree for
  the crossbar, so that its lanes' stage registers share their shift
  clock's arrival, and every stage after it.
- The top's threshold-voltage stage, final database, sign-off run and own
  scripts on the present RTL; its hold-buffer share on a final database.
- ``core_clk`` insertion and skew, ``rx_clk_N`` insertion, the SRAM taps,
  flat timing across the hierarchy: no final figure on the present RTL.
- One ``make signoff`` within five hours.
- The three surviving mutants of the top's draw; the top bench's run time;
  the histogram's bound of two slots with clearing writes due has no check.

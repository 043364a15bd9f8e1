Ninth pass: the routed ECO with its hold mend, the clock nets' rule in the route of the change, and the SRAM clock targets
=========================================================================================================================

This pass ran the ECO stage on ``top-route-8``'s routed database (857bb3a
through the detailed route) with its setup repair, the SDC read after the
extraction and the hold mend (c347510), by ``make -C flow NUM_CORES=12
top-final``. Nothing before the ECO stage ran again: every upstream stage's
hash matched the committed files. The partition is unchanged
(``lane-route-7``, ``lane-signoff-7``).

The SRAM clock targets (``sram-targets-9``)
-------------------------------------------

``scripts/sram_clock_targets.tcl`` ran for the first time, on the routed
database with the ECO stage's extraction (two threads). Its first run
stopped on ``STA-2204``: ``get_full_name`` was given the list of all eight
SRAM cells at once. It now names each cell in turn (372f4a8). It also holds
each target 20 ps inside the 120 ps limit, for the tree's scatter between
the clock tree and the routed top. Its check fails as it should on a
missing database (``FAIL  no readable file in ODB``).

.. list-table:: ``sram-targets-9``, routed ``top-route-8`` before its ECO, ps
   :header-rows: 1

   * - SRAM
     - built offset
     - inputs' setup (SS)
     - inputs' hold (FF)
     - read data's setup (SS)
     - read data's hold (FF)
     - target
   * - 0
     - -15.1
     - 485.2
     - 14.7
     - 142.6
     - 196.2
     - -100
   * - 1
     - -27.5
     - 499.0
     - 2.0
     - 122.8
     - 196.2
     - -100
   * - 2
     - -66.1
     - 512.6
     - 4.9
     - 176.3
     - 184.3
     - -100
   * - 3
     - -65.2
     - 495.1
     - 13.8
     - 168.4
     - 191.1
     - -100
   * - 4
     - -86.8
     - 524.6
     - 13.0
     - 184.3
     - 167.3
     - -100
   * - 5
     - -87.6
     - 526.0
     - 17.7
     - 188.5
     - 143.9
     - -100
   * - 6
     - -99.9
     - 479.4
     - 30.9
     - 197.2
     - 155.9
     - -100
   * - 7
     - -17.4
     - 560.6
     - 9.2
     - 154.0
     - 183.7
     - -100

The offsets are against the registers' mean ``core_clk`` arrival at SS
(611.0 ps); negative is early. Each SRAM's inputs have far more setup slack
than its read data, so the balance of the two lies 186 to 249 ps early, and
every target is held at the 100 ps reach. The tree, asked for 80 ps early,
built 15 to 100 ps early: SRAMs 0, 1 and 7 find no net of the ungated tree
within 150 um that arrives early enough.

The ECO stage's first run (``top-eco-9a``)
------------------------------------------

On the routed wires' own extraction, as in ``top-route-8``: setup -95.0 ps,
hold -107.0 ps (shift, FF), 78 slew violations. The stage's log::

    [INFO RSZ-0034] Found 78 slew violations.
    [INFO RSZ-0038] Inserted 60 buffers in 73 nets.
    [INFO RSZ-0094] Found 129 endpoints with setup violations.
        final |       0 |     180 |        0 |      0 |    25 |    +0.0% |    5.026 | ...
    [INFO RSZ-0046] Found 1106 endpoints with hold violations.
        final |       0 |      93 |            0 |    +0.1% | -17.713 | -352.217 | receive[3].u_rx_capture/data_out[0]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0075] hold left after the repair, round 0: a HB4xp67_ASAP7_75t_R before 58 pins, 0 left for lack of setup room
    [INFO FLW-0075] hold left after the repair, round 1: a HB4xp67_ASAP7_75t_R before 0 pins, 0 left for lack of setup room
    [INFO FLW-0064] repair on extracted parasitics: 1390 cells added, 147 resized, 3167 nets to route again

The mend closed what the repair left: after the route of the change, on the
written database's own extraction, hold was +3.02 ps at worst over both
modes and every corner, the worst a crossbar stage register in shift mode
at FF (it was -107.0 ps). Setup, however, read -61.06 ps and slew was over
the 0.32 ns limit at 29 pins, 28 of them on lane 0's word selects behind one
new buffer (``u_lane_crossbar/wire25030``, a BUFx2, 355 to 370 ps).

The router again stopped with DRT-1231 on the SE pin of
``u_lane_crossbar/transmit_lane[2].stage_status[0]`` in its third pass
(the third time on that pin), and routed again after taking that cell's
wires off (FLW-0074). The cell's only new neighbour is a hold buffer of
this repair, ``hold25085``, in the row above it and over its x span; no
other cell near it changed. It then ended its 64 passes at 913 markers:

.. list-table:: The route of the change, markers by pass (second attempt)
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 64
   * - markers
     - 6,360
     - 1,850
     - 1,796
     - 932
     - 913
     - 913

Of the 913, 802 are metal spacing, 45 end-of-line keep-out, 40 shorts,
18 cut spacing and 8 other spacing; 854 are on M1 and M2. Nearly all lie
between a clock net and the supply rails: the clock gates' outputs
(``entry_clock``, ``weight_clock`` and the like) and the roots of their
subtrees (``clknet_0_*``). The stage's own diagnosis, from both databases:

- No clock net's driver changed its cell or place, so the repair touched
  no clock net, and the stage took no clock net's wires off.
- 231 clock nets nevertheless have other wires after the route than
  before; 213 of them are among the 339 nets that the tree routes under its
  non-default rule ``CTS_NDR_0`` (default width, double spacing on M2 to
  M5). The router took them up itself, and could not route them again under
  the rule beside the rails.
- The repair sized its new nets on wire load models: the log says
  ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``
  for each of the three repairs, since the stage read only the extraction.
  That explains the weak slew buffer and the setup lost once routed.

Both causes are fixed in the ECO stage (372f4a8): placement estimates are
made before the extraction is read, so that a net that the repair makes has
a wire, and the clock nets leave ``CTS_NDR_0`` before the route of the
change, their wires kept (each is legal under the default rule, since the
rule only widens spacing). The run took 6,107 s (34.1 GB), about 40 minutes
of it the route before DRT-1231 and about 40 the route again.

The ECO stage with both fixes (``top-eco-9b`` to ``top-eco-9d``)
-----------------------------------------------------------------

Two runs stopped at once, each on a state that the new order of the stage
left behind, and each is fixed in the stage (e840ee8):

- ``top-eco-9b``: ``[ERROR EST-0104] inconsistent parasitics state`` at the
  first repair. The clock nets' rule was taken off, and the fillers removed,
  after the placement estimates; both now come before them.
- ``top-eco-9c``: ``[ERROR GRT-0703] No segment was found in the routing
  that connects to the pin position`` in the setup repair's first pass,
  whose first move removes buffers; with the global router's incremental
  state open, a removed buffer leaves a routed net that no longer reaches
  its pin. The setup repair now runs with ``-skip_buffer_removal``.

``top-eco-9d`` (e840ee8, twelve threads, by make) then ran through::

    [INFO FLW-0076] 339 clock nets leave their non-default rule for the route of the change
    [INFO RSZ-0034] Found 78 slew violations.
    [INFO RSZ-0038] Inserted 61 buffers in 73 nets.
    [INFO RSZ-0094] Found 130 endpoints with setup violations.
        final |       0 |      86 |       21 |      0 |     7 |    +0.0% |    5.080 | ...
    [INFO RSZ-0046] Found 1107 endpoints with hold violations.
        final |      11 |       6 |            0 |    +0.1% | -17.713 | -2492.806 | receive[3].u_rx_capture/data_out[0]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0075] hold left after the repair, round 0: a HB4xp67_ASAP7_75t_R before 266 pins, 0 left for lack of setup room
    [INFO FLW-0075] hold left after the repair, round 1: a HB4xp67_ASAP7_75t_R before 0 pins, 0 left for lack of setup room
    [INFO FLW-0064] repair on extracted parasitics: 1326 cells added, 92 resized, 2890 nets to route again

By name in the written database, the 1,326 new cells are 978 hold buffers
(``hold*``) and 266 mend cells (``hold_mend_*``), all HB4xp67, 58 slew
buffers (``wire*``), 3 load buffers (``load_slew*``) and 21 setup buffers
(``rebuffer*``). The hold repair's own table and closing line count 6
hold buffers, so its count is not to be trusted here; the hold-buffer
report reads the database.

The route of the change ended with no marker after five passes (4,177,
138, 65, 3, 0), without DRT-1231, in 25 minutes; the whole stage took
2,184 s (33.2 GB) against 6,107 s in ``top-eco-9a``. On the written
database's own extraction: hold +0.26 ps at worst (both modes, every
corner), no slew or capacitance violation, but setup -68.66 ps again
(TNS -3,863 ps): the crossbar's stage registers of lanes 0 and 1, and the
receive capture registers of lanes 0 to 3 at up to -20.1 ps, behind the
mend's delay cells.

The worst path shows where the repair's gain went. It launches at
``u_lane_crossbar/rx_data_held[729]`` with 721.4 ps of clock insertion and
captures at ``transmit_lane[1].stage_word[29]`` with 613.8 ps, so 107.6 ps
of the cycle go to the clock's spread alone (see the ``core_clk`` skew
below), and its data crosses the die through four BUFx3 and BUFx6f stages
of 55 to 113 ps. The repair sized the nets that it changed on placement
estimates, and after their route the same endpoints read about 70 ps worse;
this pass did not take that loss apart net by net.

The threshold-voltage stage (``top-vt-9a``, ``top-vt-9b``)
-----------------------------------------------------------

A resize that keeps a cell's drawing needs no new wire. The kit draws each
cell's three threshold-voltage flavours (R, L and SL) alike: their LEF
macros differ only in the implant layers (``LVTN`` against ``SLVTN`` for
``BUFx3``). A new stage after the ECO (5adaa00, ``flow/pcs_monitor/vt_swap.tcl``)
extracts the routed database in its own session, reads the constraints of
both modes, and swaps cells whose output's setup slack at SS is under 5 ps
to the next faster flavour. Clock network cells keep theirs.

.. list-table:: The threshold-voltage stage on ``top-eco-9d``'s database
   :header-rows: 1

   * - run
     - rule
     - swaps
     - setup (SS)
     - hold (worst, both modes)
   * - before
     -
     -
     - -68.66 ps
     - +0.26 ps
   * - ``top-vt-9a``
     - every candidate of a round at once, each with 15 ps of hold slack
       at its own output
     - 1,991
     - +3.74 ps
     - -7.18 ps (shift, FF, ``receive[3].u_rx_capture/data_out[1]``)
   * - ``top-vt-9b``
     - worst setup first, one at a time, kept only if the output's hold
       slack stays at 3 ps or more
     - 668 (one kept back)
     - +3.74 ps
     - +0.26 ps

``top-vt-9a``'s database went no further: its final stage was stopped. The
PHY inputs of the receive capture registers hold both bounds of the window:
functional setup at SS and shift-mode hold at FF. Swapping every cell on
such a path at once took more from hold than any one cell's slack showed.
``top-vt-9b`` took 284 s (5.3 GB), and the final stage and GDS followed
(104 s and 47 s).

The top's sign-off (``top-signoff-9``) and the own scripts (``budgets-final-9``)
---------------------------------------------------------------------------------

``signoff run signoff/pcs_monitor.toml -j 8`` on the final database, with
``scripts/budgets.sh final`` on three cores beside it (372f4a8 to 5adaa00;
92 minutes for the sign-off run and the own scripts together, the clocks check ending at
4,953 s). Its closing line::

    SIGNOFF FAIL pcs_monitor (not signed off): 25 passed; failed: clocks, electrical, levels, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

- ``slack`` (open): 35 of 36 items pass. ``hold/shift/FF: -0.004428 ns (at
  least 0), phy_rx_data_6[86] to receive[6].u_rx_capture/data_out[86]$_DFF_P_/D;
  75 of 18921 endpoints miss, by 0.1398 ns in all``. Setup +4.1 ps. The
  ECO stage's own extraction read these endpoints at +0.26 ps.
- ``clocks`` and ``electrical``: every item passes; each fails only with
  ``nothing fails under the pending row ...: remove the row``. Both rows
  are cut.
- ``levels``: ``build/signoff/pcs_lane/report.json says PASS, but changed
  since: rtl/lane_crossbar.v``. The partition's sign-off run predates the
  crossbar's stage; the partition's own design did not change, but its run
  must be made again.
- ``record``: ``runs/signoff.csv`` holds the figures of ``top-signoff-5``
  (cell area 7,439 against 8,301.9 um2, setup -29.75 against +4.1 ps, and
  so on); it is rewritten by a run with ``--record``, which this one was not.

The own scripts: 142 items pass and 21 fail.

.. list-table:: ``budgets-final-9``
   :header-rows: 1

   * - check
     - figure
   * - flat timing, functional
     - setup +4.1 ps (SS), +223.5 ps (FF); hold +20.3 ps (SS), +1.6 ps (FF)
   * - flat timing, shift
     - setup +341.4 ps (SS), +545.9 ps (FF); hold -15.0 ps (SS, 2
       endpoints), -28.8 ps (FF, 4: ``scan_in[2]`` into lane 0's
       ``u_syndrome_engine/syn_data[293]``, and lane 5's elastic buffer
       ``rd_side`` to the crossbar's ``rx_side_held[20,25,28]``)
   * - ``core_clk``
     - 532.0 to 708.4 ps, mean 617.2 ps, skew 176.4 ps; the top's
       registers mean 611.3 ps, the partitions' 616.6 to 634.0 ps
   * - ``rx_clk_N``
     - 287.1 to 399.1 ps, means 309.4 to 310.6 ps, skew 106.9 to 111.1 ps;
       the top's receive capture registers 350 to 399 ps, the partition's
       287 to 335 ps
   * - SRAM offsets
     - 20.9 to 105.7 ps early at SS, within 120 ps; SRAM 0 51 ps from its
       tree arrival (50 allowed)
   * - hold buffers
     - partition 2.14%, top 6.63% (5,401 cells, 550.6 of 8,301.9 um2)
   * - SLVT share
     - partition 0.0%, top 1.3% (752 of 59,513 cells)
   * - scan shift, reset simulation
     - 36 of 36 chains, 11 of 11
   * - floorplan
     - starting utilization 53.2%, channels 8.640 um

What this pass did not do: the partition's sign-off run again, a run with
``--record``, the hand-off views of this database, and the SRAM targets of
100 ps, which are set in the flow (after this database was built) but not
yet built by a tree.

Seventh pass: the top's clock roots, scan crossings and the crossbar
======================================================================

Both levels were rebuilt from synthesis on an empty build folder at eight
threads (``lane-route-7``, ``top-route-7``). The partition came out as
``lane-route-6`` (49 hold buffers and +41.38 ps at global route) and signs
off again on the present testbench (``lane-signoff-7``)::

    SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Stage times at eight threads, in seconds: partition synthesis 96, global
placement 66, clock tree 139, global route 253, detailed route 1,119, final
16; top synthesis 61, grid 197, global placement 472, detailed placement 46,
clock tree 1,385, global route 2,978.

Clock roots
-----------

On the first clock tree of this pass (``top-cts-7a``, the sixth pass's
scripts) the top's own registers stood at 662 ps before balance and the
partitions' at 585 ps, as in ``top-route-6``. The clock path to the
earliest top register shows where the time went::

    core_clk (in)                                43.7
    core_trunk_0 (60 um up the channel)          31.8
    core_trunk_mux_repeat0 ... core_trunk_mux   182.1   6 stages, root to mux
    u_core_clock_mux/u_mux (AO22x2)              79.9   150 ps slew out
    clkbuf_0_core_clock (81 um east)             60.9

The core clock mux, an AO22x2, drove the roots of the tree builder's two
trees 81 um apart, and the port's driver drove the 60 um of trunk to the
first buffer. ``rx_clk_N`` reached its partition's pin through two buffers
of the tree builder and 50 um of wire (about 75 ps, against 295 ps of the
partition's own tree inside a 350 ps target). The trunk now starts with a
buffer at the port, a root buffer beside the core clock mux drives its
trees, and each receive clock drives its partition's pin and receive clock
mux from one buffer at its port (7bbfc67).

.. list-table:: Balance at the clock tree, SS, placement estimates
   :header-rows: 1

   * - figure
     - ``top-cts-7a``
     - ``top-route-7``
   * - top registers before balance (``core_clk``)
     - 662 ps
     - 589 ps
   * - partition registers before balance (``core_clk``)
     - 585 ps
     - 553 ps
   * - ``core_clk`` mean after balance (595 ps target)
     - 669 ps
     - 594 ps
   * - ``rx_clk_N`` mean after balance (350 ps target)
     - 379 to 384 ps
     - 356 to 357 ps

After the tree's repair the stage's summary reads ``core_clk`` 562 to 690 ps,
mean 608 ps and skew 128 ps at SS, and 4,449 hold buffers were inserted.

Scan crossings
--------------

The global route's setup repair stalled on its first endpoint::

    0* | ... | -607.796 | -81629.2 | -38211.2 | 557 | receive\[0\].u_rx_capture/data_out\[99\]$_DFF_P_/SI

The path runs from ``scan_lockup_32_7``, a lockup latch on lane 7's crossbar
clock, to a receive capture register of lane 0. The chains pass between
``core_clk`` and the receive clocks through lockup latches, and the scan
flops' scan-input checks in the ASAP7 Liberty include arcs without a
``when`` condition, so holding ``scan_en`` at 0 does not remove them. In the
functional mode these were single-cycle paths between unrelated clocks.
They are now bounded by one period like the other crossings (5ad4fb0), and
the same path read +290 ps on the clock-tree database. Keeping ``scan_en`` at
0 in the flow's functional scenes was tried first and changed nothing, for
the same reason.

The crossbar at global route
----------------------------

With the crossbar's lane registers in bands over their partitions, a path
from lane M's input registers to lane N's output registers crosses the die
within one cycle. On the clock-tree database the worst such path reads
-14.6 ps on placement estimates (the platform's wire values) and -275.1 ps on the global router's
(``crossbar-estimate-7``, the same database routed globally in a session of
its own). The same cells see 50% more load on the routed estimate and
slower wires::

    placement    place15506/Y (BUFx2)     21.4 fF   78.1 ps
    global route place15506/Y (BUFx2)     32.8 fF  120.0 ps
    placement    wire18058/Y (BUFx12f)    16.8 fF   69.3 ps
    global route wire18058/Y (BUFx12f)    21.7 fF  124.8 ps

and the launching lane's clock stands 115 ps after the capturing lane's
once the 5% derates act on the unshared part of the lane trees. The global
route's repair took it to -76.2 ps (TNS -1,437.7 ps), with no overflow:

.. list-table:: ``top-route-7`` at global route, SS and FF, global-route estimates
   :header-rows: 1

   * - figure
     - value
   * - functional setup, worst and total
     - -76.16 ps, -1,437.74 ps (``u_lane_crossbar/tx_data[725]``)
   * - functional hold at FF
     - +0.64 ps
   * - shift hold at FF
     - -53.18 ps (``u_csr_port/lane_settings[4].spacing[2]``), left to
       the routed repair
   * - ``core_clk`` at SS
     - 603 to 720 ps, mean 651 ps, skew 117 ps
   * - ``rx_clk_N`` at SS
     - mean 370 to 371 ps, skew 45 ps
   * - overflow
     - 0 on every layer, 1,282,904 um of wire

The detailed route of that database took 4,933 s at eight threads (28 GB)
and ended with no violation after 34 passes (18,795 after the first, 2,793,
1,903, 141, 11 and then 4 to 1 for 28 passes), with 1,173,514 um of wire.

These are the eastern lanes' crossbar wires in a new form. The latency
table leaves room for them: data takes 6 of its 8 allowed cycles from the
elastic-buffer read to the PHY transmit, so a register stage in the middle
of the crossbar's path would split the crossing into two cycles. That RTL
change came after this pass (3345ad0, its bench in
``runs/crossbar_stage_bench.rst``) and has not yet been through the flow. A
plan for the crossbar wires' layers and repeaters was not tried.

Not run
-------

The routed ECO stage (``flow/pcs_monitor/eco.tcl``, by hand) ran its
first part as the session ended. On the routed wires' own extraction, the
top's view with the partitions' models read, before its repair::

    worst slack min -88.16
    worst slack max -119.57
    shift hold at FF: u_lane_crossbar/tx_status[5] -88.16, tx_restart[2] -75.91
    functional hold at FF: u_lane_crossbar/tx_status[5] -18.46, csr_rdata[16] (output) -8.57
    [INFO RSZ-0034] Found 115 slew violations.

Its repair inserted 66 buffers for slew (13 cells resized) and 318 hold
buffers for 347 endpoints, not all within the margin (RSZ-0064), and its
incremental detailed route had not ended when the session's runs stopped,
so there is no figure after the repair and no final database. The clock-tree stage ran before the scan
crossing bound existed, so its
repair still saw those paths. The global route and later stages were run by
hand on that database, so ``make`` will run the top again from its scan
stage. The top's sign-off, the own scripts and ``make signoff`` in one go
were not run in this pass. ``scripts/sram_clock_targets.tcl``, which
derives each SRAM's clock target from the routed slack on both sides, has
not run either, since no routed and extracted top of this structure exists
yet.

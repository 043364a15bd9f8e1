Eighth pass: the crossbar's stage through the flow, the routed ECO and the top's sign-off
==========================================================================================

The top was rebuilt from synthesis with the crossbar's register stage
(3345ad0) and the scan crossings bounded (5ad4fb0), at twelve threads
(``top-route-8``). The partition's stages were unchanged: its synthesis
reran on a changed design file and gave the same netlist, so nothing after
it ran again (``lane-route-7`` stands).

Stage times at twelve threads, in seconds: synthesis 60, grid 233, global
placement 640, detailed placement 34, clock tree 1,761, global route 1,540,
detailed route 3,391 (28.8 GB). Twelve threads were no faster than eight in
global placement and the clock tree (472 and 1,385 s in ``top-route-7``),
whose repairs are mostly single-threaded; the detailed route took 3,391 s
against 4,933 s.

The crossbar's stage
--------------------

At detailed placement, with ideal clocks, the worst functional path is a
stage register's input (``transmit_lane[0].stage_word[35]``, +32.5 ps).
``lane_registers`` leaves the 110 stage registers of each lane to the
placer, which put them between the bands (lane 0's at x = 210 to 348 um,
its output registers at 107 to 118 um).

.. list-table:: Functional setup at SS, ``top-route-7`` against ``top-route-8``
   :header-rows: 1

   * - stage
     - ``top-route-7``
     - ``top-route-8``
   * - clock tree, placement estimates, after repair
     - -561.7 ps (the scan crossings, not yet bounded at that tree)
     - +3.6 ps
   * - global route, after repair
     - -76.2 ps (TNS -1,437.7 ps)
     - +3.0 ps (repaired to a 20 ps margin: 112 cells resized, 1,299
       buffers for 801 slew violations, then 544 resized and 105 buffers
       for setup)
   * - routed and extracted, before the ECO
     - -119.6 ps
     - -95.0 ps (130 endpoints, the stage registers of lanes 0 and 1)

Global route: no overflow on any layer, 1,250,238 um. Functional hold
-3.1 ps at FF; shift hold -41.3 ps at FF, on the PHY inputs to the receive
capture registers. The detailed route ended with no violation
(1,145,006 um).

The routed ECO
--------------

On the routed wires' own extraction, before its repair (top's view with the
partitions' models)::

    worst slack min -106.99      shift, FF: transmit_lane[2].stage_source[1]
    worst slack max -95.00       func, SS: transmit_lane[0].stage_word[17]
    functional hold at FF        transmit_lane[2].stage_source[1] -30.00
    shift hold at FF             receive[3].u_rx_capture/data_out[98] -91.38 (PHY inputs)
    [INFO RSZ-0034] Found 78 slew violations.

The first run of the ECO stage (857bb3a: slew and hold only) inserted 661
hold buffers and left -55.94 ps on ``receive[3].u_rx_capture/data_out[8]``
(RSZ-0064); setup was not in its repair. It was stopped during its routing.
The path::

    clock network delay (propagated)   506.8   input external delay 0, reference register
    phy_rx_data_3[8] ... hold buffers  623.3   data arrival
    clock network delay (propagated)   674.7   capture register's clock
    slack                              -55.9

In shift mode the receive capture registers are clocked with the
partitions' registers that they feed, after the mean of all ``scan_clk``
registers. The PHY inputs were then timed from each lane's capture
registers (4e440ee) and the ECO stage given a setup repair at a 5 ps
margin. The second run (4e440ee) repaired slew (60 buffers in 73 nets),
setup from -95.0 ps to +5.0 ps by resizing (181 cells, 137 of them to a
faster Vt) and hold to +5.0 ps with 790 buffers, and sent 2,857 nets to
the router, which stopped in its third pass::

    [ERROR DRT-1231] Pin u_lane_crossbar/transmit_lane\[2\].stage_status\[0\]$_SDFF_PN0_/SE does not have access point

on a register that the repair had not touched. The stage now takes the
wires of such a cell's nets off and routes again (78f2600); its third run
did so (``FLW-0074 ... wires of 4 nets taken off, routing again``) and was
stopped in that second route, for the reason below.

The per-lane reference was the wrong fix. Sign-off's shift-mode rule for
every port counts port delays from the clock's mean arrival, and the cause
lay in the flow: its sessions read the SDC before any parasitics, so the
register nearest the mean (the port delays' ``-reference_pin``) was chosen
on clocks without wires. On this routed top, with the same extraction
(``ref-order-8``)::

    SDC read before the parasitics:  reference at 506.8 ps (FF), slack -55.9 ps
    parasitics read first:           reference at 544.6 ps (FF), slack -18.2 ps

Sign-off reads the parasitics first. The shift SDC is back to the mean
reference, and the ECO stage reads its constraints after its extraction
(df77092). The clock tree and global route stages still read the SDC
before their parasitic estimate.

The fourth run (df77092, by make, so that every stage before it matches its
inputs again) repaired slew as before (60 buffers), setup to +5.0 ps (180
cells resized) and hold with 93 buffers, and left the PHY inputs at
-17.7 ps (TNS -352 ps, RSZ-0064), each with about 100 ps of functional
setup to spare. What the repair leaves now gets a delay cell before the
endpoint where setup has 60 ps of room (6c74bef). Tried on the routed
database before any repair, in the ``ref-order-8`` session: 1,086 cells
in two rounds, hold from -107.0 to -47.5 ps, setup unchanged at -95.0 ps,
53 endpoints left for lack of setup room. That trial read its 5 ps margin
as 0 ps (the margin was given in seconds; fixed in 1fd7eb0). It has not run in the flow.

The fourth run's router stopped again with DRT-1231 on the same SE pin in
its third pass; the stage took that cell's four nets' wires off and
started routing again (``FLW-0074``), a whole second route of the change
(its first pass alone about 18 minutes at twelve threads). A cheaper cure,
taking off beforehand the wires of cells that abut a new cell, was not
tried.

``core_clk`` skew
-----------------

After the tree's repair the stage's summary reads ``core_clk`` 563 to 682 ps
at SS, mean 611 ps, skew 119 ps (128 ps in ``top-route-7``), and 107 ps on
the global router's estimate (589 to 696 ps, mean 633 ps). The latest
registers are the crossbar's of lanes 0 and 7: their clock mux stood where
the placer put it, at its registers' centre (lane 0's at x = 229 um, its
tap at the partition's pin near x = 60 um), and the tap's 170 um of wire
and the AO22x2 behind it took 114 to 141 ps, against 25 ps on lane 3. With
no delay of their own they came 35 to 38 ps after their partition's
registers (``clock_delay_crossbar_0_A1: 0 stages, 647 ps for a target of
609``); lanes 2 to 5 needed 4 stages. The earliest is one register
(``monitor[2].u_histogram_engine/forward``), about 20 ps before the rest.

Two changes were tried on copies of this pass's placed database, each to
the tree only (3 threads, in a separate build folder):

- ``top-cts-8a``: each lane's crossbar clock mux moved beside its tap. The
  move ran after the tree builder had already built the lanes' trees from
  the muxes' old places, so it only lengthened the mux's output wire: lanes
  0 and 7 came to 698 and 686 ps. The probe was wrong in its order and is no
  attempt at the cause.
- ``top-cts-8b``: each partition delayed at its own pin, after the tap that
  it shares with its crossbar registers, so that the crossbar registers of
  lanes 0 and 7 no longer carry the partition's balance delay. Every
  crossbar lane then met its target within its chain's step, but the chains
  overshot by up to 24 ps (7 stages of about 22 ps for lanes 2 to 5), and
  skew before repair came to 130 ps (567 to 697 ps, mean 618 ps), against
  118 ps on the pass's own tree. Not taken.

The skew over the top's own registers stays over 100 ps; the cause is the
spread of the crossbar lanes' clock trees at the ends of the die, where the
stage registers stand up to 240 um from the output registers of the same
lane.

Not run
-------

The top's final database, views, sign-off and own scripts of this
structure; ``scripts/sram_clock_targets.tcl``; ``make signoff`` in one go.
The ECO stage's fourth run was in its second route when the session's
runs ended. ``make -C flow top-final`` reruns only the ECO stage and what
follows on this pass's routed database.

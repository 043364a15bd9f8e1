Sixteenth pass: the top's scan clock trunk, and the register port's reset
=========================================================================

The build folder came back from the fifteenth pass with both levels built
to their final databases on 81a4632's files (``make-signoff-15``). The top
there missed shift-mode hold at FF by 106.5 ps on 486 endpoints, functional
setup at SS by 19.8 ps and slew at three pins (``top-timing-15``), and
``scan-trunk-probe-15`` had traced the shift-mode misses to the top's
``scan_clk`` trunk.

The scan clock trunk
--------------------

The clock-tree stage's strip tree placed its half repeaters about the lanes'
pin midpoint (418.2 um) and fed them from the north buffer in the channel
(465.3 um), 162 um from the west repeater and 68 um from the east one, and
each lane's tap drove its partition's ``scan_clk`` pin and both its mux
chains. c119a40 starts the strip tree from a centre buffer at the midpoint
and gives each lane's receive and crossbar mux a buffer of its own beside
the tap. Its first run stopped in the stage's delay chains: a stage given
back had lowered the count of cells onto a name still in use, and the next
stage's net could not be created. ``add_clock_stage`` now steps past names
in use.

``top-cts-16a`` (the clock-tree stage alone on 81a4632's RTL, eleven
threads, 2,102 s, ``top_cts_grt_16a.txt``): every ``scan_clk`` delay chain
ended within 12 ps of its target, and the partitions' targets, their pins'
arrival plus their own insertion, stood at 1,019 to 1,021 ps for all eight
lanes. ``shift-clock-probe-16`` on that database, with clock wires on M5 as
the stage estimates them (``shift_clock_probe_16.txt``):

.. list-table:: ``scan_clk`` arrivals on the clock-tree database, ps
   :header-rows: 1

   * - 
     - ``top-cts-14`` (routed in the fifteenth pass)
     - ``top-cts-16a``
   * - partitions' ``scan_clk`` pins, SS
     - 614.0 to 660.7
     - 645.9 to 646.8
   * - crossbar lanes' means, SS
     - 983 to 1,038
     - 1,014 to 1,029
   * - crossbar lanes' means, FF
     - 611 to 687
     - 636 to 667
   * - skew over every register, SS (stage report)
     - 193
     - 174
   * - hold buffers at the tree
     - 3,526
     - 3,361

Lane 0's crossbar lane still stands about 25 ps later than the others at FF:
its chain is fed over the 212 um from its tap to the crossbar, and wire
delay scales less between the corners than the chain's cells, which were
counted at SS.

``top-grt-16a`` (the global-route stage after it, 2,915 s): no overflow on
any layer, 1,239,848 um; setup repair from -193.1 ps to +20.1 ps (131
buffers, 587 cells resized); after the stage, hold at FF -58.5 ps in
functional mode (transmit lane 1's ``stage_status[1]``) and -37.2 ps in
shift mode (``csr_rdata[16]`` against the shift-mode output reference),
both left to the routed ECO's repair on extracted wires. ``scan_clk``
skew 197 ps at SS on global-route wires.

This layout was not routed: the register port's mend below changes the
top's RTL, and the top was started again from its synthesis.

The threshold-voltage stage's slew step
---------------------------------------

8074d2c adds a step to the top's threshold-voltage stage: each driver of a
pin over 95% of its slew limit takes the next faster flavour, under the
stage's hold floor. Run alone on ``make-signoff-15``'s ECO database
(``vt-swap-test-16b``, four threads, 1,177 s): 7 drivers swapped, none of
the three pins over 320 ps left, setup -20.09 ps and hold -106.46 ps as
before. A first version that set a tighter ``max_transition`` on the design
(``vt-swap-test-16``) also reached the partitions' input pins, which their
Liberty models leave without a limit, and swapped 210 drivers; after those
swaps its report still showed 84 partition input pins over 320 ps, up to
1.7 ns on lane 7's ``scan_in`` and 2.1 ns on a tie net that runs across all
eight partitions. No check of the flow or of sign-off bounds the transition
at those pins.

The register port after a one-edge reset
----------------------------------------

Working through the top's surviving mutants (``surviving_mutants.rst``)
found that after ``reg_rst_n`` is low at exactly one ``reg_clk`` edge, a
request raised in the next cycle was issued before the port's own reset
acted, answered, issued again after the reset, and that the first answer
then ended the second issue, so that every later request took the
response of the one before it (``port-probe``). 300f3a5 holds the port idle
for four ``reg_clk`` edges after its own reset, and the specification's
reset table says what a request issued just before the reset meets.

62aa1ca adds the case to the bench's ``reg_reset`` run: a one-edge register
reset with a read of ``WATCHDOG`` raised between the edge and the next one,
once at each parity of the request toggle, then twelve reads raised each in
the cycle after ``csr_ack`` falls, alternating ``ID`` and ``WATCHDOG`` with
histogram reads put in where a result is about to reach the counter. Every
read must return its own value and be answered no sooner than a read
outside a reset at the same ``core_clk`` phase. On 300f3a5 with the port of
the RTL before it put back (``port-test-16``, ``--only bench``), the run
failed with 24 errors of the form::

    ERROR 15244.300 ns: a read of 000 after a one-edge register reset (toggle
    0, phase 1) was answered 1 reg_clk edges after the port could take it, 4
    outside a reset at that core_clk phase

and the other eleven runs passed; on 300f3a5 it passes. aa30e40 times the
existing short-register-reset reads against the seventh edge after
``reg_rst_n`` rises, where the port now takes requests (the third before),
and corrects the interface notes' row, which said three cycles.

On aa30e40 (``port-test-16`` and ``bench-16``, each check alone with four
jobs): the top's bench 25 of 25 items, its runs 52 to 63 s together;
coverage 99.87% of lines and 99.06% of branches; mutants 27 of 30 and 20 of
20 in control logic, survivors 5, 7 and 27 as before. The partition's bench
9 of 9 items.

The partition's sign-off on the present bench
----------------------------------------------

The bench is shared by both levels, so the partition's sign-off ran again
on its fourteenth-pass database (``lane-signoff-16``, three jobs,
``--record``, 3,001 s, ``lane_signoff_16.txt``): ``SIGNOFF PASS pcs_lane``,
27 checks; setup +26.1 ps, hold +12.0 ps, 16.52 mW, mutants 28 of 30 and 19
of 20.

The top on the present RTL
--------------------------

``make -C flow top-global-route NUM_CORES=11`` from 17:47 UTC at 300f3a5
(``make-top-16``): synthesis 126 s, grid 396 s, global placement 1,479 s,
detailed placement 85 s, clock tree 1,936 s, global route 3,295 s
(``top_cts_grt_16.txt``).

- Clock tree (``top-cts-16``): the partitions' ``scan_clk`` pins within
  0.9 ps at SS and the crossbar lanes' means within 21 ps at SS and 24 ps
  at FF (``shift-clock-probe-16b``, ``shift_clock_probe_16b.txt``);
  ``scan_clk`` skew 174 ps at SS; ``reg_clk`` skew 120 ps at SS (78 ps on
  ``top-cts-16a``); 3,455 hold buffers.
- Global route (``top-grt-16``): no overflow, 1,257,527 um; setup repair
  from -182.3 ps to +20.1 ps (148 buffers, 911 cells resized). The stage's
  report after its last incremental route reads setup -79.9 ps (lane 7's
  ``rx_data_held[778]`` into transmit lane 1's ``stage_word[78]``), hold at
  FF -41.0 ps in functional mode and -97.3 ps in shift mode (the register
  block's ``lane_map[4]`` into transmit lane 1's ``stage_status[0]``), and
  ``scan_clk`` skew 253 ps at SS.
- A fresh global route of the written database
  (``scripts/global_route_path_probe.tcl``, ``top-grt-16-probe``) reads the
  same two paths at +84.2 ps and -25.8 ps. Most of the difference is in
  transmit lane 1's clock, 575.7 ps at its setup capture in the stage's
  report against 661.8 ps on the fresh route; the data path's nets differ
  by up to 20 ps each. Which of the two routes the detailed route follows
  more closely was not probed.

No overflow, and timing within reach of the routed ECO's repair on the
fresh route, so the detailed route was started at 20:10 UTC with fifteen
threads (``top-route-16``). Its initial route took 40 minutes and left
19,411 markers (19,617 and 43 minutes at twelve threads in
``top-route-15``); at that pace its optimization passes would have ended
after the time left in the session, so it was stopped at 20:56 UTC in its
first optimization pass, and nothing of it was kept. The next pass
starts the top from its detailed route.

On ``top-cts-16`` the ``reg_clk`` registers spread over 120 ps at SS (78 ps on
``top-cts-16a``): with clock wires on M5, the register port's reset stage
clocks at 430.9 ps, the register reset synchronizer at 409.9 ps and lane 4's
marker spacing registers at 404.0 to 412.8 ps, against 309.1 ps for the
request registers. Whether this costs the register port's port skew at
sign-off was not checked.

CI
--

``.ci/run`` on a clean clone of aa30e40 with an empty HOME, beside the top's
global route and the partition's sign-off (``ci-16``): rc 0 in 1,499 s. Again
on 29d3425, after the records, a probe script and the specification's
paragraph on the ``scan_clk`` tree: rc 0 in 1,379 s, the top's bench 25 of
25 (58 s of runs), mutants 27 of 30 and 20 of 20.

Still open after this pass
--------------------------

- The top on the present RTL from its detailed route: the routed ECO, the
  threshold-voltage stage with its slew step, the final database, the
  sign-off run, the own scripts and the views. The fifteenth pass's
  figures of the top, of 81a4632's RTL, stand until then.
- The crossbar's timing at global route moved by 164 ps of setup slack and
  72 ps of hold slack between two global routes of the same database, most
  of it in transmit lane 1's clock; the cause was not probed.
- No slew limit at the partitions' input pins.
- ``core_clk`` insertion and skew, the ``rx_clk_N`` insertion window, SRAM
  4's offset and flat timing: pending rows with the fifteenth pass's
  figures.
- One ``make signoff`` within a session; the top bench's runs over 40 s;
  the histogram's bound of two slots with clearing writes due has no
  check.

Eleventh pass: both levels from an empty build folder, with hold on the partition's scan inputs in its models
==============================================================================================================

The build folder of the tenth pass was gone at the start of this pass, so
``make signoff`` ran from an empty build folder on a clean checkout of
d133752 (``make-signoff-11``)::

    make signoff NUM_CORES=12 LANE_CORES=12 JOBS=8 LANE_JOBS=3 RECORD=--record

It started at 18:17:30 UTC. The partition and its sign-off finished; the
top's flow reached its detailed route, which was still running when the
session landed (see Run time). The top has no routed database, sign-off run
or own-script figures on this build.

What changed before the run (d133752)
-------------------------------------

- The partition's timing models keep hold on the inputs that the
  partition's shift-mode SDC checks for hold: ``scan_in[*]``, the held
  settings ``cfg_marker_spacing[*]`` and ``cfg_lock_misses[*]``, and
  ``cfg_load_req``. ``flow/scripts/views.tcl`` lifts the functional SDC's
  hold exceptions on them after ``scan_clk`` is created and puts them back
  towards the functional clocks only. This is the fix that the tenth pass
  found for the flat shift-hold misses into the partitions' scan inputs
  (``budgets-final-10``). ``FLW-0092`` fails a model that lacks a hold check
  on any of these 25 inputs.
- The flow builds every SRAM clock to its target from routed slack, 100 ps
  early (``flow/pcs_monitor/settings.tcl``), the specification's clocking
  section.
- ``make signoff`` writes the top's views after the own scripts, beside the
  top's sign-off run, instead of after that run.

The check on the models (``view-hold-11``)
------------------------------------------

In a scratch worktree, the views script's timing-model branch ran on the
partition's stitched database of d133752 (two threads, no parasitics: a copy
of the script without its ``read_spef`` line, written under /tmp). With the
lift it wrote ``[INFO FLW-0093] pcs_lane_ss.lib: hold checks on all 25 scan
and settings inputs``; each of them has ``hold_rising`` against ``scan_clk``
only and keeps its setup checks as before. A second copy without the four
lifting lines failed as it should::

    [ERROR FLW-0092] pcs_lane_ss.lib: 25 shift-mode inputs have no hold check: {scan_in[3]} {scan_in[2]} ...

A first try on the globally placed database, before scan stitching, also
failed on the four ``scan_in`` ports, which drive nothing there; the check
is meant for the stitched and final databases. In ``make-signoff-11`` all
three models of the final partition logged ``FLW-0093`` (25 inputs).

The partition (``lane-route-11``, ``lane-signoff-11``)
------------------------------------------------------

The partition was built in 3,051 s (twelve threads), stage times in
``make_signoff_11.txt``: synthesis 163, global placement 160, clock tree
274, global route 508, detailed route 1,576 (0 violations), final 24, GDS 11
(401,698 vias of 401,698 in the DEF), timing models 43 to 49 s each.

Its sign-off ran beside the top's flow, three jobs, 19:08 to 19:53 (45
minutes): ``SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, faults, record`` (``lane_signoff_11.txt``).
Every figure equals ``lane-signoff-10``'s: setup +49.0 ps, hold +2.2 ps,
16.48 mW, cell area 5,801.2 um2, wire 185,900 um, 39,598 cells from
synthesis, 12,495 timed endpoints; ``--record`` left ``runs/signoff.csv``
unchanged. The partition rebuilt at twelve threads gives the same figures as
``lane-route-7`` at eight.

The top's clock tree (``top-cts-11``)
-------------------------------------

From ``cts.log`` (``top_cts_grt_11.txt``), placement estimates:

- functional setup +3.62 ps; hold repair from -129.3 ps at 2,938 endpoints
  (``receive[0].u_rx_capture/data_out[6]``, shift mode) to +5.0 ps with
  4,763 hold buffers;
- the tree's own balance at SS: ``core_clk`` 570 to 682 ps (mean 607, skew
  112 ps, top registers); each ``rx_clk_N`` 357 to 408 ps, skew 44 to
  46 ps; ``scan_clk`` mean 1,042 ps, skew 197 ps;
- SRAM clock taps (``FLW-0046``): each SRAM's target is 501 ps (100 ps ahead
  of the registers' mean). The taps reached 510 to 537 ps for SRAMs 3 to 6,
  and only 575, 605, 627 and 641 ps for SRAMs 2, 7, 1 and 0: within the
  taps' 150 um reach, the ungated core tree has no net early enough for
  those four. SRAMs 0, 1 and 7 therefore stand late of the registers' mean
  at the tree, not early. The taps do not reach the 100 ps target; this
  is a limit of the tap search, not of the target.

The own scripts on the clock-tree databases (``budgets-cts-11``,
``NUM_CORES=3 scripts/budgets.sh cts`` at d133752, parasitics estimated
from placement): 144 passed, 17 failed. Hold buffers top 6.13% (4,763
cells, 486.1 of 7,932.8 um2), partition 2.08%; SLVT top 0.0% (9 cells);
scan 36 of 36 chains; reset 11 of 11. ``core_clk`` 653.7 to 825.7 ps, skew
172.0 ps; ``rx_clk_N`` skews 78.2 to 81.7 ps (rx_clk_1 over the 80 ps);
SRAM offsets at SS +63.0 (SRAM 0) to -133.8 ps (SRAM 4, over the 120 ps
limit). These come from the script's own placement estimate of every net,
clock nets included, and read later than the tree's own report (``core_clk``
mean 728.8 ps against 607 ps), so they are not the routed figures; the flat
timing at this stage (hold -158.2 ps in shift mode at FF) precedes the
routed ECO that repairs hold.

The top's global route (``top-grt-11``)
---------------------------------------

2,927 s, 5.6 GB. No overflow on any layer, 1,250,384 um. Slew repair: 791
violations, 112 resized, 1,292 buffers. Setup repair to the 20 ps margin on
448 endpoints: 593 resized (454 flavour swaps), 134 buffers; worst setup
+6.31 ps (``transmit_lane[1].stage_word[40]``). Hold is left to the routed
ECO (the closure plan): worst functional hold -21.28 ps at FF
(``transmit_lane[1].stage_source[0]``), shift hold -74.94 ps at FF on the
PHY inputs of lane 2's receive capture registers. The eighth pass's global
route read -3.1 ps and -41.3 ps there; what makes the difference (the new
models, the SRAM targets or the placement) was not probed. The picture ``pcs_monitor_global_route_11.png`` is
``scripts/layout_picture.py`` on this database (units coloured, partitions
and SRAMs grey).

Run time
--------

Stage times of this machine against the eighth pass's at twelve threads:
top global placement 1,808 s (640), clock tree 4,375 s (1,761), global
route 2,927 s (1,540); the partition's detailed route 1,576 s at twelve
threads (1,119 s at eight in the seventh pass). The top's stages took 1.9
to 2.8 times as long as on the machine of the eighth pass. At those ratios the top's detailed route, ECO and sign-off run
alone take more than five hours here, so ``make signoff`` cannot finish in
five hours on this machine with the present flow, and it could not finish
in this session: the top reached its detailed route at 21:51, 3 h 33 min
after the start. At 23:22 the detailed route (twelve threads) was in its second
pass: 18,577 markers after its first, which took about 40 minutes (the
eighth pass's whole detailed route took 3,391 s at twelve threads). The
run ends with the session, so the top's detailed route has to run again
from the global-route database.

The CI run on a clean clone of d133752 with an empty HOME passed (rc 0,
1,309 s), partly beside the top's early stages.

Still open
----------

- The top's detailed route, ECO, threshold-voltage stage, sign-off run and
  own scripts on this build; the database up to global route stands in the
  build folder.
- The flat shift-hold fix takes effect only through the routed ECO, which
  has not run on the new models.
- The SRAM clock taps cannot reach 100 ps early for SRAMs 0, 1, 2 and 7.
- ``core_clk`` and ``rx_clk_N`` insertion and skew, unchanged.
- One ``make signoff`` within five hours: not reachable on this machine
  without a shorter top flow; release 1.0.

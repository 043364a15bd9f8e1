Tenth pass: the repair's timing as sign-off reads it, and the routed ECO again
===============================================================================

The ninth pass left one item of the top's sign-off open: shift-mode hold at
FF on 75 PHY inputs of the receive capture registers, -4.4 ps
(``top-signoff-9``), where the ECO stage's own session had read +0.26 ps.
This pass found why the two differ, made the routed stages read their
timing as sign-off does, and ran the ECO stage again on the same routed
database (``top-route-8``, 857bb3a through the detailed route) with the
partition's ``lane-route-7``. Every stage before the ECO kept its hash: the
flow's settings went back to the 80 ps SRAM clock targets that this
database was built with (e1c1d60), since every stage of the top hashes them
and the 100 ps targets would have rebuilt the top from its first stage.

The partition's sign-off (``lane-signoff-10``)
----------------------------------------------

``signoff run signoff/pcs_lane.toml -j 3 --record`` at 8c70cf2 on the
partition's routed database (``lane-route-7``), 12:51 to 13:13: SIGNOFF PASS
pcs_lane, 27 checks passed (not applicable: frozen, macros, antenna,
rebuilt, levels, faults, record). Its figures: setup +49.0 ps, hold +2.2 ps,
power 16.48 mW, cell area 5,801.2 um2, wire 185,900 um, 39,598 cells from
synthesis, 12,495 timed endpoints. ``--record`` wrote them to
``runs/signoff.csv`` (only the power changed, from 16.18 mW). Its report now
follows the crossbar's RTL change, which the top's ``levels`` check needs.

Why the repair read hold 4.7 ps better than sign-off
---------------------------------------------------

Probes on the ninth pass's final database (``top-vt-9b``), each an OpenROAD
session with both corners and both modes as the routed stages open them
(scripts in the commit messages' terms; the figures are the path
``phy_rx_data_6[86]`` to ``receive[6].u_rx_capture/data_out[86]``, shift
mode, FF):

.. list-table:: the same path in sign-off and in the repair's session, ps
   :header-rows: 1

   * - reading
     - reference arrival (data launch)
     - capture clock
     - slack
   * - sign-off (``top-signoff-9``, one corner a session)
     - 549.7
     - 635.5
     - -4.4
   * - repair session as the ninth pass opened it (``read_spef`` once)
     - 543.9
     - 620.8
     - +2.2
   * - the same with the flow's SPEF replaced by sign-off's own
     - 543.9
     - 620.8
     - +2.2
   * - the SPEF read into every scene (``read_spef -corner``)
     - 558.7
     - 635.5
     - +4.6
   * - and the port budgets' reference as a one-corner session takes it
     - 549.7 (through the added uncertainty)
     - 635.5
     - -4.4

- The extraction is not the cause: the flow's SPEF and sign-off's (which
  puts the kit's via resistance on the cut layers itself) time identically;
  the database already carries that resistance.
- ``read_spef`` without ``-corner`` annotated only the command scene. The
  fast scenes timed the routed top without its wires, and the clocks came
  15 ps early at FF.
- The SDC's mean-arrival helper takes, as each port delay's reference, the
  register nearest the clock's mean arrival at every corner of the session.
  With two corners that is a compromise (``receive[6].u_rx_capture/
  data_out[92]``); sign-off, one corner a session, takes the one nearest
  the FF mean (``lane_reset[3].u_settings_reset/stage``), 9.0 ps earlier at
  FF. The PHY inputs' data then launches 9.0 ps earlier in sign-off.

The fix (df4c3dc, ``flow/pcs_monitor/port_references.tcl``): the ECO and
threshold-voltage stages read their SPEF into every scene, and at each
corner of each mode take the register that a one-corner session would take
(nearest that corner's mean, ties by name); where the session's reference
launches an input port's data later at FF (hold) or earlier at SS (setup),
the difference goes onto the clock uncertainty of the register that
captures it (1,057 registers in shift mode, up to 9 to 11 ps of hold;
functional mode under 0.5 ps). Output ports are reported, not corrected
(their capture has no register clock pin). The probe with both reads the
path at -4.43 ps, sign-off's figure.

The routed ECO again (``top-eco-10a``)
--------------------------------------

``make -C flow NUM_CORES=8 top-final`` at e1c1d60 (the ECO stage of df4c3dc),
13:13 to 14:00: 2,787 s and 34.0 GB. The ninth pass's ECO (``top-eco-9d``)
took 2,184 s. Every upstream hash matched.

.. list-table:: ``top-eco-10a``, the session's own readings with the fixes, ps
   :header-rows: 1

   * - point
     - setup (SS)
     - hold (worst, FF)
   * - routed ``top-route-8``, before the repair
     - -95.00
     - -105.35
   * - after the routed change (own extraction)
     - -75.70
     - +1.45

The repair: slew and capacitance 62 buffers and 6 resized; setup on 130
endpoints, 19 buffers and 85 resized (72 of them flavour swaps); hold on 1,724
endpoints, where the repair stopped at -26.5 ps (RSZ-0064), then the hold
mend's HB4xp67 delay cell before 400 endpoints in its first round and none
in its second. 2,082 cells added, 91 resized, 4,403 nets routed again; the
route of the change went 4,521, 124, 50, 2 and 0 markers in five passes,
with no DRT-1231.

The threshold-voltage stage (``top-vt-10a``, ``top-vt-10b``)
------------------------------------------------------------

``top-vt-10a`` (e1c1d60) swapped 803 cells and stopped at -19.23 ps, with no
candidate left on the path from ``u_lane_crossbar/rx_data_held[717]`` to
``transmit_lane[0].stage_word[17]``: the stage looked cells up by the timer's
name, which fails for every name with brackets, so no register and no cell
of an arrayed instance could ever change flavour. b5e634b takes the
database cell from the timer's instance, and holds the hold floor (3 ps) at
every pin of a swapped cell, since a faster register also has another hold
time. ``top-vt-10b`` (b5e634b, 14:14 to 14:20, 366 s, 6.5 GB): 792 swaps,
setup +1.89 ps, hold +1.45 ps, unchanged. A fresh session on its final
database with the same corrections (``fresh-10b``) reads the same two
figures. The stage's report right after its first round read setup at
-1,292.25 ps, and +1.89 ps at the next query with nothing changed between:
an incremental timing update after the swaps is not to be trusted at that
point, and the figures above come from the later full reads.

``final`` 98 s and ``gds`` 40 s followed; the GDS holds all 901,685 vias of
the DEF.

A second trial: the partitions' outputs (``top-eco-10c``)
---------------------------------------------------------

Flat timing read lane 5's elastic buffer into the crossbar's
``rx_side_held[28]`` at -8.3 ps (``budgets-final-9``) where the top read
+3.1 ps through the partition's model, because the fast model leaves out
the derates of the partition's clock tree and paths on the launch side as on
the capture side. A trial in a separate worktree (branch commit bd820cc,
with b5e634b) gave the top's registers that capture a partition's data the
partition clock pin's hold margin (13 ps on ``scan_clk``, 1,768 shift-mode
and 1,728 functional endpoints). ``top-eco-10c``: 3,005 s, 36.8 GB, 2,582
cells added, 5,392 nets routed again (5,991 markers to 0 in seven passes);
after the route setup -75.87 ps and hold +1.87 ps; its threshold-voltage
stage (421 s) swapped 798 cells and kept 12 back for hold, setup +0.51 ps,
hold +1.87 ps. It was not taken for sign-off: it leaves 0.5 ps of setup
against 1.9 ps, and the flat misses that matter most (below) are not on
these paths. The change is not on main.

The project's own scripts (``budgets-final-10``)
------------------------------------------------

``NUM_CORES=1 scripts/budgets.sh final`` at b5e634b on ``top-vt-10b`` and
``lane-route-7``, 14:29 to 15:05: 142 pass, 21 fail.

- Pass: SLVT top 1.3% (803 of 60,269 cells), partition 0.0%; hold buffers
  top 7.33% (6,024 cells, 614.2 of 8,379.0 um2), partition 2.14%; scan
  shift 36 of 36 chains; reset simulation 11 of 11; flat functional setup
  +2.2 ps (SS) and +222.5 ps (FF), hold +17.6 ps (SS) and +1.5 ps (FF);
  shift setup +341.5 ps (SS), +545.9 ps (FF).
- Miss: ``core_clk`` 532.1 to 709.2 ps, mean 617.4 ps, skew 177.0 ps;
  ``rx_clk_N`` 287 to 399 ps, means 309.5 to 310.7 ps, skews 107.0 to
  111.5 ps; SRAM 0's offset 51 ps from the arrival that its tree gave it;
  flat shift hold -15.2 ps at SS (``scan_in[1]`` into lane 0's
  ``u_syndrome_engine/accumulator[147]``) and -28.9 ps at FF (``scan_in[2]``
  into lane 0's ``u_syndrome_engine/syn_data[293]``; lane 4's elastic buffer
  into ``rx_side_held[20]`` at -2.7 ps).

The partition's models carry no hold check on its scan inputs
------------------------------------------------------------

The flat misses into lane 0 start at the top's ``scan_in`` ports and end at
the partition's first chain registers. The partition's timing models
(``pcs_lane_ss.lib``, ``pcs_lane_ff.lib``) hold setup checks on
``scan_in[*]`` against ``scan_clk`` and ``rx_clk``, but no hold check: 27
inputs have a setup check and no hold check. The models are written from
the partition's functional SDC, which has ``set_false_path -hold -from
[get_ports {scan_in[*]}]`` (scan data moves only in shift mode); the views
script then adds ``scan_clk`` for shift mode but keeps that exception. So
neither the top's flow nor its sign-off, which times the partitions by these
models, can see hold into a partition's scan inputs; only flat timing does.
The other 23 (the settings ``cfg_marker_spacing[*]`` and
``cfg_lock_misses[*]``, ``cfg_load_req`` and the two resets) have their hold
left out on purpose in functional mode, but the partition's shift-mode SDC
checks hold on the settings and ``cfg_load_req``, and the models hold that
neither; the flat run saw no miss on them. The fix belongs in the views script (lift
the scan inputs' hold exception after ``scan_clk`` is added); it changes the
partition's models, which every stage of the top reads, so it waits for the
next rebuild of the top and is not in this pass.

A trial of that fix (``lane-model-10``): the partition's fast model written
as the views script writes it, in a scratch session on ``lane-route-7``'s
final database, with ``unset_path_exceptions -hold -from [get_ports
{scan_in[*]}]`` after ``scan_clk`` is created, gives ``scan_in[2]`` a hold
check of 148.4 ps against ``scan_clk`` (setup -128.9 ps, as before), and
hold checks against the functional clocks as well (114.8 ps against
``rx_clk``). The fix should keep the exception towards the functional clocks
(``set_false_path -hold -from [get_ports {scan_in[*]}] -to`` them), since
scan data does not move in functional mode. The trial wrote a file under
/tmp only; nothing in the build changed.

The top's sign-off (``top-signoff-10``)
---------------------------------------

``signoff run signoff/pcs_monitor.toml -j 8 --record`` at b5e634b on
``top-vt-10b``'s final database with ``lane-route-7``'s views, 15:00 to about
16:35: SIGNOFF FAIL, 28 checks passed, failed: slack; not applicable: frozen,
antenna, rebuilt, faults, record. The slack check passed 36 of its 37 items;
the one that failed is the pending row ``pcs_monitor:slack`` itself, under
which nothing fails any more (the tool's line: "nothing fails under the
pending row pcs_monitor:slack: remove the row"). The row is cut.
``levels`` passes now that the partition's report follows its RTL
(``lane-signoff-10``), and ``record`` wrote the figures to
``runs/signoff.csv``.

.. list-table:: worst slack in ``top-signoff-10``, ps (each mode and corner in a session of its own)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - functional
     - +2.3
     - +169.8
     - +222.5
     - +17.6
     - +7.6
     - +1.5
   * - shift
     - +482.9
     - +584.6
     - +641.1
     - +7.6
     - +7.6
     - +1.5

The repair's own session read +1.89 ps of setup and +1.45 ps of hold on this
database; sign-off reads +2.3 and +1.5. Before this pass the two differed by
4.7 ps on hold.

Its figures: power 213.28 mW, cell area 8,379.0 um2, wire 1,145,800 um,
45,570 cells from synthesis, 40,094 timed endpoints, 24 exceptions. Every
other check passed: lock, size, structure, design, bench, coverage,
crossings, equiv, gatesim, rtl, placement, mutants, parasitics, electrical,
corners, drc (on the check's sample of 508 of 2,538 windows), clocks, sdc,
constrained, exceptions, power, grid, ir, macros, routing, lvs, levels and
goals.

Since a whole run with the row cut has not been made, the top is not signed
off. The slack check alone, run again with the row cut
(``top-slack-10``, ``--only slack``), is below.

The views of this database (``make -C flow top-views``, 15:12 to 15:24,
two threads) were built: 10 views in ``build/flow/pcs_monitor/views``. The
picture ``runs/pcs_monitor_final_10.png`` is ``scripts/gds_picture.py`` on
this database's final GDS.

``top-slack-10``: ``signoff run signoff/pcs_monitor.toml --only slack -j 8
--out build/signoff/slack_10`` at e1b738c (the pending row cut), on the same
database, 16:58 to 17:29: ``PASS  slack``, setup +2.3 ps, hold +1.5 ps,
SIGNOFF PARTIAL (one check run). With every other check passing in
``top-signoff-10`` on this database and these files, what is left for the
top's SIGNOFF PASS is one whole run, which did not fit in this session.

Run time
--------

No ``make signoff`` ran in this pass. The stages that ran: ECO 2,787 s (34.0
GB) against 2,184 s on the ninth pass, threshold-voltage stage 366 s,
final 98 s, GDS 40 s, the top's views about 12 minutes on two threads, the
top's sign-off about 95 minutes at eight jobs (its routing check the
longest), the partition's 22 minutes at three jobs. With the ninth pass's
other stage times, one ``make signoff`` from a clean checkout is estimated
at about 5.7 hours, over the five-hour target.

Still open
----------

- A whole top sign-off run with the stale row cut (every check passed in
  ``top-signoff-10``, slack alone in ``top-slack-10``).
- The partition's models without hold on ``scan_in[*]`` (fix known, waits
  for the next rebuild of the top), and with it flat shift hold.
- The partitions' outputs' hold margin (``top-eco-10c``), not on main.
- ``core_clk`` and ``rx_clk_N`` insertion and skew, unchanged by this pass.
- The 100 ps SRAM clock targets, derived but not built.
- One ``make signoff`` within five hours, and release 1.0.

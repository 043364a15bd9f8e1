Thirteenth pass: four mended RTL defects through both levels, the bench's new checks, and the top's detailed route stopped for memory
======================================================================================================================================

The build folder was gone again at the start of this pass. Four defects of
the RTL were mended at their cause, with a fifth place of the same cause in
the result crossing (f244193), and both levels were built again from an
empty build folder on that RTL: the partition by
``make -C flow NUM_CORES=12 lane-final`` from 19:30 UTC, the top's
synthesis beside it, and then::

    make signoff NUM_CORES=12 LANE_CORES=12 JOBS=8 LANE_JOBS=3 RECORD=--record

from 20:23 (``make-signoff-13``), on the files committed as f244193. The
ECO stage's changes
(12071e4, d950e79) were committed during the run, before that stage, whose
hash is taken when it starts; the run did not reach it. The partition's
sign-off ran beside the top's flow. Stage times are in
``make_signoff_13.txt``.

What changed for the run
------------------------

- f244193, the RTL:

  - ``histogram_engine``: an advance before the previous slot's clearing
    had ended dropped that slot's clearing writes still due. They now move
    to ``prior_bins`` and are made first, and a counter of either slot
    with its write due reads as 0.
  - ``marker_lock``: for four ``rx_clk`` edges after a receive reset the
    compare window still held words taken in the reset, and a marker
    pattern there became the candidate. ``found`` is now taken only once
    ``fresh[3]`` is set.
  - ``settings_sync``: the last-seen flop, loaded with the inverse of the
    toggle in reset, made a load look pending for the whole receive reset,
    so the held copy could not follow the registers, and the load after
    the reset took a stale copy. The flop now follows the toggle in reset.
  - ``csr_block``: a one-cycle register reset moves the request toggle at
    the edge at which it ends; the core took that move as a read of
    0x000. Requests are now taken two core_clk cycles after the register
    side is seen out of reset.
  - ``result_sync``, the same cause: the toggle moved one edge after a
    one-edge receive reset, which the core may not see. It is now cleared
    only at the reset's second edge, and the core takes the receive side
    as running from ``source_settled``, two edges after the reset ends.

- 2d018fa: the own hold-buffer count takes the routed mend's delay cells
  (``hold_mend_N``) with hold repair's (``holdN``), and fails on a delay
  cell off the clock tree under neither name (seen failing on a bad input,
  ``hold_buffers_bad_input_13.txt``).
- 12071e4: the top's ECO stage repairs slew again after its hold repair;
  on ``top-signoff-12`` a hold buffer drove a crossbar word select at
  0.404 ns against 0.32 ns.
- d950e79: the ECO stage gives a ``fec_degraded`` port register that
  stands more than 25 ps before the eight's mean clock arrival a clock
  buffer of its own (``FLW-0098``); on ``top-signoff-12`` one stood 56.5
  ps early against 47.05 ps allowed. Tried on this pass's clock tree
  (``flag-balance-probe-13``): the eight registers are found, and with a 5
  ps threshold two buffers of about 26 ps each went in.

The partition (``lane-route-13``, ``lane-signoff-13``)
------------------------------------------------------

Built in about 3,200 s at twelve threads, beside the bench's runs and
other simulations (synthesis 209 s, global placement 194, clock tree
231, global route 491, detailed route 1,676 with 0 violations). Synthesis
counts 39,567 cells; routed cell area 5,770.8 um2.

Its first sign-off run, beside the top's flow (three jobs), read a bench
that was being rewritten and failed to build it (power, IR drop, coverage,
mutants and gate-level simulation stopped on that), and failed crossings on
``source_settled``, which its configuration did not list yet (eaf689c).
Run again on the final bench and configuration (``lane-signoff-13``, two
jobs, ``--record``): ``SIGNOFF FAIL pcs_lane``, 25
checks pass, clocks and electrical fail, 4,334 s (``lane_signoff_13.txt``).
Among the passing checks: the bench's four runs, coverage 100% of lines and
branches, mutants 28 of 30 and 18 of 20 in control logic, crossings,
equivalence, gate-level simulation, DRC, the LVS trace, IR drop; power
16.36 mW.

Two checks fail on this layout that passed on every earlier one:

- electrical: slew up to 0.336 ns at SS (0.337 TT, 0.353 FF) against
  0.32 ns on 20 pins (25 at FF) of the syndrome engine, all loads of one
  placement buffer (``place2235``, BUFx10, 72 loads;
  ``lane_slew_probe_13.txt``). The partition's global-route repair keeps
  no slew margin, and the twelfth pass's layout stayed under the limit by
  chance.
- clocks: clock slew 77.5 ps at TT against 60 ps at two register clock
  pins of ``u_tx_port``, on the level-2 tree net
  ``clknet_2_2_0_core_clock_regs`` (BUFx12f, 15 loads, 22.2 fF of wire;
  ``lane_clock_slew_probe_13.txt``).

Setup +33.1 ps and hold +2.8 ps at sign-off (+49.0 and +2.2 on the twelfth
pass); the hold-buffer count reads 1.74% (1,377 cells).

The bench (``bench-13``)
------------------------

Each mended defect has a check in the project's bench (6cbfa1d) that fails
on the RTL of 9ebbfa1 and passes on f244193's, seen through the ports
alone (the sign-off command lets no bench reach inside the design). Runs
of ``signoff run signoff/pcs_monitor.toml --only lock,design,bench`` on
both RTLs, with the final twelve runs:

.. list-table::
   :header-rows: 1

   * - run, check
     - RTL of 9ebbfa1
     - RTL of f244193
   * - ``hist_race``, a slot advanced twice a few cycles apart
     - "lane 0 slot 4 bin 15 reads 1, expected 0 from the results counted
       since the slot was cleared (current slot 5)"
     - pass
   * - ``rx_reset``, a marker pattern in a word taken in a receive reset
     - "tx lane 2: lane 2 starts at symbol 32638, expected the word of
       lock marker codeword 58 at 31548"
     - pass
   * - ``settings``, first from the simulator's initial state
     - "tx lane 7: lane 7 starts at symbol 8704, expected the word of lock
       marker codeword 15 at 8154" (all eight lanes one marker late)
     - pass
   * - ``reg_reset``, register resets of one to three edges
     - "a read of 004 after a 1-edge register reset (phase 0, kind 0) was
       answered 1 reg_clk edges after the port could take it, 4 outside a
       reset at that core_clk phase"
     - pass
   * - ``rx_reset_short``, receive resets of one to three edges
     - the elastic buffer's assertion (below); with assertions left out,
       "CW_COUNT of lane 0 is 9, expected 7 to 8" (the result crossing)
     - the elastic buffer's assertion, a listed miss

``settings`` also checks the mended rule that a spacing written during a
receive reset applies from the first cycle after it: its
``check_pending_load`` had checked the old behaviour, a write held
pending, and failed on the mended RTL until it was corrected.
``status_error`` runs inside ``crossbar``, so that the bench keeps to the
command's twelve runs. The runs take 44 s together, over the 40 s that
the command asks for gate-level simulation and mutants.

``rx_reset_short`` found the same cause once more, in the elastic buffer:
after a receive reset of one edge its write pointer returns to its first
code one ``rx_clk`` edge after the reset has ended, when the read side has
already realigned to the old pointer, so the synchronized pointer jumps
three bits at once while reading (lane 3, a one-edge reset at 972.8 ns)
and the buffer's own assertion stops the run. With assertions left out,
the lane's first word after relocking took 12 ``core_clk`` edges against
14. The elastic buffer is not mended in this layout; the run stays in as a
listed miss (``signoff/pending``), and with it failing the command runs
neither coverage nor mutants nor gate-level simulation of the top, which
want every run to pass first. CI on 4a96490 (branch of these commits with
the twelve runs): the function checks OPEN on those rows, rc 0 in 1,062 s.

The histogram's bound of two slots with clearing writes due is argued in
the specification; no check of the bench sees it, since the bench reads
only the ports.

The top's clock tree and global route (``top-cts-13``, ``top-grt-13``)
--------------------------------------------------------------------

The clock tree took 1,872 s at twelve threads (``top-cts-12c``, the same code's
scratch build on the twelfth pass's placement, took 870 s; here the
partition's sign-off, the bench's runs and a scratch partition build ran
beside it). ``core_clk``
balances to the partitions' latest register (581 ps, 240 ps inside), the
top's registers at 591 ps; lane 0's chain gave its last stage back
(``FLW-0096``, 581 ps for a target of 591). Each ``rx_clk_N`` balances to
the middle of the partition's range (300 ps, 262 inside), its receive
registers at 139 to 140 ps. Hold repair added 3,168 buffers (4,827 on the
twelfth pass). The tree's own report: ``core_clk`` 581 to 677 ps at SS,
skew 96 ps (106 before the repairs); setup +7.52 ps, TNS 0.
The SRAM taps measured 503 to 641 ps against a target of 495 ps
(``FLW-0046``): SRAMs 0 to 2 share one upper net of the tree and come out
106 to 146 ps late, as on the twelfth pass.

Global route took 2,911 s: no overflow on any layer, 1,263,428 um; its
slew repair 1,225 s and its setup repair 502 s (from -144.8 ps on the
crossbar's stage registers of lane 0 to the margin). Setup +6.91 ps, TNS
0 (-25.6 ps on ``top-grt-12b``, -31.6 ps on ``top-grt-12e``). Excerpts:
``top_cts_grt_13.txt``.

The first detailed route was stopped by the kernel's out-of-memory killer
at 23:10, after its first iteration (25.4 GB resident), while CI, the
partition's sign-off and a scratch build of the partition ran beside it.
``make signoff`` ended there (9,919 s, status 1). The scratch build was
stopped, and ``make -C flow NUM_CORES=12 top-final`` went on from the
global-route database at 23:14 (``top-route-13``).

The second detailed route was in its second optimization pass (2,630 markers at 30% of it, 01:08 UTC) when the session landed,
which ended it. The top has no final database, sign-off or own-script
figures on the mended RTL. The global-route database is drawn in
``pcs_monitor_global_route_13.png``.

After the run: the elastic buffer and the bench's runs
------------------------------------------------------

The elastic buffer is mended as the result crossing was (54ea86b): its
write pointer returns to its first code only at the second consecutive
edge of a receive reset, and the read side takes the write side as
running from ``writer_settled``, which rises two edges after the reset
ends. The bench's twelve runs pass on that RTL, ``rx_reset_short``
among them (``eb-mend-bench-13``), so the pending rows of that run and
of the top's coverage, mutants and gate-level simulation are gone; CI on
it: rc 0 in 1,458 s (``ci-13b``), with the top's coverage 99.87% of lines and 99.05% of branches and mutants 27 of 30 and 20 of 20. By the specification's restart table reading now stops one
``core_clk`` edge later after a receive reset, which no run of the bench
pins. The partition's crossing list names ``writer_settled``. None of
this has been through layout: the databases of ``make-signoff-13`` are
of f244193's RTL.

The synthesis stage's hash now takes only what synthesis reads of the
design file (84061fc), so that a change to the bench's runs, as in
8d8dcb2, which brought the runs back to twelve, does not rebuild the
layout.

Still open after this pass
--------------------------

- Both levels through layout and sign-off again on the present RTL (the
  elastic buffer's mend), with the same own scripts.
- The partition's electrical and clocks misses of ``lane-route-13``: a slew
  margin at its global-route repair, and a repair after its hold repair,
  were tried in a scratch build that was stopped before its route to free
  memory for the top's; the clock-slew miss is not yet attempted.
- The top's detailed route, ECO (whose slew repair after the hold repair,
  12071e4, and flag-register balance, d950e79, have not yet run in a
  whole build), threshold-voltage stage, sign-off and own scripts on the
  mended RTL.
- The hold-buffer share of the top on a final database with the mend's
  cells counted (8.41% on ``make-signoff-12``'s, over the 8%).
- ``core_clk`` insertion and skew, ``rx_clk_N`` insertion, the SRAM taps
  (503 to 641 ps measured at the tree for a target of 495 ps), flat timing
  across the hierarchy: as on the twelfth pass, with no final figure on the
  mended RTL.
- One ``make signoff`` within five hours: not finished here.
- The bench's runs take 44 s together, over the 40 s that the sign-off
  command asks for; the histogram's bound of two slots with clearing writes
  due has no check.

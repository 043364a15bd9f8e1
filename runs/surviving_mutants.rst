The top's surviving mutants and a register-port fault
=====================================================

Three mutants of the top's draw survive the bench on the present RTL,
numbers 5, 7 and 27 as the mutant check numbers them. Each was traced to the
cells that it changes in the check's mutated netlist and worked through
against the specification. None of them can be caught by a run of the bench.
Numbers 7 and 27 change no output at the top's ports under any legal input,
and number 5 shows only after 4,294,901,761 results in one histogram
counter. The bench is unchanged. Working through number 7 found a fault of
the register port that the present RTL has and that no run of the bench
meets.

Number 5: the carry into bit 39 of lane 4's incrementer
-------------------------------------------------------

The check reports a term of ``prefix_level`` at the 64-bit level of lane 4's
``counter_increment`` stuck at 1. In the mutated netlist the term is the AND
of the 16-bit group of bits 0 to 15 with bits 32 to 38, which feeds the sum
bit 39 only. With it at 1, the carry into bit 39 is bits 16 to 31 all ones,
without bits 0 to 15 and 32 to 38. The first counter value at which this
differs from the true carry is 0xFFFF0000, whose increment gives
0x80FFFF0001 in place of 0xFFFF0001, seen in ``HIST_HIGH``.

A counter moves by one for each binned codeword of its lane, slot and bin,
every counter is cleared after a core reset, and no register writes one (the
specification, section Histogram). The mutant therefore needs 4,294,901,761
results in one counter. At one codeword per 54.4 words that is 220 s of
traffic at line rate, and about two years of simulation at the 3 to 4 us of
simulated time per second that the bench reaches with lane 4 alone running.
The mutant is not equivalent, but no run of the bench can reach it. It is a
long counter of the kind that the mutant check's bars allow for.

Number 7: the register block's busy flag held at 0
--------------------------------------------------

The mutant holds ``busy`` in ``csr_block`` at 0, so ``accept`` takes a move
of the request toggle without the guard of ``!busy``. An output can change
only if the toggle moves while the unmutated ``busy`` is 1, that is, after
the core side has accepted a request and before it answers, with the
register side seen out of reset all the while. The toggle moves in two
cases, and neither meets that condition.

The register port moves it when it issues a request, and it issues only
from its idle state. It reaches that state only after it has answered the
previous request, on a move of the response toggle or with ``csr_error``
while the core side is not ready. The core side clears ``busy`` at the edge
at which it moves its response toggle, and it is not ready only during and
after a core reset, which clears ``busy`` too. In the fault below the port
can answer a request on an earlier response before the core side has
answered it, but two issues are still at least three ``reg_clk`` edges
(30 ns) apart, and the core side answers a request within about 13 ns, a
histogram read behind two updates included.

A register reset returns the toggle to 0. The port's registers take the
reset one ``reg_clk`` edge after the reset stage output that ``csr_block``
synchronizes as ``register_side_active``, so the core side sees the register
side in reset at least one ``reg_clk`` cycle before the toggle's move, and
in the unmutated design that clears ``busy``. The move itself then meets
``register_side_active`` low, or less than the two cycles of history that
``accept`` asks for, and neither design takes it.

So ``busy`` is 0 in every cycle in which ``accept`` would otherwise be true,
and the mutant is equivalent at the top's ports. With ``test_mode`` at 1 no
reset acts and only the first case remains.

Number 27: lane 4's ``cw_valid`` without its reset
--------------------------------------------------

The mutant leaves ``dst_valid`` of lane 4's ``result_sync`` out of the core
reset. The synchronizer that qualifies ``result_arrived`` (``u_source_sync``)
is reset with it, so the two designs can differ only at the first edge at
which the partition's core reset acts. A result whose toggle reaches the
receiver at that edge raises ``cw_valid`` for one cycle, with ``cw_degree``
already cleared, where the unmutated design keeps it low. From the next edge
on the two agree.

``cw_valid`` has one load, lane 4's result register at the top. Its reset
comes through ``lane_reset[4].u_result_reset``, a stage behind the top's own
two-flop synchronizer of ``core_rst_n``, and so acts exactly one edge after
the partition's synchronizer for a pulse of any length (the specification,
section Resets, reset registers of the top). The one cycle in which the
mutant raises ``cw_valid`` is sampled by a result register in reset and is
dropped, as the specification drops every result in flight. With
``test_mode`` at 1 neither reset acts. The mutant is equivalent at the top's
ports. At the partition's own ports it is not, but the bench may not reach
them. In silicon the two synchronizers can resolve a ``core_rst_n`` edge one
cycle apart, and the top would then count the result that the mutant lets
through, which no zero-delay simulation shows.

Checks in simulation
--------------------

``survivor-probe`` built the bench on a copy of the RTL with both changes,
number 27 in every lane, and two prints: one for each ``cw_valid`` raised in
the first cycle of a core reset, and one for each request accepted while an
unmutated copy of ``busy`` was set. All twelve runs passed. The core reset
run printed the first twice, once in a mid-traffic reset and once among its
one-cycle resets on lane 4, which are placed at every ``core_clk`` offset
around the change from a counted to a dropped result. The second was never
printed, in the twelve runs or in the two register-port tests of
``port-probe``.

A register-port fault
---------------------

The specification drops a response still in flight from the core side when
the register side is reset (section Resets, a reset of one domain alone).
The present RTL keeps it when ``reg_rst_n`` is low at exactly one rising
``reg_clk`` edge, P, and a request is raised between P and P + 1. The port
issues it at P + 1, because its own reset acts only at P + 3, and the core
side takes it and answers before it sees the register side in reset. The
port's reset drops the request, and the port issues it again at P + 4, while
the first answer is still in its response synchronizer. That answer ends the
second issue at P + 5. The second issue's answer then ends the next request
one edge after it is issued, and so on for as long as the requester raises
each request in the cycle after ``csr_ack`` falls, which the register
protocol allows. Each answer takes ``csr_rdata`` from the core side's
response register at an edge that its own response toggle has not
qualified, so a read that the core side answers later than one ``reg_clk``
cycle after the issue, such as a histogram read behind an update, returns
the data of the request before it.

``port-probe`` ran two such tests in a scratch copy of the bench on the
present RTL. The read raised just after the one-edge reset was
acknowledged 4.8 ``reg_clk`` cycles after ``csr_req`` rose, as a read is
outside a reset, and every read after it 1.9 cycles after::

    PROBE variant 0: first read 000002bc refused 0, request 1186.300 ack 1234.300 edges 4.8
    PROBE   read 003: 000002bc refused 0, edges 1.9
    PROBE   read 004: 00000000 refused 0, edges 1.9

and one histogram read in 400, each after a read of ``ID``, returned the
``ID``::

    PROBE round 269: histogram read of lane 5 answered with the ID read's data, 1.9 edges

The bench's short register resets raise their reads during the port's own
reset or after it, never in the cycle after ``reg_rst_n`` rises, so no run
meets the case. A check of it fails on the present RTL, and the mutant check
needs every run to pass with no mutant on, so it is not in the bench.

Runs
----

Each run used four jobs on a machine shared with a layout run.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - ``top-mutants-before``
     - ``signoff run signoff/pcs_monitor.toml --only mutants``
     - 27 of 30 and 20 of 20 in control logic, one other proved equivalent; survivors 5, 7 and 27; 1,017 s
   * - ``lane-mutants-before``
     - ``signoff run signoff/pcs_lane.toml --only mutants``
     - 28 of 30 and 19 of 20; survivors 18 and 28 (all) and 95 (control); 390 s
   * - ``top-bench-before``
     - ``signoff run signoff/pcs_monitor.toml --only bench``
     - 25 of 25, the runs 56 s in all
   * - ``survivor-probe``
     - the twelve runs on a copy of the RTL with mutants 7 and 27 and two prints
     - 12 of 12 runs pass; 2 raises of ``cw_valid`` in a reset's first cycle; no request accepted while busy
   * - ``port-probe``
     - two register-port tests in a copy of the bench on the present RTL
     - reads acknowledged in 1.9 ``reg_clk`` cycles after a one-edge register reset; one histogram read returns the read before it
   * - ``top-bench``
     - ``signoff run signoff/pcs_monitor.toml --only bench``
     - 25 of 25, the runs 54 s in all, ``bench_line_rate_pct`` 100; 127 s
   * - ``top-coverage``
     - ``signoff run signoff/pcs_monitor.toml --only coverage``
     - lines 99.87% (777 of 778), branches 99.05% (314 of 317); 171 s
   * - ``top-mutants``
     - ``signoff run signoff/pcs_monitor.toml --only mutants``
     - 27 of 30 and 20 of 20, one other proved equivalent; survivors 5, 7 and 27; 1,044 s
   * - ``lane-bench``
     - ``signoff run signoff/pcs_lane.toml --only bench``
     - 9 of 9, its four runs 15 s in all, ``bench_line_rate_pct`` 100; 108 s
   * - ``lane-coverage``
     - ``signoff run signoff/pcs_lane.toml --only coverage``
     - lines 100% (358), branches 100% (139); 114 s
   * - ``lane-mutants``
     - ``signoff run signoff/pcs_lane.toml --only mutants``
     - 28 of 30 and 19 of 20; survivors 18, 28 and 95; 313 s

The partition's survivors are those that ``result_timing.rst`` explains:
the read register's clock gate with its test enable inverted, the held
marker flag stuck at 1 and the result crossing's source reset held inactive.

Bench time
----------

The top's twelve runs took 56 s and 54 s together in ``top-bench-before``
and ``top-bench``. A fit of each run's time to the clock edges that it
simulates gives about 0.115 s per 1,000 ``rx_clk`` edges, counted over all
lanes, and 0.062 s per 1,000 ``core_clk`` edges. The twelve runs simulate
398,762 ``rx_clk`` edges, which make 46 s of the 56 s, and a profile of the
settings run puts 55% of its time in the partitions' own logic. A total
under 40 s needs about 40% fewer receive edges, which only fewer running
lanes or shorter traffic would give, and either drops checks of transmitted
codewords or the lanes in which the mutant check draws. The runs were left
as they are, and the total stays over the 40 s that the sign-off command
asks for.

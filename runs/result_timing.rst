Result timing, the elastic buffer's fill, mutants and the test time
====================================================================

These runs changed the testbench, the reference model, the elastic-buffer
unit bench and ``make test``. The RTL is unchanged. Runs are named
``bench-solver-7``, ``bench-mutants-7`` and ``test-time-7``.

Solver latency
--------------

The requirement gives the key-equation solver 36 cycles from a codeword's
last symbol. The bench bounded results only at 60 cycles from the top's
``phy_rx_data_N``, and the 32 or 33 cycles in the specification came from a
unit bench that the repository does not hold. The RTL gives, from the edge at
which the partition's ``rx_port`` register takes the word with the
codeword's last bit to the edge that registers the degree, 34, 35 or 36
edges, depending on where the last symbol lies in its aligned word (the
number of trim steps in the syndrome engine) and on the alignment slip. The
specification now gives that table, the result crossing's three ``core_clk``
edges and the five edges from ``cw_valid`` to ``fec_degraded``.

The sign-off's design check refuses any reference from the bench into the
design::

    FAIL  design       13 of 14 items passed, 12 s
            fail bench/inside: 56 places where the bench reaches inside the design: tb/pcs_monitor_tb.sv:149 dut.u_lane0, ...

so the bench times each result at the top's ``fec_degraded`` port and
counts the fixed stages of the specification on both sides: one
``rx_capture`` edge in front of the partition, and the crossing and the SER
path behind it. The workload sets one-codeword SER windows with thresholds
of 1 and 0 and puts errors in the odd codewords only, so every result moves
the flag, and the flag must equal the model's at every ``core_clk`` edge.
Lane 0's aligned words are taken at bit 0 of the window, so every row of the
table is met. The workload's summary line::

    results timed at fec_degraded: 67, 161 and 151 with the degree 34, 35 and 36 rx_clk edges after the codeword's last word

In ``bench-solver-7`` a copy of the RTL under the build folder had one more
register stage at the solver's result. The bench before this change passed
it (``SIGNOFF PARTIAL``, bench 25 of 25). The new bench fails it::

    FAIL  bench        23 of 25 items passed, 55 s
            fail run/test=workload: BENCH FAIL, after: ERROR 2556.056 ns: lane 1: fec_degraded is 0, the model's flag after 2 results is 1 (the last of them has degree 4, registered 34 rx_clk edges after its last word)
            fail run/test=errors: BENCH FAIL

Elastic-buffer fill
-------------------

The specification counts the fill at a read without the word read, which
gives D/2 at the first read in a zero-delay simulation. The unit bench
counted the word read, so it saw D/2 + 1 and accepted D/2 or D/2 + 1 at
every phase::

    first-read fill 3 at 0 phases and 4 at 24 phases

It now counts as the specification does, expects D/2 (D/2 + 1 only where a
write falls within its synchronizer's 50 ps window) and holds every later
read in steady state to the first read's fill::

    first-read fill 3 at 24 phases and 4 at 0 phases

The model gained a cycle model of the read side, whose tests give D/2 at 40
phases for every depth from 6 to 12 and D/2 + 1 with a late capture. The top
bench checks the same fill at every transmitted word of the workload and
errors runs, from the write edge of the specification and the six-register
path to ``phy_tx_data`` (``elastic-buffer fill 3 at 21094 reads`` in the
workload). A copy of the RTL that starts reading one word later fails both
benches.

Mutants
-------

``bench-mutants-7`` ran ``signoff run signoff/pcs_lane.toml --only
lock,design,bench,mutants -j 2`` and the same for ``pcs_monitor.toml``. The
draw is the same as in the earlier runs, since the RTL did not change.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - caught, all modules
     - caught, control logic
   * - top
     - at 59e68f7
     - 26 of 30
     - 19 of 20
   * - top
     - at 1b655f9
     - 27 of 30
     - 20 of 20
   * - partition
     - at ff71f2b
     - 27 of 30
     - 16 of 20
   * - partition
     - at 1b655f9
     - 28 of 30
     - 17 of 20

The checks that caught survivors:

- lane 6's result registers and watchdog kept out of the core reset: the
  ``rx_clk_stop`` run now resets the core side while lane 6's clock is
  stopped and its watchdog has run past 1024 cycles, and the lane must be
  reported locked until the restarted count expires;
- the solver's length update without its rule 2L <= r: the model now picks
  sweep patterns whose length depends on that rule (random patterns reach it
  in about one codeword in 80), and the partition's bench runs the sweep;
- the settings load inverted or held at 1, at both levels: the ``lock_loss``
  run writes lane 6's ``LOCK_MISSES`` so that the load toggle moves within
  the two ``rx_clk`` cycles before a missed marker is checked, and the lane
  must keep its lock.

Those that survive, and why:

- the 64-bit incrementer's top carry level stuck at 1 (top): it shows only
  when the low 32 bits of a counter are all ones, which takes 2^32 results;
- the register block's busy flag held at 0 (top): a second request toggle
  cannot arrive while a request executes, because the register side waits
  for the response before it raises another;
- lane 4's ``cw_valid`` without its reset (top): it can only show a result
  in the partition's first reset cycle, which the top's result register,
  reset one edge later, drops;
- the read register's clock gate with its test enable inverted (partition):
  only words whose valid bit is 0 change, and those leave as fill;
- the held marker flag stuck at 1 (two, partition): ``cw_marker`` is
  unconnected at the top, and the bench may not reach the partition's ports;
- the result crossing's source reset held inactive (partition): the core
  side sees the receive reset before the extra toggle and drops it.

Test time
---------

``make -k test NUM_CORES=2 JOBS=2`` on an empty build folder. The later runs
were fresh clones, pinned to two cores with ``taskset``, because its flow
checks run two at a time:

.. list-table::
   :header-rows: 1

   * - commit
     - wall time
     - function checks
     - unit bench, model tests, flow checks
   * - 59e68f7
     - 1,877 s
     - 1,456 s (mutants)
     - 420 s, one after another
   * - 60cb300
     - 1,626 s
     - 1,313 s (mutants)
     - about 300 s, two at a time
   * - 07e6758
     - 1,624 s
     - 1,284 s (mutants)
     - about 300 s, two at a time

With the bench at 1b655f9 the top's mutant check took 1,207 s in
``bench-mutants-7``, against 1,363 s with the bench at 47ba61a, since fewer
mutants survive.

The function checks are most of the time, and most of them is the sign-off
command's proof of each mutant, which runs into its 20 s limit on the top
for nearly every mutant whatever the bench does. The bench runs themselves
take about 15 s in all, so shorter runs would save little. Every surviving
mutant adds about a minute of proof and a full pass of the runs, so the
survivors caught above shorten the mutant check as well. The 20-minute aim
is not reached on two cores.

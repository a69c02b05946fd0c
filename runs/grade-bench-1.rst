=========================================
Grade bench 1: B0's bench at 1 GHz core
=========================================

The 1 GHz grade is B0's RTL and testbench unchanged, run with ``core_clk`` at 1000 ps and ``mc_clk`` at 1250 ps.
We ran every run of ``make b0-sim`` at both speeds on 1f917e7, with the Verilator model built once (Verilator
5.046, ``THREADS=4``). The new target ``b0-sim-1ghz`` runs the same binary with ``+period_ns=1.0
+mc_period_ns=1.25`` and keeps its logs in ``build/b0/tb-1ghz/logs``, apart from the 900 MHz logs. The existing
targets are unchanged (``make -n b0-sim`` prints the same commands before and after the change)::

  make THREADS=4 b0-sim          # 15 min 46 s with the build
  make THREADS=4 b0-sim-1ghz     # 21 s

Results
=======

Every run passed at both speeds, with ``BENCH PASS`` and no ``%Error`` or assertion message in its log.

.. list-table::
   :header-rows: 1

   * - run
     - 1111 / 1250 ps
     - 1000 / 1250 ps
   * - ``test=workload:seed=1``
     - pass
     - pass
   * - ``test=latency:seed=2``
     - pass
     - pass
   * - ``test=chains:seed=3``
     - pass
     - pass
   * - ``test=out_of_order:seed=4``
     - pass
     - pass
   * - ``test=full_slice:seed=5``
     - pass
     - pass
   * - ``test=forward:seed=6``
     - pass
     - pass
   * - ``test=snoop_orders:seed=7``
     - pass
     - pass
   * - ``test=core_reset:seed=8``
     - pass
     - pass
   * - ``test=mc_reset:seed=9``
     - pass
     - pass
   * - ``test=config:seed=10``
     - pass
     - pass
   * - ``test=random:seed=11``
     - pass
     - pass
   * - ``test=entries:seed=12``
     - pass
     - pass

The figures:

.. list-table::
   :header-rows: 1

   * - figure (run)
     - 1111 / 1250 ps
     - 1000 / 1250 ps
   * - ``mc_cycles_per_read`` (workload)
     - 2.000
     - 2.000
   * - ``core_cycles_per_request`` (workload)
     - 1.000
     - 1.000
   * - ``cancel_candidates`` / ``cancels_sent`` / ``cancels_effective`` (workload)
     - 128 / 128 / 128
     - 128 / 128 / 128
   * - ``spec_read_core_cycles`` (latency)
     - 7
     - 7
   * - smallest request to ``mcreq_valid`` (latency)
     - 9.172 ns
     - 8.712 ns
   * - uncontended reads with the crossing write at core edge 7 (latency)
     - 40 of 40
     - 40 of 40
   * - CANCELs accepted / answered CANCELLED / dirty snoops (config)
     - 524 / 355 / 747
     - 544 / 362 / 765

The grade therefore still takes one request per core cycle, sustains one line per two MC cycles, and puts the
speculative read into the request crossing at core edge 7. From the 1 GHz latency log::

  crossing depth assumed: 3 mc_clk edges, smallest request-to-mcreq_valid time 8.712 ns
  FIGURE spec_read_core_cycles 7
  uncontended reads checked for latency: 40, with the crossing write at the 7th core edge: 40

Crossings
=========

B0's patch leaves the crossings of the top as A0 has them. It changes only the error count in
``ha_answer_steer``. Every pointer and handshake level crosses through ``ha_sync`` (two flops), and each reset
through its own ``ha_reset_sync``.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - depth
     - what stops the writer
   * - request FIFO (``u_request_crossing``, 42 bits)
     - core to mc
     - 8 words
     - ``write_full`` masks every arbiter candidate, the per-slice queues (4 entries) then return no credit and
       the issue picker waits for an MC request credit
   * - answer-record FIFO (``u_record_crossing``, tag and status)
     - mc to core
     - 8 words
     - nothing, because ``mcrd_`` has no ready, so the reader must keep up
   * - read-data buffer (64 slots by tag)
     - mc to core
     - 64 lines
     - a slot is allocated at issue and the MC answers each tag once, so no write lands on a busy slot. The
       data is written at the same ``mc_clk`` edge as the record and read only after the record has crossed
   * - write-data buffer (8 lines a slice) and freed-line counts
     - core to mc, counts back
     - 32 lines, 4-bit Gray counts
     - each slice spends one of its 8 line credits a line, and a credit returns only after the line's last
       beat has left on ``mcwd_``
   * - reset handshake (``core_request``; ``mc_ack``, ``mc_ready``)
     - both
     - levels
     - nothing to overflow (levels without storage), and the MC side's idle code counts only after three
       equal samples
   * - ``core_rst_n``, ``mc_rst_n``
     - pin to domain
     - levels
     - asserted asynchronously, released on the second edge of its own clock

Normal operation, with both domains running:

- The request FIFO is the one whose writer is faster at the grade. The arbiter can write one word per core cycle
  (1.0 ns) and the MC side reads one per 1.25 ns, so the FIFO can fill under backpressure on ``mcreq_``
  (not measured).
  The write is taken only when ``write_full`` is low, so it cannot overflow. The DRAM needs one ``READ`` per two
  MC cycles, half of what the MC side drains.
- The answer-record FIFO cannot fill while ``core_clk`` is the faster clock. The MC side writes at most one record
  per ``mc_clk`` cycle (a one-beat ``ERROR`` or ``CANCELLED`` answer), and one per two cycles for data. The core
  side reads a record in every cycle in which one is visible, and the slices take answer records without a
  credit. At 1000 ps, records are at least 1.25 core cycles apart, so each becomes visible at its own core edge
  and no backlog forms. A record written at ``mc_clk`` edge W is read at the third core edge after W (3.0 ns),
  and the writer sees the freed word at the write on the third ``mc_clk`` edge after that, by W + 6.75 ns, that
  is by edge W + 5. The writer therefore sees at most 4 words in use before any write, against the 8 at which
  ``write_full`` rises. If each synchronizer takes one cycle more, the bound is 6 words. At 1111 ps the same count
  gives edge W + 5 and 4 words. Once ``core_clk`` is slower than ``mc_clk``, a run of one-beat answers gains on
  the reader and can fill it, which is why the interface requires ``core_clk`` to be no slower than ``mc_clk``.
- The freed-line counts differ from the core side's count by at most 8 (the credits of one slice), within the
  16 values of a 4-bit Gray count. The core side takes one freed line per cycle for each slice, and the MC side
  frees at most one line per two ``mc_clk`` cycles. The MC side's queue of accepted ``WRITE`` lines holds 32,
  one per buffer line.
- In a reset of either domain, the MC side stops writing records when it sees ``core_request`` low, and both sides
  of every crossing are cleared by the handshake before the next run. The ``core_reset`` and ``mc_reset`` runs
  exercise this at 1 GHz.

The bench prints no occupancy figure and we added none. The evidence is the RTL's own assertions, compiled into
the Verilator model (their failure messages are in its C++): ``record_room`` in ``eider_ha`` (a record written
while the record FIFO is full), ``no_overflow`` on each MC request queue of the arbiter, and ``no_overflow`` and
``no_underflow`` on every ``ha_fifo``. None fired in the 24 runs above.

To see that ``record_room`` can fire, we ran the same binary at slower core clocks, outside the table above. The
``config`` run (seed 10), in which held answers are released together, passed at 1.111, 1.25, 1.3, 1.5, 1.75, 2.0
and 2.5 ns and stopped on the assertion at 3.0, 4.0 and 10.0 ns::

  [13636000] %Error: eider_ha.sv:535: Assertion failed in eider_ha_tb.dut.record_room: 'assert' failed.

``out_of_order``, ``random`` and ``workload`` passed at 2.5, 4.0 and 10.0 ns (the first two also at 25 ns), and
``mc_reset`` at 4.0 and 10.0 ns, most likely because their answers follow reads that leave at least one core
cycle apart. At 25 ns ``config`` and ``mc_reset``
failed with 5 mismatches against the reference model. We did not look into that, since it is far outside the
interface's clock rule.

Not checked
===========

- Metastability is not simulated. The bound of 6 words for a late synchronizer stage comes from the count above
  and not from a run.
- In the few ``mc_clk`` cycles after a core reset asserts, the record FIFO's read pointer returns to 0 while the
  MC side may still complete an answer that will be discarded. This window was argued and run only through the
  ``core_reset`` run, without a late synchronizer stage.
- The four-state simulator, mutants, coverage and the sign-off's bench check were not run at 1000 ps. The
  sign-off adds ``+period_ns`` from the first clock of the design file, so this needs configurations of the grade
  with ``core_clk`` at 1.0 ns.
- The crossings' maximum delays were not derived again for 1000 ps here. The functional constraints bound the
  record FIFO's words and the reset pins at 1,111 ps and the synchronizer inputs at 1,000 ps.

The grade's configurations and constraints came later (commit be42381). They run the same bench through the
sign-off at ``+period_ns=1.0``, and the grade's constraints bound the synchronizer inputs at 900 ps, the record
FIFO's words and the reset pins at 1,000 ps (Eider-HA plan, section The 1 GHz grade). Record release-1-2 gives the
sign-off's bench, coverage, mutant and gate-level results of the grade.

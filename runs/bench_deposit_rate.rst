=====================================
Deposit rate: dispatch gated by idle
=====================================

The first run of the top-level bench passed every check but measured a deposit rate far below the specification's
one event per cycle:

.. code-block:: text

   figures: bench_frame_cycles=24697 bench_event_stall_cycles=8973 bench_deposit_rate_pct=37.49
            bench_deposit_rate_grouped_pct=31.16 bench_deposit_rate_random_pct=37.04

A probe of the top's pipeline showed credits available on all four links while ``dispatch_en`` was high for 6
cycles and low for 14. The frame controller enabled dispatch only while all four partitions reported
``ctl_idle``, and a partition drops idle as soon as it holds a bin, so every burst closed the window until the
partition had drained.

Fix (commit 2f8a547): dispatch opens once all partitions report idle after reset or after a pass's bank clear,
and closes at the frame marker. Idle now gates only the opening of the window.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - deposit_rate_pct
     - 37.49
     - 99.99
   * - deposit_rate_grouped_pct (runs of 16)
     - 31.16
     - 100.01
   * - deposit_rate_random_pct
     - 37.04
     - 100.01
   * - event_stall_cycles (workload)
     - 8,973
     - 0
   * - frame_cycles
     - 24,697
     - 24,646

The rates are measured between ``evt_clk`` edges, so they carry about 0.02% of jitter and can read above 100.

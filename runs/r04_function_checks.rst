R04 Bench, coverage and mutants under the sign-off command
==========================================================

``make ci`` on a fresh clone of commit f4a6d85, with the machine shared by
layout runs, so the times are longer than on a quiet machine. The sign-off
command's function groups printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        15 of 15 items passed, 77 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 379 s
    PASS  goals        3 of 3 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_requests_per_cycle``
     - 8.000 (limit at least 8.0)
   * - ``bench_max_idle_latency_cycles``
     - 8 (limit at most 10)
   * - ``bench_max_throttle_cycles``
     - 3 (limit at most 8)
   * - lines and branches covered
     - 100% and 100% (99.6% and 99.4% before the saturation run)
   * - mutants caught
     - 30 of 30, and 20 of 20 in control logic

The first mutant run, on commit 7752d94 with ten bench runs, left one
survivor: a monitor counter's saturation stuck off, so that the counter
wraps at 65,536. No run reached a counter's limit. The saturation run now
drives 65,538 cycles of reports in one long window, saturates five counters
and two miss totals and reads every snapshot back, and it catches that
mutant. Only five of the 128 counters reach their limit in it, so the same
mutant drawn on another counter would survive.

The rest of the CI run passed: the flow through placement, the guards (14 of
14 cases), the floorplan check, the scan shift through 16 of 16 chains, the
reset X check (0 of 82 control outputs unknown), the Vt mix, the three bad
cases of the own checks, the early constraint check on the placed DEF and
the equivalence proof. The run ended "10 passed, 0 failed" after 21 minutes.

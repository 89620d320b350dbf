CI dry run with coverage
========================

CI's function step at 1.485 GHz runs sign-off's coverage check beside lock,
design, bench and mutants, since the requirements ask for coverage in CI from
RTL freeze on. Before this the bar of 90% of lines and branches was judged
only by the full ``make signoff``.

A dry run of ``.ci/run`` from a fresh clone of ``83a0084`` with an empty home
folder and eight threads, on a machine otherwise idle, passed 19 of 19 steps
in 21 minutes 28 seconds (1,288 s). Lines from its log::

    PASS signoff_function (306 s)
    PASS signoff_function_1600 (30 s)
    PASS flow (279 s)
    PASS signoff_early (198 s)
    PASS signoff_early_1600 (196 s)
    PASS equivalence (74 s)
    19 passed, 0 failed; build/ holds 4.7G, 115G free

and from the function step's sign-off report::

    PASS  coverage     3 of 3 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 304 s

The flow rebuilt the release 1.5 layout byte for byte (``6_final.def``
c42d0af1…, ``6_final.v`` c13c1ec7…).

.. list-table::
   :header-rows: 1

   * - Dry run
     - Steps
     - Function step at 1.485 GHz
     - Flow
     - Whole run
   * - ``bfa337a``, without coverage
     - 19 of 19
     - 7 min 8 s with the 1.6 GHz step
     - 7 min 25 s
     - 29 min 38 s
   * - ``83a0084``, with coverage
     - 19 of 19
     - 5 min 6 s (1.6 GHz step 30 s)
     - 4 min 39 s
     - 21 min 28 s

The two runs were made on different machines, and the flow alone took 2 min
46 s less on the second, so the shorter whole run is mostly the machine's and
not a saving in CI. Coverage itself took 39 s. With four threads beside a
sign-off run, CI with coverage has not been timed.

# CI run time

`.ci/run` took 75 minutes from a clean clone when it ran its stages one after the other, and
most of that went to the planted faults. Each RTL fault row rebuilt the reference model, ran both
unit testbenches, rebuilt the top-level testbench and ran all eight CI cases to their ends,
although every case had already failed about 2.4 ms into simulated time.

`make ci` now runs its stages side by side, each into `build/ci/<stage>.log`, and ends with
`ci: N passed, N failed`. The planted-fault rows run two at a time with the clean build's
reference model. A row's top-level testbench stops every case at the first failure of a case
that is not a known failure. A unit testbench is skipped for a row when the clean build's
Verilator dependency list does not name the faulty file. A compiler cache was tried and gave
nothing, because the precompiled header of every Verilator object holds the root module, which
changes with any fault.

Both runs were made from a clean clone of commit d38e430 (the second with the new Makefile and
scripts), with `.ci/run` pinned to 4 cores by `taskset` while other jobs loaded the machine.

| stage | one after the other (s) | side by side (s) |
|---|---|---|
| lint | 9 | 18 |
| constraints-check | 3 | 9 |
| script-tests | | 15 |
| model-test | 22 | 140 |
| prims-test | 149 | 329 |
| unit-test | 300 | 481 |
| tb | 1120 | 1216 |
| synth | 326 | 731 |
| pack | 12 | 23 |
| faults | 2580 | 866 |
| whole run | 4521 | 1356 |

```
fault 1: unit-rx: skipped, rtl/busy_throttle.sv is not among its 22 inputs in .../unit_rx/obj/Vrx_unit_tb__ver.d
fault 1:   == stop: stalls failed unexpectedly (FAIL at 2376.6912 us: trigger lost: ...)
fault 2:   == stop: stalls failed unexpectedly (FAIL at 2383.6440 us: scenario: LINK_ENABLE write)
fault 3: caught by constraints-check
ci: 10 passed, 0 failed
User time (seconds): 5006.34    Percent of CPU this job got: 374%    Elapsed: 22:36.11
```

The side-by-side run used 85 core-minutes, so 4 cores cannot bring it under 21 minutes. The
eight CI cases of the top-level testbench alone take about 46 core-minutes. The 20 minutes aimed
at would need a fifth core, which was not measured.

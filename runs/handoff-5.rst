handoff-5
=========

``make handoff``, ``make handoff-negative``, ``make power-report`` and ``make power-report-negative`` in the clean
clone of release-1.2 (commit a1d9c23), after its ``make signoff``, on the ECO lane and release 1.1's top. All four
passed in 477 s.

- Abstracts: the lane's LEF against the ECO lane's GDS (532 signal and 2 supply pins), the top's against the
  merged GDS (800 and 2), both passed.
- Scan: 6,831 lane flops on 16 chains (release 1.1 6,779), the top's 4,303 own flops on chains 64 to 71, 72 top
  chains traced, 275 to 589 flops long.
- SPEF: each level's hand-off SPEF equals sign-off's (0.00% in total capacitance and resistance).
- Liberty, model minus flat slack at the ports: the top within -1.2 to 0.0 ps but trim_data (down to -40.0 ps at
  SS); the lane's hand-off models and its views -1.7 to +1.0 ps at SS, -1.3 to +0.9 at TT, -1.2 to +0.9 at FF.
- Modes: largest func against shift difference 0.49 / 0.22 / 0.17 ps at the top and 0.06 / 0.11 / 0.09 ps in the
  lane (SS / TT / FF).
- The top's mean register latencies from the clock pin are those of handoff-4 (clk_smp 235.5 / 280.3 ps at SS).
- Every bad input of ``make handoff-negative`` was refused ("every hand-off check refused its bad input"): among
  them a LEF pin off its GDS shape, a cut scan chain, the router's own SPEF of the lane (+10.67% capacitance), a
  lane model read against the other corner, Liberty pins against the wrong LEF, a raised setup arc between the
  modes and a missing GDS. ``make power-report-negative`` refused a lane run with no power figures.

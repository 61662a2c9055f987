# tx delay sweep over one tx_eclk period

The unknown delay of the tx clock path was swept over one tx_eclk period
(4.159 ns) in 16 steps of 260 ps with the release set's `sweep-00` to
`sweep-15` cases (`tests/cases/tb/release.txt`), each with its own seed and a
tx divider that starts on the first or the second tx_eclk edge in turn. The
RTL was that of commit d3eca18, and the 16 cases ran four at a time with
`bash tb/run.sh --set` over a list holding just those lines.

Every point passed, and the pin latency stayed within one value of L:

    == tx delay sweep: 16 of 16 points, pin latency 183291.7 to 183814.9 ps (88.154 to 88.406 UI), spread 523.2 ps

| case | PLL_TX static phase, divider start edge | L on all 16 links | spread across links (ps) | result |
|---|---|---|---|---|
| sweep-00 | 0 ps, edge 1 | 88.234 to 88.324 UI | 187 | PASS |
| sweep-01 | 260 ps, edge 2 | 88.225 to 88.309 UI | 172 | PASS |
| sweep-02 | 520 ps, edge 1 | 88.172 to 88.260 UI | 181 | PASS |
| sweep-03 | 780 ps, edge 2 | 88.183 to 88.272 UI | 185 | PASS |
| sweep-04 | 1040 ps, edge 1 | 88.230 to 88.325 UI | 197 | PASS |
| sweep-05 | 1299 ps, edge 2 | 88.251 to 88.325 UI | 153 | PASS |
| sweep-06 | 1559 ps, edge 1 | 88.188 to 88.282 UI | 193 | PASS |
| sweep-07 | 1819 ps, edge 2 | 88.269 to 88.349 UI | 166 | PASS |
| sweep-08 | 2079 ps, edge 1 | 88.154 to 88.248 UI | 193 | PASS |
| sweep-09 | 2339 ps, edge 2 | 88.314 to 88.406 UI | 189 | PASS |
| sweep-10 | 2599 ps, edge 1 | 88.188 to 88.284 UI | 197 | PASS |
| sweep-11 | 2859 ps, edge 2 | 88.299 to 88.390 UI | 189 | PASS |
| sweep-12 | 3118 ps, edge 1 | 88.271 to 88.353 UI | 170 | PASS |
| sweep-13 | 3378 ps, edge 2 | 88.188 to 88.281 UI | 192 | PASS |
| sweep-14 | 3638 ps, edge 1 | 88.266 to 88.352 UI | 176 | PASS |
| sweep-15 | 3898 ps, edge 2 | 88.182 to 88.258 UI | 158 | PASS |

A change of one tx_clk cycle would move L by 4 UI and a change of divider edge
by 2 UI, so the variation of 0.25 UI is below any change of cycle or edge. Its
cause within the UI was not traced.
Not run here: the two bridge-delay points of the release set and a sweep with
drifting clocks.

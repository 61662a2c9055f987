# Clock loss at every position of the BX

The recovered clock was stopped at each of the 24 half-UI positions of the BX,
six losses in each of the release set's cases `clock-loss-0` to
`clock-loss-3`, with user codes forced into the last three BX before each loss
and into the BX that the loss cuts. The RTL was that of commit 5ba100c.

The first attempt stopped every case in its sixth loss on the testbench's
wall-clock limit of 1,200 s, because the machine was loaded with other runs
(five losses each had passed). The rerun gave the cases `timeout_s=2700`:

    bash tb/run.sh --set <the four lines> --jobs 4 -- timeout_s=2700

In every loss the testbench saw HOLDOVER_COUNT advance, busy upstream, the
holdover and busy LEDs, and TIMING messages on every link during holdover. L
came back to the same value after every return, and the checker reported no
failure. Of the marked codes, the one three BX before the loss was delivered at
L in 22 of 24 losses, the ones two BX and one BX before were never delivered,
and the one in the cut BX never left whole (one loss cut BX 0, which the
testbench does not mark). The testbench allows a code inside the loss window to be
missing, but not to leave late or with a wrong index.

| marked code | delivered at L | not delivered | cut, not sent |
|---|---|---|---|
| 3 BX before the loss | 22 | 2 | 0 |
| 2 BX before | 0 | 24 | 0 |
| 1 BX before | 0 | 24 | 0 |
| the cut BX | 0 | 0 | 23 |

| case | seed | positions | L overall on all 16 links | spread across links | result |
|---|---|---|---|---|---|
| clock-loss-0 | 307 | 0, 4, 8, 12, 16, 20 | 88.203 to 88.297 UI | 192 ps | PASS |
| clock-loss-1 | 308 | 1, 5, 9, 13, 17, 21 | 88.183 to 88.273 UI | 184 ps | PASS |
| clock-loss-2 | 309 | 2, 6, 10, 14, 18, 22 | 88.299 to 88.388 UI | 182 ps | PASS |
| clock-loss-3 | 310 | 3, 7, 11, 15, 19, 23 | 88.280 to 88.374 UI | 194 ps | PASS |

The testbench's wall-clock limit of 1,200 s is too short for these cases on a
loaded machine, so the release set must give them a longer one.

# Link drain before every stop

A tx soft reset and a ctrl soft reset stopped the links at once, and so did
holdover entry and exit. The frame in flight was cut, and since about 81% of
12-bit words lie within one bit of a valid frame, the front-end models
corrected the cut frame into a valid one with a false trigger index:

    FAIL at 2518.5877 us: wrong trigger index: orbit 1175 bunch 134: index 5 on 0xffff, expected 3 (sent code 0x0004); sent -4 BX from the frame matched at L
    FAIL at 3450.7428 us: wrong trigger index: orbit 1240 bunch 54: index 14 on 0xffff, expected 8 (sent code 0x0080); not sent within 4 BX

The same happened at holdover entry or exit on clock-loss seeds 205, 305 and
405.

The sequencer now passes through a DRAIN state of 16 ctrl_clk cycles (320 ns)
before it holds the tx domain in reset, stops tx_eclk or resets PLL_TX, and a
tx or ctrl soft reset waits for the same drain. During the drain the bunch
strobe into the link block is gated, so no frame starts and the frame in flight
leaves whole. The drain request crosses into tx_clk through two flops that the
tx reset sets to drained. Register accesses that start during the drain wait as
they do during the reset.

## Result

The top-level testbench was run on commit d38e430 with the drain change
(sequencer, register bank, top level), five cases side by side.

| case | before | after |
|---|---|---|
| resets (seed 104) | FAIL, false trigger index after the tx and the ctrl reset | PASS, L 88.195 to 88.284 UI, spread 183 ps |
| clock-loss (seed 105) | PASS | PASS, L 88.162 to 88.243 UI |
| clock-loss, seed 205 | FAIL at holdover entry or exit | PASS, L 88.181 to 88.394 UI |
| clock-loss, seed 305 | FAIL | PASS, L 88.175 to 88.386 UI |
| clock-loss, seed 405 | FAIL | PASS, L 88.163 to 88.257 UI |

Not checked here: a hard reset (`reset_n` or PLL_LOCAL unlock) still stops the
links at once, as the specification states, and no check yet looks at the line
itself for a cut frame; the failures above came from the front-end decoders.

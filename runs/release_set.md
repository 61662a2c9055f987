# Release set on 4cecd43

`bash tb/run.sh --set release --jobs 9` ran every case of
`tests/cases/tb/release.txt` on commit 4cecd43, on a machine that four
place-and-route runs, a CI run and a coverage run also loaded. The table is
made from the runner's summary lines and each case's `latency overall` lines.
62 of 64 cases passed (69 of 71 scenarios, counting the steps of the sequence
and protocol cases).

The two failures are older than the mends of runs/card_faults.md:

- `resets-all` asks the resets scenario for an eth domain reset, which it
  cannot make (`scenario: no way to reset or watch the eth domain alone`),
  after its rx, tx and ctrl resets had passed with one L. The eth_rx and
  eth_tx resets are run by the `eth_resets` step of the CI case `ethernet`.
- `return-links-long` reaches RUN at 1,676 us but reads busy at every check
  of its bring-up until the 4,000 us limit (status_led 0x5), with 600
  front-end busy bursts from 10 us on. It fails the same way on d5ea127. The
  cause was not analysed.

On the first run, of ddf5593, `clock-glitch-late-reset`,
`clock-glitch-monitor-falling` and `clock-glitch-monitor-late` also failed
on spurious triggers after a 200 ns loss in RUN, and `protocol-ctrl` on link
watch reads refused during its own ctrl reset and clock loss; commit 4cecd43
mends both (runs/card_faults.md).

| case | result | time | L (UI) |
|---|---|---|---|
| `steady-full` | PASS | 179 s | 88.246 to 88.342 |
| `short-orbit-544` | PASS | 367 s | 88.135 to 88.221 |
| `short-orbit-548` | PASS | 212 s | 88.212 to 88.308 |
| `stalls-disabled-links` | PASS | 351 s | 88.256 to 88.347 |
| `onu-offset` | PASS | 368 s | 88.206 to 88.277 |
| `steady-drift` | PASS | 836 s | 88.160 to 88.263 |
| `stalls-long` | PASS | 855 s | 88.245 to 88.321 |
| `errors-long` | PASS | 476 s | 88.255 to 88.347 |
| `resets-all` | FAIL | 236 s | 88.279 to 88.365 |
| `resets-repeat` | PASS | 459 s | 88.133 to 88.347 |
| `resets-rx-monitor` | PASS | 157 s | 88.307 to 88.399 |
| `resets-rx-monitor-late` | PASS | 129 s | 88.232 to 88.324 |
| `resets-rx-monitor-falling` | PASS | 105 s | 88.168 to 88.260 |
| `resets-scan-count` | PASS | 108 s | 88.142 to 88.234 |
| `clock-loss-0` | PASS | 1242 s | 88.203 to 88.297 |
| `clock-loss-1` | PASS | 1168 s | 88.183 to 88.273 |
| `clock-loss-2` | PASS | 1246 s | 88.299 to 88.387 |
| `clock-loss-3` | PASS | 1088 s | 88.280 to 88.374 |
| `clock-loss-full` | PASS | 568 s | 88.179 to 88.388 |
| `clock-glitch-cal` | PASS | 412 s | 88.290 to 88.386 |
| `clock-glitch-repeat` | PASS | 350 s | 88.288 to 88.382 |
| `clock-glitch-late-reset` | PASS | 299 s | 88.260 to 88.347 |
| `clock-glitch-monitor` | PASS | 600 s | 88.183 to 88.393 |
| `clock-glitch-monitor-falling` | PASS | 531 s | 88.176 to 88.263 |
| `clock-glitch-monitor-late` | PASS | 613 s | 88.154 to 88.234 |
| `sweep-00` | PASS | 146 s | 88.234 to 88.324 |
| `sweep-01` | PASS | 124 s | 88.100 to 88.184 |
| `sweep-02` | PASS | 111 s | 88.172 to 88.260 |
| `sweep-03` | PASS | 101 s | 88.183 to 88.272 |
| `sweep-04` | PASS | 111 s | 88.230 to 88.325 |
| `sweep-05` | PASS | 123 s | 88.251 to 88.325 |
| `sweep-06` | PASS | 123 s | 88.188 to 88.282 |
| `sweep-07` | PASS | 101 s | 88.269 to 88.349 |
| `sweep-08` | PASS | 98 s | 88.154 to 88.248 |
| `sweep-09` | PASS | 129 s | 88.314 to 88.406 |
| `sweep-10` | PASS | 101 s | 88.188 to 88.284 |
| `sweep-11` | PASS | 140 s | 88.299 to 88.390 |
| `sweep-12` | PASS | 139 s | 88.271 to 88.353 |
| `sweep-13` | PASS | 101 s | 88.188 to 88.281 |
| `sweep-14` | PASS | 121 s | 88.266 to 88.352 |
| `sweep-15` | PASS | 124 s | 88.182 to 88.258 |
| `sweep-bridge-0` | PASS | 109 s | 88.171 to 88.260 |
| `sweep-bridge-1` | PASS | 101 s | 88.192 to 88.275 |
| `return-links-long` | FAIL | 291 s | 88.154 to 88.240 |
| `timing-long` | PASS | 299 s | 88.219 to 88.305 |
| `downlink-loss-long` | PASS | 230 s | 88.202 to 88.264 |
| `sequence-slow-links` | PASS | 298 s | 88.224 to 88.330 |
| `field-load-erase-1` | PASS | 200 s | 88.157 to 88.244 |
| `field-load-erase-2` | PASS | 217 s | 88.189 to 88.261 |
| `field-load-program-1` | PASS | 300 s | 88.165 to 88.257 |
| `field-load-program-2` | PASS | 302 s | 88.220 to 88.308 |
| `field-load-bit-error` | PASS | 348 s | 88.171 to 88.266 |
| `field-load-ctrl-reset` | PASS | 248 s | 88.289 to 88.372 |
| `field-load-ctrl-reset-busy` | PASS | 506 s | 88.185 to 88.271 |
| `field-load-traffic` | PASS | 322 s | 88.125 to 88.212 |
| `protocol-ctrl` | PASS | 355 s | 88.171 to 88.266 |
| `saturation` | PASS | 1109 s | 88.133 to 88.220 |
| `flood-link0` | PASS | 774 s | 88.133 to 88.206 |
| `eth-stall` | PASS | 150 s | 88.165 to 88.257 |
| `access-resets` | PASS | 457 s | 88.274 to 88.362 |
| `field-load-ethernet` | PASS | 299 s | 88.192 to 88.282 |
| `link-start-544` | PASS | 312 s | 88.199 to 88.285 |
| `link-start-3564` | PASS | 316 s | 88.230 to 88.316 |
| `eth-header-cuts` | PASS | 9 s |  |

L over all: 88.100 to 88.406 UI, worst spread 201.8 ps, 64 of 64 cases

## Run on 30e22cc

`bash tb/run.sh --set release --jobs 8` ran on commit 30e22cc (the return
channel and reset-copy change, runs/pnr-9) beside four place-and-route runs
and a coverage run: 64 of 66 cases passed (71 of 73 scenarios), L 88.100 to
88.406 UI over the 65 `latency overall` lines, at most 201.8 ps across links.
`resets-all` and `return-links-long` failed as on 4cecd43. The new cases
`return-flood-long` (15,423 of 15,423 BUFFER records summarized, worst round
trip 6.13 us) and `return-flood-all` (every link flooding, 576 reads OK, worst
round trip 11.52 us, RECORD_DROP_COUNT and LINK_ERROR_COUNT 0) passed, as did
`eth-stall`, `saturation` and `flood-link0`.

<!-- Written by scripts/coverage_report.py from `make coverage` on commit 4cecd43 (TB_JOBS=2); copied here unchanged below this line. -->
# Line coverage of the RTL, top-level testbench CI set

Cases merged: sequence, stalls, short-orbit, resets, clock-loss, sweep-0, sweep-1, sequence-slow, field-load, field-load-power, ethernet, protocol-a, protocol-b, resets-scan-count, eth-header-cuts.

Verilator's line coverage places a point on every procedural block and on every branch of an if or case, and each point names the statement lines it stands for. A line counts when at least one point stands for it, and it is reached when every such point has a count of one or more. Continuous assignments, instances and declarations carry no point and are not counted.

| file | lines | reached | not reached | coverage |
|---|---|---|---|---|
| rtl/async_fifo.sv | 24 | 24 | 0 | 100.0% |
| rtl/bc_clk_align.sv | 88 | 83 | 5 | 94.3% |
| rtl/busy_throttle.sv | 43 | 43 | 0 | 100.0% |
| rtl/crossing.sv | 265 | 259 | 6 | 97.7% |
| rtl/divider_detect.sv | 25 | 25 | 0 | 100.0% |
| rtl/eth_bus_bridge.sv | 67 | 66 | 1 | 98.5% |
| rtl/eth_ip.sv | 522 | 503 | 19 | 96.4% |
| rtl/eth_mac.sv | 306 | 294 | 12 | 96.1% |
| rtl/eth_regs.sv | 127 | 122 | 5 | 96.1% |
| rtl/eth_rgmii.sv | 9 | 9 | 0 | 100.0% |
| rtl/eth_unit.sv | 15 | 15 | 0 | 100.0% |
| rtl/flash_updater.sv | 299 | 285 | 14 | 95.3% |
| rtl/link_framer.sv | 107 | 107 | 0 | 100.0% |
| rtl/link_gearbox.sv | 20 | 20 | 0 | 100.0% |
| rtl/record_unit.sv | 161 | 160 | 1 | 99.4% |
| rtl/reg_engine.sv | 339 | 338 | 1 | 99.7% |
| rtl/reg_engine_execute.sv | 212 | 192 | 20 | 90.6% |
| rtl/reg_engine_push.sv | 76 | 75 | 1 | 98.7% |
| rtl/reg_engine_ram.sv | 4 | 4 | 0 | 100.0% |
| rtl/reg_engine_receive.sv | 102 | 101 | 1 | 99.0% |
| rtl/reg_engine_reply.sv | 124 | 123 | 1 | 99.2% |
| rtl/regbank.sv | 272 | 244 | 28 | 89.7% |
| rtl/regbus_tap.sv | 13 | 13 | 0 | 100.0% |
| rtl/register_slice.sv | 17 | 11 | 6 | 64.7% |
| rtl/reset_sync.sv | 4 | 4 | 0 | 100.0% |
| rtl/return_aligner.sv | 464 | 454 | 10 | 97.8% |
| rtl/return_buffers.sv | 80 | 80 | 0 | 100.0% |
| rtl/return_decode.sv | 199 | 192 | 7 | 96.5% |
| rtl/rx_capture.sv | 12 | 12 | 0 | 100.0% |
| rtl/rx_decode.sv | 362 | 323 | 39 | 89.2% |
| rtl/rx_delineator.sv | 93 | 86 | 7 | 92.5% |
| rtl/sc_links.sv | 239 | 223 | 16 | 93.3% |
| rtl/sequencer.sv | 312 | 275 | 37 | 88.1% |
| rtl/sync_bits.sv | 16 | 16 | 0 | 100.0% |
| rtl/trigger_history.sv | 107 | 107 | 0 | 100.0% |
| rtl/ttc_clocks.sv | 1 | 1 | 0 | 100.0% |
| rtl/ttc_links.sv | 135 | 128 | 7 | 94.8% |
| rtl/ttc_top.sv | 27 | 25 | 2 | 92.6% |
| rtl/tx_phase_cal.sv | 238 | 229 | 9 | 96.2% |
| rtl/upstream_framer.sv | 123 | 121 | 2 | 98.4% |
| RTL total | 5649 | 5392 | 257 | 95.5% |

RTL files without any line coverage point: rtl/link_pkg.sv, rtl/reg_engine_pkg.sv, rtl/rx_pkg.sv, rtl/rx_unit.sv, rtl/ttc_pkg.sv.

The ECP5 primitive models in sim/ecp5 are simulation models, not RTL, and are left out of the total:

| file | lines | reached | not reached | coverage |
|---|---|---|---|---|
| sim/ecp5/BB.sv | 1 | 1 | 0 | 100.0% |
| sim/ecp5/CLKDIVF.sv | 33 | 33 | 0 | 100.0% |
| sim/ecp5/DCCA.sv | 4 | 4 | 0 | 100.0% |
| sim/ecp5/DELAYF.sv | 30 | 30 | 0 | 100.0% |
| sim/ecp5/DELAYG.sv | 10 | 8 | 2 | 80.0% |
| sim/ecp5/ECLKBRIDGECS.sv | 4 | 4 | 0 | 100.0% |
| sim/ecp5/ECLKSYNCB.sv | 8 | 8 | 0 | 100.0% |
| sim/ecp5/EHXPLLL.sv | 250 | 206 | 44 | 82.4% |
| sim/ecp5/IDDRX1F.sv | 68 | 64 | 4 | 94.1% |
| sim/ecp5/IDDRX2F.sv | 72 | 72 | 0 | 100.0% |
| sim/ecp5/IOLOGIC.sv | 5 | 5 | 0 | 100.0% |
| sim/ecp5/OBZ.sv | 1 | 1 | 0 | 100.0% |
| sim/ecp5/ODDRX1F.sv | 18 | 18 | 0 | 100.0% |
| sim/ecp5/ODDRX2F.sv | 38 | 38 | 0 | 100.0% |
| sim/ecp5/USRMCLK.sv | 1 | 1 | 0 | 100.0% |
| sim/ecp5/ecp5_sim_delay.sv | 9 | 9 | 0 | 100.0% |
| sim/ecp5/ecp5_sim_pkg.sv | 108 | 88 | 20 | 81.5% |

## Lines never reached

### rtl/rx_decode.sv: 39 lines

```
  286            recompute <= 1'b1;
  ...
  308          end else if (start_hit) begin
  309            tracking_started <= 1'b1;
  310            hbf_phase        <= 8'd0;
  311            stf_phase        <= 16'd0;
  312            rx_hbf_start     <= 1'b1;
  313            rx_stf_start     <= 1'b1;
  314          end else begin
  315            rx_hbf_start <= 1'b0;
  316            rx_stf_start <= 1'b0;
  ...
  332          if (message_type == MESSAGE_ORBIT_NUMBER)
  333            message_orbit_changed <= 1'b1;
  334          message_state <= MESSAGE_COMPARE;
  ...
  350                  settings_received   <= 1'b1;
  351                  current_e           <= pending_e;
  352                  current_e_minus_one <= pending_e_minus_one;
  353                  current_l           <= pending_l;
  354                  current_l_minus_one <= pending_l_minus_one;
  355                  current_n           <= pending_n;
  356                  current_n_minus_one <= pending_n_minus_one;
  357                  pending_valid       <= 1'b0;
  358                  recompute           <= 1'b1;
  ...
  374                  recompute <= 1'b1;
  ...
  385            MESSAGE_COMMAND: begin
  386              rx_command_valid    <= 1'b1;
  387              rx_command          <= message_body[23:16];
  388              rx_command_argument <= message_body[15:0];
  ...
  391            default: ;
  ...
  394          current_e           <= 32'd0;
  395          current_e_minus_one <= 32'hffff_ffff;
  396          current_l           <= default_l;
  397          current_l_minus_one <= default_l_minus_one;
  398          current_n           <= default_n;
  399          current_n_minus_one <= default_n_minus_one;
  400          recompute           <= 1'b1;
  ...
  559            high_pending <= 1'b0;
  ...
  593                    parse_state <= PARSE_WAIT_IDLE;
  ...
  616              default:
  617                parse_state <= PARSE_WAIT_IDLE;
  ...
```

### rtl/sequencer.sv: 37 lines

```
  262          cal_fail_count <= cal_fail_count + 1'b1;
  ...
  292                rx_hold  <= 1'b1;
  293                holdover <= 1'b1;
  294                timer    <= '0;
  295                if (holdover_count != '1)
  296                  holdover_count <= holdover_count + 1'b1;
  297                state    <= S_HOLD_ENTER;
  ...
  322                timer <= '0;
  323                state <= S_PLL_RESET;
  ...
  377                timer <= '0;
  378                step  <= '0;
  379                state <= S_TX_START;
  ...
  398                bc_start <= 1'b1;
  ...
  409              if (lock_lost) begin
  410                timer      <= '0;
  411                drain_next <= S_PLL_RESET;
  412                state      <= S_DRAIN;
  ...
  414                calibrated <= 1'b0;
  415                timer      <= '0;
  416                step       <= '0;
  417                drain_next <= S_TX_START;
  418                state      <= S_DRAIN;
  ...
  434              if (state == S_RETURN && rx_lost) begin
  435                ref_hold    <= 1'b1;
  436                timer       <= '0;
  437                if (holdover_count != '1)
  438                  holdover_count <= holdover_count + 1'b1;
  439                state       <= S_HOLD_LOCK;
  440              end else if (timer == 22'(LOCK_TIMEOUT)) begin
  441                tx_pll_reset   <= 1'b1;
  442                position_clear <= 1'b1;
  443                timer          <= '0;
  444              end else if (tx_pll_reset) begin
  445                if (timer == 22'(PLL_RESET_CYCLES)) begin
  446                  tx_pll_reset <= 1'b0;
  447                  timer        <= '0;
  ...
  496            default: state <= S_RESET;
  ...
```

### rtl/regbank.sv: 28 lines

```
  222            if (!served_valid) begin
  223              front_state <= F_IDLE;
  224            end else if (age == 9'(ACCESS_TIMEOUT)) begin
  225              answer         <= 1'b1;
  226              answer_rdata   <= '0;
  227              answer_fail    <= 1'b1;
  228              answer_timeout <= 1'b1;
  229              front_state    <= F_RELEASE;
  ...
  250              ctrl_request <= 1'b0;
  251              flash_request <= 1'b0;
  252              rx_request   <= 1'b0;
  253              tx_request   <= 1'b0;
  254              answer         <= 1'b1;
  255              answer_rdata   <= '0;
  256              answer_fail    <= 1'b1;
  257              answer_timeout <= 1'b1;
  258              front_state    <= F_RELEASE;
  ...
  266          default: front_state <= F_IDLE;
  ...
  383                    ctrl_error <= 1'b1;
  ...
  394                else if (held_wdata[31:4] != 0)
  395                  ctrl_error <= 1'b1;
  ...
  397                  slot_number <= held_wdata[3:0];
  ...
  402                  ctrl_error <= 1'b1;
  ...
  409                  ctrl_error <= 1'b1;
  ...
  416                  ctrl_error <= 1'b1;
  ...
  419              default:
  420                ctrl_error <= 1'b1;
  ...
  508          default: tx_state <= T_IDLE;
  ...
```

### rtl/reg_engine_execute.sv: 20 lines

```
  259                    if (address[31:16] != 16'd0) begin
  260                      status <= STATUS_REFUSED;
  261                      value  <= write ? record_word : '0;
  262                      state  <= S_WRITE_DATA;
  ...
  271                      status        <= STATUS_REFUSED;
  272                      block_reading <= 1'b0;
  273                      state         <= S_BLOCK_WRITE;
  ...
  279                      status        <= STATUS_REFUSED;
  280                      block_reading <= 1'b0;
  281                      state         <= S_BLOCK_WRITE;
  ...
  286                  default: begin
  287                    status <= STATUS_REFUSED;
  288                    value  <= write ? record_word : '0;
  289                    state  <= S_WRITE_DATA;
  ...
  341                status        <= bus_timeout ? STATUS_TIMEOUT : STATUS_REFUSED;
  342                block_reading <= 1'b0;
  343                value         <= '0;
  ...
  362              else if (!block_reading)
  363                state <= S_BLOCK_WRITE;
  ...
  408          default: state <= S_IDLE;
  ...
```

### rtl/eth_ip.sv: 19 lines

```
  322                reject        <= 1'b0;
  323                broken        <= 1'b0;
  324                dst_own       <= 1'b1;
  325                dst_broadcast <= 1'b1;
  326                header_sum    <= '0;
  ...
  338                  reject <= 1'b1;
  ...
  350                  reject <= 1'b1;
  ...
  358                  arp_request <= 1'b0;
  ...
  376                    header_bad <= 1'b1;
  ...
  383                  header_bad <= 1'b1;
  ...
  396                  if (!header_ok)
  397                    broken <= 1'b1;
  ...
  405                    reject <= 1'b1;
  ...
  412                  reject <= 1'b1;
  ...
  417                    broken <= 1'b1;
  ...
  488              ip_error_event <= 1'b1;
  ...
  519            else begin
  520              forward_word[0] <= forward_word[1];
  521              forward_word[1] <= {forward_last, data};
  ...
```

RTL line coverage 95.5% against the target of 90%: met.

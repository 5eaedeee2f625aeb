# Every unit out of context on c04791f

`make ooc` (`scripts/ooc/all.sh`) on the RTL of c04791f: each unit synthesized with
`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --out-of-context --placer static` on seed 1,
against 67 MHz for the 50 MHz units and 167 MHz for the 125 MHz ones (a third above
their clocks). The MPA unit was also run on seeds 2 and 3, each in a checkout of its own,
because seed 1 missed. The run took 299 s with all units side by side.

| Unit | Fmax (MHz) | Against | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|
| `reasm_tracker` (both lanes) | 70.8 | 67 | 15,342 | 1,234 | 8,138 | 52 |
| `mpa_unit` | 66.3, 72.3, 69.0 (seeds 1 to 3) | 67 | 6,258 | 745 | 3,669 | 4 |
| `seg_parser` | 102.1 | 67 | 866 | 233 | 695 | 2 |
| `conn_lookup` | 82.7 | 67 | 2,369 | 8 | 1,824 | 8 |
| `ddp_place` | 97.5 | 67 | 2,094 | 286 | 1,646 | 10 |
| `cq_post` | 79.2 | 67 | 737 | 99 | 338 | 9 |
| `host_regs` | 105.9 | 67 | 2,150 | 246 | 1,096 | 1 |
| `crc32c_pair` | 130.1 | 67 | 3,500 | 16 | 438 | 2 |
| SDRAM path (`sdram_ooc.sh`), sd_clk | 175.6 | 167 | | | | |
| receive shell (`shell_ooc.sh`), rx_clk | 197.3 | 167 | | | | |
| USB engine and trace (`usb_ooc.sh`), usb_clk | 127.2 | 80 | | | | |

`make ooc` fails on the MPA unit's seed 1, 66.3 MHz, 0.4 MHz short of the margin. Its
critical path runs inside the framer from the payload end through the FPDU end adder,
the CRC check and the CRC unit's load back to the FPDU sequence register's enable, 3.10
ns of logic and 11.98 ns of routing:

    Info:   clk-to-q  0.40  0.40 Source u_frame.pay_end_..._TRELLIS_FF_Q
    Info:      logic  0.18  5.03 Source u_frame.end_17_CCU2C_S0_COUT_...
    Info:      logic  0.18  7.52 Source u_frame.check_sum_LUT4_Z_D_LUT4_Z_D_LUT4_D_2_C_LUT4_Z.F
    Info:      logic  0.18 10.56 Source u_crc.s_load_LUT4_Z_C_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z.F
    Info:      setup  0.00 15.07 Source u_frame.fpdu_seq_TRELLIS_FF_Q_30.CE
    Info: 3.10 ns logic, 11.98 ns routing

The part lengths of 17 bits add one bit to the framer's part sum on this path. The MPA
unit ran at 72.2 MHz on c55d03d (one seed, runs/ooc/mpa.md). In the full design the core
clock reaches 58.1 to 61.2 MHz on all four seeds (runs/pnr/full_design.md), so the miss
is of the out-of-context margin, not of the clock.

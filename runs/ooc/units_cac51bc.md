# Every unit out of context on cac51bc

`make ooc` (`scripts/ooc/all.sh`) on the RTL of cac51bc, from a checkout of that
commit: each unit synthesized with `synth_ecp5 -nowidelut`, then `nextpnr-ecp5
--out-of-context --placer static` on seed 1, against 67 MHz for the 50 MHz units and
167 MHz for the 125 MHz ones. Every unit meets its margin, and `make ooc` passes. It ran
beside the model runs, the full-length runs and the four place-and-route seeds.

| Unit | Fmax (MHz) | Against | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|
| `reasm_tracker` (both lanes) | 71.6 | 67 | 15,887 | 1,404 | 8,482 | 52 |
| `mpa_unit` | 82.9 | 67 | 6,243 | 752 | 3,631 | 4 |
| `seg_parser` | 102.1 | 67 | 866 | 233 | 695 | 2 |
| `conn_lookup` | 82.7 | 67 | 2,369 | 8 | 1,824 | 8 |
| `ddp_place` | 91.5 | 67 | 2,029 | 287 | 1,645 | 10 |
| `cq_post` | 79.2 | 67 | 737 | 99 | 338 | 9 |
| `host_regs` | 105.9 | 67 | 2,150 | 246 | 1,096 | 1 |
| `crc32c_pair` | 136.0 | 67 | 3,490 | 16 | 438 | 2 |
| SDRAM path (`sdram_ooc.sh`), sd_clk | 168.9 | 167 | | | | |
| receive shell (`shell_ooc.sh`), rx_clk | 197.3 | 167 | | | | |
| USB engine and trace (`usb_ooc.sh`), usb_clk | 127.2 | 80 | | | | |

Against c048ea0 (runs/ooc/units_c048ea0.md), the tracker took the shared limit of
parked bytes and deferred entries (297 LUT4 more). Its first form, on 529ee67, came to
66.8 MHz on seed 1 and missed: the path ran from `wo_seq` through the two 32-bit
subtractions that give a framing error's FPDU start, into APPLY's connection-error
logic, and the new park test of a locate added two subtractions in LDEC:

    reasm_tracker: clock clk 66.8 MHz against 67 MHz, MISSES
    Info:   clk-to-q  0.40  0.40 Source g_lane[0].u_lane.wo_seq_TRELLIS_FF_Q_21.Q
    Info: 2.91 ns logic, 12.06 ns routing

Both are now registered with the done (cac51bc), and the tracker closes at 71.6 MHz on
seed 1 (71.8 and 72.0 on seeds 2 and 3, in runs of their own). The SDRAM path
went from 175.6 to 168.9 MHz with the controller's ready level registered and the
reset copies; its worst path is inside the controller, from the address choice to a
bank's activate flag:

    Info:   clk-to-q  0.40  0.40 Source u_ctrl.a_next_..._TRELLIS_FF_Q.Q
    Info:      setup  0.00  5.92 Source u_ctrl.g_bank[2].act_next_..._TRELLIS_FF_Q_1.M
    Info: 1.50 ns logic, 4.42 ns routing

The MPA unit moved from 81.7 to 82.9 MHz with its `dn_fpdus` output now used. Only
seed 1 was run for every unit.

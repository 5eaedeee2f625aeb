# Every unit out of context on c048ea0

`make ooc` (`scripts/ooc/all.sh`) on the RTL of c048ea0 (a checkout of da56a1a, whose
RTL is the same): each unit synthesized with `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --out-of-context --placer static` on seed 1, against 67 MHz for the 50 MHz
units and 167 MHz for the 125 MHz ones. Every unit meets its margin, and `make ooc`
passes. It took 395 s, beside the four place-and-route seeds of the same RTL.

| Unit | Fmax (MHz) | Against | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|
| `reasm_tracker` (both lanes) | 71.4 | 67 | 15,590 | 1,322 | 8,266 | 52 |
| `mpa_unit` | 81.7 | 67 | 6,254 | 752 | 3,631 | 4 |
| `seg_parser` | 102.1 | 67 | 866 | 233 | 695 | 2 |
| `conn_lookup` | 82.7 | 67 | 2,369 | 8 | 1,824 | 8 |
| `ddp_place` | 91.5 | 67 | 2,029 | 287 | 1,645 | 10 |
| `cq_post` | 79.2 | 67 | 737 | 99 | 338 | 9 |
| `host_regs` | 105.9 | 67 | 2,150 | 246 | 1,096 | 1 |
| `crc32c_pair` | 136.0 | 67 | 3,490 | 16 | 438 | 2 |
| SDRAM path (`sdram_ooc.sh`), sd_clk | 175.6 | 167 | | | | |
| receive shell (`shell_ooc.sh`), rx_clk | 197.3 | 167 | | | | |
| USB engine and trace (`usb_ooc.sh`), usb_clk | 127.2 | 80 | | | | |

Against c04791f (runs/ooc/units_c04791f.md), three units changed. The MPA unit went from
66.3 to 81.7 MHz with the CRC group distance decoded a cycle ahead in the framer (81.7,
82.4 and 84.5 MHz on seeds 1 to 3, each in a run of its own). The tracker's count of
parked bytes moved it from 70.8 to 71.4 MHz on seed 1 (68.2 and 69.5 on seeds 2 and 3,
runs/ooc/tracker.md) and added 248 LUT4. The placement unit's shorter flush moved it
from 97.5 to 91.5 MHz; its critical path now ends at the write path's stage register:

    Info:   clk-to-q  0.40  0.40 Source c_off_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  10.93 Source u_write.p_data_TRELLIS_FF_Q_29.CE
    Info: 3.13 ns logic, 7.80 ns routing

The CRC pair moved from 130.1 to 136.0 MHz with no change to its RTL; the cause was not
looked into. Only seed 1 was run here, and only the tracker and the MPA unit have runs on
other seeds.

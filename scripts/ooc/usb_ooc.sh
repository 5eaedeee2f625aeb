#!/usr/bin/env bash
# Out-of-context place and route of the bridge engine with the trace buffer that it reads:
# usb clock against 80 MHz, core against 67 MHz.
set -u
cd "$(dirname "$0")/../.."
seed=${1:-1}
out=build/ooc/usb/seed$seed
mkdir -p "$out"

# WRAPPER
# Out of context the pins have no I/O cells, so the bridge's I/O register attributes are
# removed from a build copy. The trace buffer's clock gate is the wire of clk_gate_ooc.v.
sed 's/(\* syn_useioff \*) //' rtl/shell/usb_bridge.v >"$out/usb_bridge.v"
cat >"$out/usb_ooc.v" <<'V'
module usb_ooc (
    input          usb_clk, usb_rst_n, usb_srst, usb_srst_next, core_clk, core_rst_n, core_srst,
    input  [7:0]   usb_d_i,
    input          usb_rxf_n, usb_txe_n,
    output [7:0]   usb_d_o,
    output         usb_d_oe, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n,
    output         rb_start, rb_space, rb_write,
    output [15:0]  rb_addr,
    output [31:0]  rb_wdata,
    input          rb_done,
    input  [1:0]   rb_status,
    input  [31:0]  rb_rdata,
    output         host_req, host_write, host_wbuf_we,
    output [23:0]  host_addr,
    output [7:0]   host_count, host_wbuf_addr, host_rbuf_addr,
    output [31:0]  host_wbuf_data,
    input          host_ack, host_busy,
    input  [31:0]  host_rbuf_data,
    output         dr_flush, dr_entry_take,
    output [9:0]   dr_mark,
    input          dr_flushing, dr_entry_valid,
    input  [143:0] dr_entry,
    input          arm, stop, trig_event_en, trig_lane, trig_lane_en, trig_conn_en,
    input  [2:0]   trig_event,
    input  [9:0]   trig_conn,
    input  [11:0]  pre_depth,
    input  [12:0]  post_count,
    input  [15:0]  time_now,
    input  [1:0]   ev_valid,
    input  [126:0] ev_record0, ev_record1,
    output         running, triggered,
    output [12:0]  held,
    output [31:0]  lost
);
    wire         tr_running, tr_rd_en;
    wire [12:0]  tr_held;
    wire [11:0]  tr_rd_index;
    wire [143:0] tr_rd_data;

    trace_buf u_trace (
        .clk(core_clk), .rst_n(core_rst_n), .srst(core_srst), .test_en(1'b0),
        .arm(arm), .stop(stop), .trig_event(trig_event), .trig_event_en(trig_event_en),
        .trig_lane(trig_lane), .trig_lane_en(trig_lane_en), .trig_conn(trig_conn),
        .trig_conn_en(trig_conn_en), .pre_depth(pre_depth), .post_count(post_count),
        .running(running), .triggered(triggered), .held(held), .lost(lost),
        .time_now(time_now), .ev_valid(ev_valid), .ev_record0(ev_record0), .ev_record1(ev_record1),
        .usb_clk(usb_clk), .usb_rst_n(usb_rst_n), .u_running(tr_running), .u_held(tr_held),
        .u_rd_en(tr_rd_en), .u_rd_index(tr_rd_index), .u_rd_data(tr_rd_data));

    usb_bridge u_bridge (
        .clk(usb_clk), .rst_n(usb_rst_n), .srst(usb_srst), .srst_next(usb_srst_next),
        .usb_d_i(usb_d_i), .usb_d_o(usb_d_o), .usb_d_oe(usb_d_oe), .usb_rxf_n(usb_rxf_n),
        .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
        .usb_siwu_n(usb_siwu_n),
        .rb_start(rb_start), .rb_space(rb_space), .rb_write(rb_write), .rb_addr(rb_addr),
        .rb_wdata(rb_wdata), .rb_done(rb_done), .rb_status(rb_status), .rb_rdata(rb_rdata),
        .host_req(host_req), .host_write(host_write), .host_addr(host_addr), .host_count(host_count),
        .host_ack(host_ack), .host_busy(host_busy), .host_wbuf_we(host_wbuf_we),
        .host_wbuf_addr(host_wbuf_addr), .host_wbuf_data(host_wbuf_data),
        .host_rbuf_addr(host_rbuf_addr), .host_rbuf_data(host_rbuf_data),
        .dr_flush(dr_flush), .dr_mark(dr_mark), .dr_flushing(dr_flushing),
        .dr_entry_valid(dr_entry_valid), .dr_entry(dr_entry), .dr_entry_take(dr_entry_take),
        .tr_running(tr_running), .tr_held(tr_held), .tr_rd_en(tr_rd_en), .tr_rd_index(tr_rd_index),
        .tr_rd_data(tr_rd_data));
endmodule
V

# SYNTHESIS
if ! yosys -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS $out/usb_ooc.v $out/usb_bridge.v rtl/trace_buf.v rtl/sync_bit.v
    read_verilog -DSYNTHESIS scripts/ooc/clk_gate_ooc.v rtl/wrap/fpga/mem_sdp.v rtl/wrap/fpga/ebr_tile.v
    synth_ecp5 -top usb_ooc -json $out/usb_ooc.json
    tee -o $out/stat.txt stat
" >/dev/null; then
    echo "FAIL usb_ooc: synthesis"
    exit 1
fi

# CLOCKS
cat >"$out/clocks.py" <<'PY'
ctx.addClock("usb_clk", 80)
ctx.addClock("core_clk", 67)
PY

# PLACE AND ROUTE
rm -f "$out/report.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/usb_ooc.json" --pre-pack "$out/clocks.py" --placer static --seed "$seed" \
    --report "$out/report.json" --log "$out/pnr.log" >/dev/null 2>&1
pnr_status=$?

# VERDICT
python3 - "$out/report.json" "$out/stat.txt" "$pnr_status" <<'PY'
import json, re, sys
report, stat, pnr_status = sys.argv[1], sys.argv[2], int(sys.argv[3])
try:
    fmax = json.load(open(report))["fmax"]
except (OSError, ValueError, KeyError):
    print("FAIL usb_ooc: no timing report (nextpnr exit %d)" % pnr_status)
    sys.exit(1)
cells = {}
for line in open(stat):
    m = re.match(r"\s+(\d+)\s+(LUT4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21)\s*$", line)
    if m:
        cells[m.group(2)] = m.group(1)
if not cells:
    print("FAIL usb_ooc: no cell counts in %s" % stat)
    sys.exit(1)
want = {"usb_clk": 80.0, "core_clk": 67.0}
ok = pnr_status == 0
if pnr_status != 0:
    print("FAIL usb_ooc: nextpnr exit %d" % pnr_status)
for clock in sorted(want):
    if clock not in fmax:
        print("FAIL usb_ooc: clock %s missing from the timing report" % clock)
        ok = False
        continue
    value = fmax[clock]
    met = value["achieved"] >= want[clock] and value["constraint"] >= want[clock] - 0.01
    ok = ok and met
    print("%s usb_ooc: clock %s %.1f MHz against %.1f MHz" % (
        "PASS" if met else "FAIL", clock, value["achieved"], want[clock]))
print("cells: " + ", ".join("%s %s" % kv for kv in sorted(cells.items())))
sys.exit(0 if ok else 1)
PY

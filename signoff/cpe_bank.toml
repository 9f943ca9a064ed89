include = "signoff/cpe_bank.limits.toml"
design = "designs/cpe_bank.json"

[files]
synth = "build/cpe_bank/results/asap7/cpe_bank/base/1_2_yosys.v"
odb = "build/cpe_bank/final.odb"
gds = "build/cpe_bank/final.gds"

# PORT BUDGETS
# One set for all eight placements: bus inputs arrive by 600 ps, feedthrough
# outputs leave 55 ps after their input, and the bank's own outputs 100 ps
# after the clock; the SDC also takes the 35 ps setup uncertainty off each.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_ns = [0.025, 0.6]
output_ns = [0.0, 0.429]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/cpe_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out stands in the RTL tied low"

# SRAM READ COUNT
# The partition bench again, with a counter bound to each SRAM macro. Every access must read
# each SRAM once and no other cycle may read, which no port shows.
[[extra_bench]]
top = "cpe_bank_tb"
files = ["tb/cpe_bank_tb_pkg.sv", "tb/cpe_bank_read_count.sv", "tb/cpe_bank_tb.sv"]
plusargs = [
  "+test=traffic +seed=1 +sram_reads", "+test=deep +seed=2 +sram_reads", "+test=pins +seed=3 +sram_reads",
  "+test=reset +seed=4 +sram_reads"
]

# TOP BENCH
# The whole engine's bench, with the partition's eight copies inside it.
[[extra_bench]]
top = "cpe_tb"
files = [
  "rtl/cpe_clock_gate.sv", "rtl/cpe_sync.sv", "rtl/cpe_reset_sync.sv", "rtl/cpe_reset_pipe.sv",
  "rtl/cpe_ingress.sv", "rtl/cpe_qh_station.sv", "rtl/cpe_qh_fifo.sv", "rtl/cpe_merge.sv",
  "rtl/cpe_window.sv", "rtl/cpe_dispatch.sv", "rtl/cpe_return.sv", "rtl/cpe_lane_buffer.sv",
  "rtl/cpe_earliest.sv", "rtl/cpe_prefetch_credit.sv", "rtl/cpe_issue.sv", "rtl/cpe_outcomes.sv",
  "rtl/cpe_regs.sv", "rtl/cpe_reg_port.sv", "rtl/cpe.sv",
  "model/cpe_model_pkg.sv", "tb/cpe_tb_pkg.sv", "tb/cpe_tb.sv"
]
plusargs = [
  "+test=workload", "+test=latency", "+test=skew", "+test=directory", "+test=order", "+test=credits",
  "+test=window", "+test=regs", "+test=reset_core", "+test=reset_reg", "+test=reset_both"
]

# UNREAD TEST MODE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no reset synchronizer, so nothing in it reads test_mode; the pin stays so that every copy has the pin list of the plan"

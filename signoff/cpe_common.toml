[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "cpe_bank"
lef = "build/cpe/abstract/cpe_bank.lef"
gds = "build/cpe/abstract/cpe_bank.gds"
lib = { slow = "build/cpe/abstract/cpe_bank_slow.lib", typical = "build/cpe/abstract/cpe_bank_typical.lib", fast = "build/cpe/abstract/cpe_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the top's own chains are stitched after synthesis; their scan_out bits stand in the RTL tied low"

# LANE BUFFER BENCH
# Drives one lane buffer from a bank-queue model, so words can name entries popped one to three
# cycles earlier with live entries ahead of them.
[[extra_bench]]
top = "cpe_lane_tb"
files = ["tb/cpe_lane_tb_pkg.sv", "tb/cpe_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# POWER
# The top is fed at its planned bump map on M9: two rows of bumps at a quarter and three
# quarters of the die height, a column every 43.2 um between a VDD and a VSS strap, VDD and
# VSS alternating along each row and between the rows, each a 16 um pad feeding every M9 strap
# of its net that it covers at three points. Generated: flow/cpe/bumps.tcl prints these lists
# from the floorplan database.
[power]
sources.VDD = [
  ["M9", 11.128, 21.000], ["M9", 11.128, 27.000], ["M9", 11.128, 33.000], ["M9", 54.328, 75.000],
  ["M9", 54.328, 81.000], ["M9", 54.328, 87.000], ["M9", 43.528, 75.000], ["M9", 43.528, 81.000],
  ["M9", 43.528, 87.000], ["M9", 97.528, 21.000], ["M9", 97.528, 27.000], ["M9", 97.528, 33.000],
  ["M9", 86.728, 21.000], ["M9", 86.728, 27.000], ["M9", 86.728, 33.000], ["M9", 140.728, 75.000],
  ["M9", 140.728, 81.000], ["M9", 140.728, 87.000], ["M9", 129.928, 75.000], ["M9", 129.928, 81.000],
  ["M9", 129.928, 87.000], ["M9", 183.928, 21.000], ["M9", 183.928, 27.000], ["M9", 183.928, 33.000],
  ["M9", 173.128, 21.000], ["M9", 173.128, 27.000], ["M9", 173.128, 33.000], ["M9", 227.128, 75.000],
  ["M9", 227.128, 81.000], ["M9", 227.128, 87.000], ["M9", 216.328, 75.000], ["M9", 216.328, 81.000],
  ["M9", 216.328, 87.000], ["M9", 270.328, 21.000], ["M9", 270.328, 27.000], ["M9", 270.328, 33.000],
  ["M9", 259.528, 21.000], ["M9", 259.528, 27.000], ["M9", 259.528, 33.000], ["M9", 313.528, 75.000],
  ["M9", 313.528, 81.000], ["M9", 313.528, 87.000], ["M9", 302.728, 75.000], ["M9", 302.728, 81.000],
  ["M9", 302.728, 87.000], ["M9", 356.728, 21.000], ["M9", 356.728, 27.000], ["M9", 356.728, 33.000],
  ["M9", 345.928, 21.000], ["M9", 345.928, 27.000], ["M9", 345.928, 33.000], ["M9", 399.928, 75.000],
  ["M9", 399.928, 81.000], ["M9", 399.928, 87.000], ["M9", 389.128, 75.000], ["M9", 389.128, 81.000],
  ["M9", 389.128, 87.000], ["M9", 443.128, 21.000], ["M9", 443.128, 27.000], ["M9", 443.128, 33.000],
  ["M9", 432.328, 21.000], ["M9", 432.328, 27.000], ["M9", 432.328, 33.000], ["M9", 486.328, 75.000],
  ["M9", 486.328, 81.000], ["M9", 486.328, 87.000], ["M9", 475.528, 75.000], ["M9", 475.528, 81.000],
  ["M9", 475.528, 87.000], ["M9", 529.528, 21.000], ["M9", 529.528, 27.000], ["M9", 529.528, 33.000],
  ["M9", 518.728, 21.000], ["M9", 518.728, 27.000], ["M9", 518.728, 33.000], ["M9", 572.728, 75.000],
  ["M9", 572.728, 81.000], ["M9", 572.728, 87.000], ["M9", 561.928, 75.000], ["M9", 561.928, 81.000],
  ["M9", 561.928, 87.000], ["M9", 615.928, 21.000], ["M9", 615.928, 27.000], ["M9", 615.928, 33.000],
  ["M9", 605.128, 21.000], ["M9", 605.128, 27.000], ["M9", 605.128, 33.000], ["M9", 659.128, 75.000],
  ["M9", 659.128, 81.000], ["M9", 659.128, 87.000], ["M9", 648.328, 75.000], ["M9", 648.328, 81.000],
  ["M9", 648.328, 87.000], ["M9", 702.328, 21.000], ["M9", 702.328, 27.000], ["M9", 702.328, 33.000],
  ["M9", 691.528, 21.000], ["M9", 691.528, 27.000], ["M9", 691.528, 33.000], ["M9", 745.528, 75.000],
  ["M9", 745.528, 81.000], ["M9", 745.528, 87.000], ["M9", 734.728, 75.000], ["M9", 734.728, 81.000],
  ["M9", 734.728, 87.000], ["M9", 788.728, 21.000], ["M9", 788.728, 27.000], ["M9", 788.728, 33.000],
  ["M9", 777.928, 21.000], ["M9", 777.928, 27.000], ["M9", 777.928, 33.000], ["M9", 831.928, 75.000],
  ["M9", 831.928, 81.000], ["M9", 831.928, 87.000], ["M9", 821.128, 75.000], ["M9", 821.128, 81.000],
  ["M9", 821.128, 87.000]
]
sources.VSS = [
  ["M9", 16.528, 75.000], ["M9", 16.528, 81.000], ["M9", 16.528, 87.000], ["M9", 5.728, 75.000],
  ["M9", 5.728, 81.000], ["M9", 5.728, 87.000], ["M9", 59.728, 21.000], ["M9", 59.728, 27.000],
  ["M9", 59.728, 33.000], ["M9", 48.928, 21.000], ["M9", 48.928, 27.000], ["M9", 48.928, 33.000],
  ["M9", 102.928, 75.000], ["M9", 102.928, 81.000], ["M9", 102.928, 87.000], ["M9", 92.128, 75.000],
  ["M9", 92.128, 81.000], ["M9", 92.128, 87.000], ["M9", 146.128, 21.000], ["M9", 146.128, 27.000],
  ["M9", 146.128, 33.000], ["M9", 135.328, 21.000], ["M9", 135.328, 27.000], ["M9", 135.328, 33.000],
  ["M9", 189.328, 75.000], ["M9", 189.328, 81.000], ["M9", 189.328, 87.000], ["M9", 178.528, 75.000],
  ["M9", 178.528, 81.000], ["M9", 178.528, 87.000], ["M9", 232.528, 21.000], ["M9", 232.528, 27.000],
  ["M9", 232.528, 33.000], ["M9", 221.728, 21.000], ["M9", 221.728, 27.000], ["M9", 221.728, 33.000],
  ["M9", 275.728, 75.000], ["M9", 275.728, 81.000], ["M9", 275.728, 87.000], ["M9", 264.928, 75.000],
  ["M9", 264.928, 81.000], ["M9", 264.928, 87.000], ["M9", 318.928, 21.000], ["M9", 318.928, 27.000],
  ["M9", 318.928, 33.000], ["M9", 308.128, 21.000], ["M9", 308.128, 27.000], ["M9", 308.128, 33.000],
  ["M9", 362.128, 75.000], ["M9", 362.128, 81.000], ["M9", 362.128, 87.000], ["M9", 351.328, 75.000],
  ["M9", 351.328, 81.000], ["M9", 351.328, 87.000], ["M9", 405.328, 21.000], ["M9", 405.328, 27.000],
  ["M9", 405.328, 33.000], ["M9", 394.528, 21.000], ["M9", 394.528, 27.000], ["M9", 394.528, 33.000],
  ["M9", 448.528, 75.000], ["M9", 448.528, 81.000], ["M9", 448.528, 87.000], ["M9", 437.728, 75.000],
  ["M9", 437.728, 81.000], ["M9", 437.728, 87.000], ["M9", 491.728, 21.000], ["M9", 491.728, 27.000],
  ["M9", 491.728, 33.000], ["M9", 480.928, 21.000], ["M9", 480.928, 27.000], ["M9", 480.928, 33.000],
  ["M9", 534.928, 75.000], ["M9", 534.928, 81.000], ["M9", 534.928, 87.000], ["M9", 524.128, 75.000],
  ["M9", 524.128, 81.000], ["M9", 524.128, 87.000], ["M9", 578.128, 21.000], ["M9", 578.128, 27.000],
  ["M9", 578.128, 33.000], ["M9", 567.328, 21.000], ["M9", 567.328, 27.000], ["M9", 567.328, 33.000],
  ["M9", 621.328, 75.000], ["M9", 621.328, 81.000], ["M9", 621.328, 87.000], ["M9", 610.528, 75.000],
  ["M9", 610.528, 81.000], ["M9", 610.528, 87.000], ["M9", 664.528, 21.000], ["M9", 664.528, 27.000],
  ["M9", 664.528, 33.000], ["M9", 653.728, 21.000], ["M9", 653.728, 27.000], ["M9", 653.728, 33.000],
  ["M9", 707.728, 75.000], ["M9", 707.728, 81.000], ["M9", 707.728, 87.000], ["M9", 696.928, 75.000],
  ["M9", 696.928, 81.000], ["M9", 696.928, 87.000], ["M9", 750.928, 21.000], ["M9", 750.928, 27.000],
  ["M9", 750.928, 33.000], ["M9", 740.128, 21.000], ["M9", 740.128, 27.000], ["M9", 740.128, 33.000],
  ["M9", 794.128, 75.000], ["M9", 794.128, 81.000], ["M9", 794.128, 87.000], ["M9", 783.328, 75.000],
  ["M9", 783.328, 81.000], ["M9", 783.328, 87.000], ["M9", 837.328, 21.000], ["M9", 837.328, 27.000],
  ["M9", 837.328, 33.000], ["M9", 826.528, 21.000], ["M9", 826.528, 27.000], ["M9", 826.528, 33.000]
]

# CROSSINGS
# The register port reaches the core by a four-phase request and acknowledge, each through a
# two-flop synchronizer. Address, write flag and write data are held in reg_clk flops while the
# request is up, and the read data is held in clk flops while the acknowledge is up.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write", "u_reg_port.write_data", "u_reg_port.address"]
to = ["u_regs.error", "u_regs.window_life", "u_regs.read_data"]
reason = "held in reg_clk flops from before the request rises until the acknowledge is seen, and read in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "held in clk flops while the acknowledge is up, and loaded into reg_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through the register-port reset synchronizer"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["cq_data[62]", "cq_data[63]"]
reason = "the two top bits of the cache request word are reserved and sent as zero"

[[allow]]
what = "unread_input"
names = ["cr_data[0]", "cr_data[1]", "cr_data[2]", "cr_data[38]", "cr_data[39]"]
reason = "a return is matched by its echoed bank, set and way and by the tag of its context id, which does not depend on the three low id bits; bits 38 and 39 are spare"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 32-bit words at word addresses, and the only writable fields are window_life[4:0] and the error clear bit"

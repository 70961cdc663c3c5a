# SUPPLY TAPS
# Three TopMetal2 taps per rail on each of the north and south edges.
[power]
# Each source is at the outer end of a tap's stub, where the chip's strap lands.
sources.VDD = [["TopMetal2", 507.16, 1903.90], ["TopMetal2", 1307.16, 1903.90], ["TopMetal2", 2207.16, 1903.90],
               ["TopMetal2", 507.16, 5.00], ["TopMetal2", 1307.16, 5.00], ["TopMetal2", 2207.16, 5.00]]
sources.VSS = [["TopMetal2", 457.16, 1903.90], ["TopMetal2", 1357.16, 1903.90], ["TopMetal2", 2157.16, 1903.90],
               ["TopMetal2", 457.16, 5.00], ["TopMetal2", 1357.16, 5.00], ["TopMetal2", 2157.16, 5.00]]

# SRAM power
# The analysis weights an SRAM's access energy by the product of its enable
# duties over all cycles, while the bank clock gate passes edges only on access
# cycles, so it reads the twenty SRAMs at 4.19 mW against 25.93 mW from their
# access counts at full load. Every instance therefore gets the access power of
# the busiest one on top of that reading: its reads and writes in the full-load
# window times the Liberty's read and write energy, plus leakage. That is
# 1.999 mW for each output buffer SRAM on release 1.0, rounded up to 10 uW.
# make check-sram-macro-power derives the figure again on every build.
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 2.00

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ddma_sep_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddma_sep_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ddma_sep_bist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "a transfer is taken on htrans[1] alone, and no register is wider than 21 bits"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.commit_request", "u_ahb_regs.read_request", "u_ahb_regs.freeze_shadow", "u_ahb_regs.commit_ack", "u_ahb_regs.read_ack", "u_ahb_regs.core_alive", "u_tap.bist_request", "u_mbist.core_alive", "u_mbist.bist_done", "u_mbist.fence"]
reason = "request, acknowledge and status levels of the commit, readback and BIST handshakes, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is released through reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.threshold_shadow", "u_ahb_regs.stagger_shadow", "u_ahb_regs.cal_shadow"]
reason = "the shadows hold still while the commit request is high, and the core copies them on the edge that sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.score_address", "u_ahb_regs.read_select"]
reason = "the readback address and register select hold still while the read request is high, and the core uses them only once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.response_data", "u_ahb_regs.response_error"]
reason = "the core holds the read response while its acknowledge is high, and the slave takes it on the edge that sees the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_fail"]
reason = "the fail bits change only while a run compares, before the core raises done, and no core reset clears them; only the next start does, which needs the TAP to drop and raise the request after its copy. The TAP copies them on the tck edge after it sees the synchronized done"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 reset reaches the TAP flops directly; it is released while TMS is high, so the controller stays in Test-Logic-Reset on the edges after the release"

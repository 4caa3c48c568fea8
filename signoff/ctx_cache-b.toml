# revision B's own targets come first, since the first entry that matches binds
include = ["signoff/ctx_cache-b.targets.toml", "signoff/ctx_cache.limits.toml"]
name = "ctx_cache-b"
design = "designs/ctx_cache.json"
patience = 4

# revision B changes no logic, so revision A's synthesized netlist stands for it
[files]
synth = "build/ctx_cache/synth.v"
odb = "build/ctx_cache_b/final.odb"
gds = "build/ctx_cache_b/final.gds"

# The pin shapes and their order are not kept, because the host master's pins move to the south edge; the project's
# own pin-order check holds them.
[frozen]
start = "build/ctx_cache/final.odb"
keep = ["logic", "clock_tree", "outline", "ports"]
reason = "revision B is an I/O ECO on revision A's routed database: host pins moved, port nets routed again and port paths resized or buffered, with the clock tree and the logic unchanged"

[[mode]]
name = "func"
sdc = ["constraints/ctx_cache_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctx_cache_b_shift.sdc"]

# scan ports in functional mode feed only scan data pins, given the shift budget's share of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# kit abstracts and views; the behavioural models replace the kit's stubs and its model that ORs writes
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

# the bank partition, hardened once and placed four times
[[macro]]
name = "ctx_bank"
lef = "build/ctx_bank/abstract/ctx_bank.lef"
gds = "build/ctx_bank/final.gds"
lib = { slow = "build/ctx_bank/abstract/ctx_bank_SS.lib", typical = "build/ctx_bank/abstract/ctx_bank_TT.lib", fast = "build/ctx_bank/abstract/ctx_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the sixteen chains after global placement"

# each raw reset clears three flops of its own synchronizer and is otherwise used only to gate port handshakes
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
stages = 3
reason = "asynchronous reset ports, asserted at any time and released through the synchronizers of their own domains"

# In shift both resets are held high by the shift SDC (the interface manual's section Test mode), so they make no
# crossing there and need no entry; an entry for shift matched nothing and failed the check.

# fixed fields of the AXI4 master and ignored fields of the AXI4-Lite slave
[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awcache", "m_axi_awprot", "m_axi_wstrb",
         "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot"]
reason = "every transaction is one 64-byte line in two 32-byte INCR beats with every strobe set, so these fields never change"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the register block ignores AXI4-Lite protection, as the interface manual states"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason = "every AXI4 transaction starts at a 64-byte aligned line address"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "EXOKAY counts as OKAY, and SLVERR and DECERR alike as an error, so only bit 1 of a response is read"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words and address bits [1:0] are ignored, as the interface manual states"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]",
         "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
         "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every writable register field lies in bits [7:0], so only the lowest byte lane is written"

[power]
mode = "func"

# ----------------------------------------------------------------------------
# bgc.toml  Sign-off configuration of the bgc block
# ----------------------------------------------------------------------------

include = ["signoff/bgc.limits.toml", "signoff/bgc_power.toml"]
design  = "design.json"
# At 4, the rtl check ran out of time under the load of run m's sign-off,
# fell back to an optimised read of the RTL and lost 98 register partners.
# Alone, on the same database, it passed in 540 s.
patience = 8

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bgc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bgc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# make update-views copies them from build/views/ after make views.

[[rebuilt]]
committed = "views/bgc.lef"
built     = "build/views/bgc.lef"

[[rebuilt]]
committed = "views/bgc_*.lib"
built     = "build/views/bgc_*.lib"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 16 chains after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every burst starts on a 32-byte beat boundary, so the low five address bits are zero"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "bursts are at most eight beats long, so the upper length bits are zero"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[3]", "m_axis_tdata[4]", "m_axis_tdata[5]", "m_axis_tdata[6]", "m_axis_tdata[7]", "m_axis_tdata[11]", "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]", "m_axis_tdata[19]", "m_axis_tdata[20]", "m_axis_tdata[21]", "m_axis_tdata[22]", "m_axis_tdata[23]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "each output byte carries a three-bit pixel code, and its upper five bits are reserved and zero"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tlast"]
reason = "pixel positions are counted from the configured frame width and the start-of-frame flag, so the end-of-line marker is not needed"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage"]
reason = "core reset pin, synchronized on assertion and release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mem_port.core_clear", "u_mem_port.noc_clear", "u_mem_port.u_core.u_link.held", "u_mem_port.u_noc.u_link.held"]
reason = "reset state of each domain, request and acknowledge of the crossing's reset handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mem_port.rd_ram_write_gray", "u_mem_port.u_core.wr_ram_write_gray", "u_mem_port.u_rd_cmd.read_gray", "u_mem_port.u_wr_cmd.read_gray", "u_mem_port.u_rd_cmd.u_write_sync.d", "u_mem_port.u_wr_cmd.u_write_sync.d", "u_mem_port.u_core.u_wr_read_sync.d", "u_mem_port.u_core.u_wr_done_sync.d", "u_mem_port.u_rd_cmd.read_count[3]", "u_mem_port.u_rd_cmd.write_count[3]", "u_mem_port.u_wr_cmd.read_count[3]", "u_mem_port.u_wr_cmd.write_count[3]", "u_mem_port.u_noc.write_done_count[5]"]
reason = "Gray-coded FIFO pointers and the write-response count; the top count bit is the Gray code's top bit, and synthesis may merge the two registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mem_port.read_error_gray", "u_mem_port.u_core.write_error_gray", "u_mem_port.u_noc.write_error_count[3]"]
reason = "Gray-coded error response counts, read as sticky flags; synthesis merges the write count's top bit with the Gray code's, which is equal"

[[crossing]]
scheme = "qualified"
from   = ["u_mem_port.u_wr_cmd.entry"]
to     = ["u_mem_port.u_noc.wr_cmd_data"]
reason = "write command FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_mem_port.u_rd_cmd.entry"]
to     = ["u_mem_port.rd_cmd_pop_data"]
reason = "read command FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_noc_n"]
to     = ["u_noc_reset.stage"]
reason = "NoC reset pin, synchronized on assertion and release"

[[crossing]]
scheme = "other"
from   = ["rst_noc_n"]
reason = "the raw pin gates the five AXI handshake outputs, and through them it reaches four single-bit registers of the NoC half and no other register: ar_valid through arvalid, aw_valid through awvalid, r_valid through rready and b_valid through bready. A fall between clock edges only decides whether one handshake completes at that edge, so each of these flip-flops takes its old or its new value, and it has a full NoC cycle to settle before anything reads it. Every count, pointer, FIFO, RAM enable and clock-gate enable of the NoC half advances from these flip-flops and never from the pin, so a fall can drop a beat but never tear a count. The read data registers load on every rvalid and the write data stage pops on wready alone, and a beat popped while the pin is low belongs to the traffic that the NoC reset discards at both ends. The synchronizer passes the fall on its third edge, so the synchronized reset clears the four registers on the fourth edge, and until then the gated outputs neither offer nor accept a transfer. At release the synchronized reset holds every register for three more edges, and the handshake outputs stay low until it ends"

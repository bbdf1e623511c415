# ----------------------------------------------------------------------------
# bgc.toml  Sign-off configuration of the bgc block
# ----------------------------------------------------------------------------

include = ["signoff/bgc.limits.toml", "signoff/bgc_power.toml"]
design  = "design.json"
patience = 4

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
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into 16 chains after placement"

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
from   = ["u_mem_port.rd_ram_write_gray", "u_mem_port.u_core.wr_ram_write_gray", "u_mem_port.u_rd_cmd.read_gray", "u_mem_port.u_wr_cmd.read_gray", "u_mem_port.u_rd_cmd.u_write_sync.d", "u_mem_port.u_wr_cmd.u_write_sync.d", "u_mem_port.u_core.u_wr_read_sync.d", "u_mem_port.u_core.u_wr_done_sync.d", "u_mem_port.u_rd_cmd.read_count[3]", "u_mem_port.u_rd_cmd.write_count[3]", "u_mem_port.u_wr_cmd.read_count[3]"]
reason = "Gray-coded FIFO pointers and the write-response count; the top count bit is the Gray code's top bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mem_port.read_error_gray", "u_mem_port.u_core.write_error_gray"]
reason = "Gray-coded error response counts, read as sticky flags"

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
reason = "the raw pin gates the AXI handshakes, so it reaches the NoC registers that load on a handshake; at assertion the synchronized reset clears them two cycles later, and at release the handshake outputs are already held low by the synchronized reset"

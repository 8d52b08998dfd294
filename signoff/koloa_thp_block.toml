# -----------------------------------------------------------------------------
# koloa_thp_block.toml    Corners, macros, crossings, scan and structure
# -----------------------------------------------------------------------------
#
# Release 2.0 is one layout judged by two configurations: koloa_thp.toml at
# 140 MHz and koloa_thp_160.toml at 160 MHz. The derivative koloa_thp_sq is
# the same RTL in a layout of its own (koloa_thp_sq.toml). Each includes its
# limits and this file, and names its own design description, modes and
# layout files, since an included [files] table could not be set otherwise.

# axi_clk is divided from the source of clk outside the block
related_clocks = [["core_clk", "axi_clk"]]

# Over 10,000 cells a release leaves the kit's extra rules out too; the
# extra rules run from signoff/koloa_thp_extra_drc.toml and
# signoff/koloa_thp_sq_extra_drc.toml

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Timing reads the Liberty copies with the approved cell list applied, so a
# removed cell in the layout cannot be timed. Every make target that runs
# sign-off builds the cell list first.
[[corner]]
name = "slow_1p08V_125C"
lib  = "build/celllist/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "build/celllist/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "build/celllist/sg13g2_stdcell_fast_1p32V_m40C.lib"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_rpt_fifo.wr_gray_q", "u_rpt_fifo.rd_gray_q"]
reason = "FIFO pointers in Gray code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rpt_fifo.wr_clear_q", "u_rpt_fifo.wr_ack_q", "u_rpt_fifo.rd_clear_q", "u_rpt_fifo.rd_ack_q"]
reason = "FIFO clear requests and their acknowledges after a reset of either side, levels held until answered"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctrl.quiesce_q", "u_rpt_fifo.rpt_idle_q"]
reason = "quiesce level of the core reset sequence and the report side's idle answer, both held levels"

[[crossing]]
scheme = "qualified"
from   = ["u_rpt_fifo.slot_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rpt_rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "asynchronous reset ports, each into the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rpt_rst_n", "s_axi_aresetn"]
modes  = ["shift", "capture"]
reason = "test mode passes each reset port straight to its domain, and the tester drives it in step with the test clock"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "accesses are 32-bit aligned and the byte offset is ignored"

[[allow]]
what   = "unread_input"
names  = ["rpt_data[0]", "rpt_data[1]", "rpt_data[2]", "rpt_data[16]", "rpt_data[17]", "rpt_data[18]"]
reason = "an estimate is stored as (x + 8) >>> 4, so the three lowest bits of I and Q cannot change it"

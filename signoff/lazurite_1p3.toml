# =============================================================================
# lazurite_1p3.toml  Release 1.3 sign-off configuration
# =============================================================================

# Release 1.3 is release 1.2 with spare clusters and decap cells in its free
# rows, placed by an ECO on the routed release 1.2 database. Its limits are
# release 1.2's. Modes, scan, crossings and allowances are release 1.2's:
# the RTL, the netlist of every release 1.2 cell and the scan scheme are
# the same, so each reason still holds.
include  = "signoff/lazurite_1p3.limits.toml"
design   = "eco/design.json"
patience = 3

[vars]
build = "build/r1p3"

# The release 1.1 synthesis as release 1.3's flow copied it, and release
# 1.3's own database and GDS
[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# Release 1.3 replaces release 1.2 at the chip, and its ECO adds cells
# only in free rows: ports, pins, their order, the outline, every release
# 1.2 cell's place and the clock tree stay release 1.2's
[frozen]
start  = "build/r1p2/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3 replaces release 1.2 at the same LEF pins, and its spare and decap cells go only into free rows; the spare flip-flops are added registers on no tree"

# The clock-tree item counts every added flip-flop. The 60 spare flip-flops
# are added on no tree, their clock pins tied low until a metal-only ECO
# joins one to a leaf (specification, section 13.3), so they are excepted by
# the names that the check printed.
except = ["spare_*_sdfrbpq_1_*"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Scan ports are idle in functional mode and keep a quarter of the clk period
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives every compute-domain reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.xfer_req_reg", "u_ahb_bridge.u_ack_sync.d_reg"]
reason = "four-phase request (hclk) and acknowledge (clk) levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.xfer_addr[*]_reg", "u_ahb_bridge.xfer_write_reg", "u_ahb_bridge.xfer_wdata[*]_reg"]
reason = "held from before the request rises until the acknowledge falls, and used only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.xfer_rdata[*]_reg"]
reason = "written before the acknowledge rises and captured on hclk only after the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are treated alike, so only htrans[1] is decoded"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register holds more than write data bits 3:0 (CTRL 1:0, CODE 3:0, and any TAGERR write clears)"

# The release 1.3 limits set decks.extra_rules, so every run of this
# configuration runs the kit's main and extra DRC rules

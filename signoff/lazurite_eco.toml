# =============================================================================
# lazurite_eco.toml  Release 1.1 ECO sign-off configuration
# =============================================================================

include  = "signoff/lazurite.limits.toml"
design   = "eco/design.json"
patience = 3

[vars]
build   = "build/eco"
release = "build/lazurite"

# The changed RTL's synthesis, and the release 1.0 database after the ECO
[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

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

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The kit's extra DRC rules run on one core and take over an hour on this
# die; the release run leaves them out above 10,000 cells as well
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# ECO on release 1.0
# -----------------------------------------------------------------------------

# The ECO starts from the routed release 1.0 database and keeps its ports,
# pins, outline, placement and clock tree
[frozen]
start  = "$release/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an ECO on the signed-off release 1.0 layout"

# Exceptions, by name as the check prints them. The placement list holds the
# cells that the patch removes, because the cones that they formed in release
# 1.0 no longer drive anything (flow/eco_patch.py, "Removed"). The clock-tree
# list holds the flip-flops that the patch adds: the saturation flag and the
# sixteen bits of the count, each on a leaf of its existing tree.
except = [
  "_53789_", "_53790_", "_53791_", "_53792_", "_53793_", "_53796_",
  "_53797_", "_53799_", "_53800_", "_53802_", "_53803_", "_53806_",
  "_53807_", "_53809_", "_53810_", "_53812_", "_53813_", "_53814_",
  "_53815_", "_53816_", "_53817_", "_53818_", "_53820_", "_53821_",
  "_53822_", "_53823_", "_53824_", "_53825_", "_53827_", "_53828_",
  "_53829_", "_53830_", "_53831_", "_53832_", "_53833_", "_53834_",
  "_53835_", "_53837_", "_53838_", "_53839_", "_53840_", "_53841_",
  "_53842_", "_53843_", "_53845_", "_53846_", "_53847_", "_53848_",
  "_53849_", "_53850_", "_53852_", "_53853_", "_53854_", "_53855_",
  "_53856_", "_53857_", "_53859_", "_53860_", "_53861_", "_53862_",
  "_53863_", "_53864_", "_53865_", "_53867_", "_53868_", "_53869_",
  "_53870_", "_53871_", "_53872_", "_53873_", "_53874_", "_53876_",
  "_53877_", "_53878_", "_53879_", "_53880_", "_53881_", "_53882_",
  "_53883_", "_53885_", "_53886_", "_53887_", "_53888_", "_53889_",
  "_53890_", "_53891_", "_53892_", "_53894_", "_53895_", "_53896_",
  "_53897_", "_53898_", "_53899_", "_53900_", "_53901_", "_68221_",
  "_68222_", "_68223_", "_68224_", "_69615_", "_69616_", "place17604",
  "place17605", "place17781", "place17782", "place19306", "place19307", "place19308",
  "place19869",
  "g_lane[0].u_combiner_lane.out_saturated_reg", "u_register_file.saturation_count[0]_reg", "u_register_file.saturation_count[1]_reg",
  "u_register_file.saturation_count[2]_reg", "u_register_file.saturation_count[3]_reg", "u_register_file.saturation_count[4]_reg",
  "u_register_file.saturation_count[5]_reg", "u_register_file.saturation_count[6]_reg", "u_register_file.saturation_count[7]_reg",
  "u_register_file.saturation_count[8]_reg", "u_register_file.saturation_count[9]_reg", "u_register_file.saturation_count[10]_reg",
  "u_register_file.saturation_count[11]_reg", "u_register_file.saturation_count[12]_reg", "u_register_file.saturation_count[13]_reg",
  "u_register_file.saturation_count[14]_reg", "u_register_file.saturation_count[15]_reg",
]

# Bounds from the patch before routing (specification, section 10.4)
[[goal]]
figure = "cells_added"
max    = 325

[[goal]]
figure = "cells_removed"
max    = 109

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1200

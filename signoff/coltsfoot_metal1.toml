# ----------------------------------------------------------------------
# coltsfoot_metal1.toml  Sign-off of release 1.3.1, metal revision 1
# ----------------------------------------------------------------------

include = ["signoff/coltsfoot_1536.limits.toml", "signoff/coltsfoot_metal1.goals.toml"]
design  = "design_metal1.json"

# The patched copy (make metal1-source) and its synthesis at 651.042 ps
# (make metal1-synth), and the layout of the metal stage on release
# 1.3's routed database (make metal1-stage, make metal1-gds).
[files]
synth = "build/metal1/synth/coltsfoot.v"
def   = "build/metal1/pnr/6_final.def"
gds   = "build/metal1/pnr/6_final.gds"

# ----------------------------------------------------------------------
# Frozen release 1.3
# ----------------------------------------------------------------------

[frozen]
start  = "build/spares/pnr/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_30_dff_0"]
reason = "the spare flip-flop that holds EVICTED joins a leaf of the register file's clock gate, so the clock tree gains that one sink"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1536.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's models OR each write into the old word, so every
# simulation uses the project's overwrite models.
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Each rail is fed at the chip's supply bumps over the block (43.2 um
# array, VDD and VSS in a checkerboard, 16 um pads), at points on the
# bump's own M9 strap under its pad.
[power]
# bump feed points, written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 27.880, 3.960], ["M9", 27.880, 7.560], ["M9", 27.880, 11.160],
  ["M9", 27.880, 14.760], ["M9", 20.680, 3.960], ["M9", 20.680, 7.560],
  ["M9", 20.680, 11.160], ["M9", 20.680, 14.760], ["M9", 27.880, 86.760],
  ["M9", 27.880, 90.360], ["M9", 27.880, 93.960], ["M9", 27.880, 97.560],
  ["M9", 27.880, 101.160], ["M9", 20.680, 86.760], ["M9", 20.680, 90.360],
  ["M9", 20.680, 93.960], ["M9", 20.680, 97.560], ["M9", 20.680, 101.160],
  ["M9", 71.080, 43.560], ["M9", 71.080, 47.160], ["M9", 71.080, 50.760],
  ["M9", 71.080, 54.360], ["M9", 71.080, 57.960], ["M9", 63.880, 43.560],
  ["M9", 63.880, 47.160], ["M9", 63.880, 50.760], ["M9", 63.880, 54.360],
  ["M9", 63.880, 57.960], ["M9", 71.080, 129.960], ["M9", 71.080, 133.560],
  ["M9", 71.080, 137.160], ["M9", 71.080, 140.760], ["M9", 63.880, 129.960],
  ["M9", 63.880, 133.560], ["M9", 63.880, 137.160], ["M9", 63.880, 140.760],
  ["M9", 114.280, 3.960], ["M9", 114.280, 7.560], ["M9", 114.280, 11.160],
  ["M9", 114.280, 14.760], ["M9", 107.080, 3.960], ["M9", 107.080, 7.560],
  ["M9", 107.080, 11.160], ["M9", 107.080, 14.760], ["M9", 114.280, 86.760],
  ["M9", 114.280, 90.360], ["M9", 114.280, 93.960], ["M9", 114.280, 97.560],
  ["M9", 114.280, 101.160], ["M9", 107.080, 86.760], ["M9", 107.080, 90.360],
  ["M9", 107.080, 93.960], ["M9", 107.080, 97.560], ["M9", 107.080, 101.160],
  ["M9", 157.480, 129.960], ["M9", 157.480, 133.560], ["M9", 157.480, 137.160],
  ["M9", 157.480, 140.760], ["M9", 150.280, 129.960], ["M9", 150.280, 133.560],
  ["M9", 150.280, 137.160], ["M9", 150.280, 140.760], ["M9", 200.680, 86.760],
  ["M9", 200.680, 90.360], ["M9", 200.680, 93.960], ["M9", 200.680, 97.560],
  ["M9", 200.680, 101.160], ["M9", 193.480, 86.760], ["M9", 193.480, 90.360],
  ["M9", 193.480, 93.960], ["M9", 193.480, 97.560], ["M9", 193.480, 101.160],
  ["M9", 243.880, 129.960], ["M9", 243.880, 133.560], ["M9", 243.880, 137.160],
  ["M9", 243.880, 140.760], ["M9", 236.680, 129.960], ["M9", 236.680, 133.560],
  ["M9", 236.680, 137.160], ["M9", 236.680, 140.760], ["M9", 287.080, 86.760],
  ["M9", 287.080, 90.360], ["M9", 287.080, 93.960], ["M9", 287.080, 97.560],
  ["M9", 287.080, 101.160], ["M9", 279.880, 86.760], ["M9", 279.880, 90.360],
  ["M9", 279.880, 93.960], ["M9", 279.880, 97.560], ["M9", 279.880, 101.160],
]
sources.VSS = [
  ["M9", 31.480, 43.560], ["M9", 31.480, 47.160], ["M9", 31.480, 50.760],
  ["M9", 31.480, 54.360], ["M9", 31.480, 57.960], ["M9", 24.280, 43.560],
  ["M9", 24.280, 47.160], ["M9", 24.280, 50.760], ["M9", 24.280, 54.360],
  ["M9", 24.280, 57.960], ["M9", 31.480, 129.960], ["M9", 31.480, 133.560],
  ["M9", 31.480, 137.160], ["M9", 31.480, 140.760], ["M9", 24.280, 129.960],
  ["M9", 24.280, 133.560], ["M9", 24.280, 137.160], ["M9", 24.280, 140.760],
  ["M9", 74.680, 3.960], ["M9", 74.680, 7.560], ["M9", 74.680, 11.160],
  ["M9", 74.680, 14.760], ["M9", 67.480, 3.960], ["M9", 67.480, 7.560],
  ["M9", 67.480, 11.160], ["M9", 67.480, 14.760], ["M9", 74.680, 86.760],
  ["M9", 74.680, 90.360], ["M9", 74.680, 93.960], ["M9", 74.680, 97.560],
  ["M9", 74.680, 101.160], ["M9", 67.480, 86.760], ["M9", 67.480, 90.360],
  ["M9", 67.480, 93.960], ["M9", 67.480, 97.560], ["M9", 67.480, 101.160],
  ["M9", 117.880, 43.560], ["M9", 117.880, 47.160], ["M9", 117.880, 50.760],
  ["M9", 117.880, 54.360], ["M9", 117.880, 57.960], ["M9", 110.680, 43.560],
  ["M9", 110.680, 47.160], ["M9", 110.680, 50.760], ["M9", 110.680, 54.360],
  ["M9", 110.680, 57.960], ["M9", 117.880, 129.960], ["M9", 117.880, 133.560],
  ["M9", 117.880, 137.160], ["M9", 117.880, 140.760], ["M9", 110.680, 129.960],
  ["M9", 110.680, 133.560], ["M9", 110.680, 137.160], ["M9", 110.680, 140.760],
  ["M9", 161.080, 86.760], ["M9", 161.080, 90.360], ["M9", 161.080, 93.960],
  ["M9", 161.080, 97.560], ["M9", 161.080, 101.160], ["M9", 153.880, 86.760],
  ["M9", 153.880, 90.360], ["M9", 153.880, 93.960], ["M9", 153.880, 97.560],
  ["M9", 153.880, 101.160], ["M9", 204.280, 129.960], ["M9", 204.280, 133.560],
  ["M9", 204.280, 137.160], ["M9", 204.280, 140.760], ["M9", 197.080, 129.960],
  ["M9", 197.080, 133.560], ["M9", 197.080, 137.160], ["M9", 197.080, 140.760],
  ["M9", 247.480, 86.760], ["M9", 247.480, 90.360], ["M9", 247.480, 93.960],
  ["M9", 247.480, 97.560], ["M9", 247.480, 101.160], ["M9", 240.280, 86.760],
  ["M9", 240.280, 90.360], ["M9", 240.280, 93.960], ["M9", 240.280, 97.560],
  ["M9", 240.280, 101.160], ["M9", 283.480, 129.960], ["M9", 283.480, 133.560],
  ["M9", 283.480, 137.160], ["M9", 283.480, 140.760],
]
# end of bump feed points

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["bridge.request", "registers.acknowledge", "registers.interrupt_status",
          "apb_reset.sync_second", "core_reset.sync_second"]
reason = "levels through two-flop synchronizers: the request, the acknowledge, the interrupt sticky levels and each domain's reset state"

[[crossing]]
scheme = "qualified"
from   = ["bridge.request_address", "bridge.request_write", "bridge.request_write_data"]
reason = "held stable while the request level is high, and captured in clk only after the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from   = ["registers.acknowledge_read_data", "registers.acknowledge_error"]
reason = "held stable while the acknowledge level is high, and used in pclk only after the synchronized acknowledge has risen"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously and released through a reset synchronizer"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk to clk flip-flops"

[[allow]]
what   = "unread_input"
names  = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]",
          "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
          "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register field lies above bit 15"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Written by make metal1-views from the metal stage's routed database.
# The abstract must equal release 1.0's file, and the timing models are
# release 1.3.1's own in views/release_1_3_1, renewed by make
# metal1-views-commit.
[[rebuilt]]
committed = "views/coltsfoot.lef"
built     = "build/metal1/pnr/views/coltsfoot.lef"

[[rebuilt]]
committed = "views/release_1_3_1/coltsfoot_ss.lib"
built     = "build/metal1/pnr/views/coltsfoot_ss.lib"

[[rebuilt]]
committed = "views/release_1_3_1/coltsfoot_ff.lib"
built     = "build/metal1/pnr/views/coltsfoot_ff.lib"

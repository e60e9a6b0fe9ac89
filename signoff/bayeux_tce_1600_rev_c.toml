# Bayeux-TCE 1.6 GHz grade on revision C, sign-off configuration

include = "signoff/bayeux_tce_1600.limits.toml"
name = "bayeux_tce_1600-rev_c"

# Design and bench of the grade's copy
# make writes this description from the copy's design.json, with the paths of
# the copied sources, cases and model pointing into build/1600_rev_c/src and the
# sample clock at 625 ps, which sign-off passes to every bench run.
design = "build/1600_rev_c/design.json"

# Grade's flow folder
[vars]
layout = "build/1600_rev_c"

# Built views
[files]
synth = "$layout/1_synth/bayeux_tce.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# SRAM views
# The Liberty copies leave out the kit's placeholder internal power and leakage, so that the limits' specified power per instance stands alone.
[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/lib/fakeram7_256x32.lib" }
model = ["build/1600_rev_c/src/tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/lib/fakeram_256x64.lib" }
model = ["build/1600_rev_c/src/tb/macros/fakeram_256x64.v"]

# Power sources
# Each rail is fed where its M9 straps lie under its own bumps, in a checkerboard at a 50 um pitch. The grade's grid is the 1.4 GHz grade's.
[power]
sources.VDD = [
  ["M9", 29.080, 11.155],
  ["M9", 23.080, 11.155],
  ["M9", 17.080, 11.155],
  ["M9", 29.080, 111.155],
  ["M9", 23.080, 111.155],
  ["M9", 17.080, 111.155],
  ["M9", 77.080, 61.155],
  ["M9", 71.080, 61.155],
  ["M9", 125.080, 11.155],
  ["M9", 119.080, 11.155],
  ["M9", 125.080, 111.155],
  ["M9", 119.080, 111.155],
  ["M9", 179.080, 61.155],
  ["M9", 173.080, 61.155],
  ["M9", 167.080, 61.155],
  ["M9", 227.080, 11.155],
  ["M9", 221.080, 11.155],
  ["M9", 227.080, 111.155],
  ["M9", 221.080, 111.155],
]
sources.VSS = [
  ["M9", 26.080, 61.155],
  ["M9", 20.080, 61.155],
  ["M9", 74.080, 11.155],
  ["M9", 68.080, 11.155],
  ["M9", 74.080, 111.155],
  ["M9", 68.080, 111.155],
  ["M9", 128.080, 61.155],
  ["M9", 122.080, 61.155],
  ["M9", 116.080, 61.155],
  ["M9", 176.080, 11.155],
  ["M9", 170.080, 11.155],
  ["M9", 176.080, 111.155],
  ["M9", 170.080, 111.155],
  ["M9", 224.080, 61.155],
  ["M9", 218.080, 61.155],
]

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/1600/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1600/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/1600/mbist.sdc"]

# Sample reset
[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
modes = ["func", "mbist"]
reason = "Asserted asynchronously and released through the reset synchronizer of clk_sample"

[[crossing]]
scheme = "other"
from = ["rst_sample_n"]
modes = ["shift"]
reason = "Test mode bypasses the reset synchronizer, and the pin is timed against the shift clock"

# BIST request
[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "An outside pin, synchronized to clk_sample before the BIST controller reads it"

# Events and handshakes between clk_sample and hclk
# The lock-loss toggle enters u_regs.u_sync_lock_lost, a tce_sync like the others.
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*u_sync_*meta*"]
reason = "Every single-bit crossing, request, acknowledge and event toggle enters the first stage of a tce_sync"

# Held words of the bus handshake
[[crossing]]
scheme = "qualified"
from = ["u_regs.request_word", "u_regs.request_write", "u_regs.request_data"]
to = ["u_regs.cmd_word", "u_regs.cmd_write", "u_regs.cmd_data"]
reason = "Address, write flag and value are held from the request toggle until the acknowledge returns, and the sample side loads them only when its synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.sample_value"]
to = ["u_regs.hrdata"]
reason = "The read value is held from the acknowledge toggle until the next request, and the bus side loads it only when its synchronized acknowledge toggle changes"

# Bus inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]",
         "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "A burst is a sequence of single transfers and protection is not decoded, so hburst, hprot and the SEQ bit of htrans have no use; no register field lies above bit 15"

# Scan ports and enable
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped and stitched in the layout, where the chains reach their ports"

# Logic power on the grade's own virus, 11.8% below release 1.3's 55.0 mW
# The SRAMs' power is the specification's figure per instance at 625 ps, so
# the goal takes it out of the total.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 48.5

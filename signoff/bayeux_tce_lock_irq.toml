# Bayeux-TCE lock-loss interrupt ECO sign-off configuration

include = "signoff/bayeux_tce.limits.toml"
name = "bayeux_tce-lock_irq"

# Design and bench of the patched copy
# make writes this description from the copy's design.json, with the paths of
# the copied sources, cases and model pointing into $layout/src.
design = "$layout/design.json"

# ECO folder, with the patched copy of the sources in src/
[vars]
layout = "build/lock_irq"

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
model = ["$layout/src/tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/lib/fakeram_256x64.lib" }
model = ["$layout/src/tb/macros/fakeram_256x64.v"]

# Power sources
# Each rail is fed where its M9 straps lie under its own bumps, in a checkerboard at a 50 um pitch. The ECO leaves the grid as it was.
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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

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

# Release 1.1's routed database, which the ECO patches
# The new registers are sinks of the clock leaves that they hang on, and the
# gates are the combinational cells that the ECO sweeps when the changed
# registers move to their new cones, as the ECO's report lists them.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.u_sync_lock_lost.*",
  "u_regs.event_toggle[4]*",
  "u_regs.to_fabric_seen[5]*",
  "u_regs.irq_status[4]*",
  "u_regs.irq_enable[4]*",
  "_066775_", "_066776_", "_066962_", "_067021_", "_067023_", "_067024_", "_067025_", "_067026_",
  "_081551_", "_089056_", "_089057_", "_093854_", "_093855_", "_096556_", "_098232_", "_098233_",
]
reason = "The ECO adds six registers of the lock-loss interrupt as scan cells on existing clock leaves, and removes the 16 gates of the old next-state logic of hrdata[0], hrdata[1], hrdata[4] and irq that nothing reads after the patch"

# Size of the ECO
# The cone report of the patched synthesis lists 6 new registers and 106
# cells to copy, 112 cells that must all be added. Timing repair may add a
# buffer at each of the 10 cone roots, so at most 122.
[[goal]]
figure = "cells_added"
min = 112
max = 122

# The ECO places only new cells.
[[goal]]
figure = "cells_moved"
max = 0

# The cones touch 177 nets: 112 new ones, the 61 nets of the base that they
# read, and the 4 that the changed registers leave. The bound doubles that for
# the chain links and clock leaves of the new registers, the inputs of the
# swept gates, repair buffers and the router's detours.
[[goal]]
figure = "nets_rerouted"
min = 177
max = 354

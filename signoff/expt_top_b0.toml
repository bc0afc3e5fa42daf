include = "signoff/expt_top.limits.toml"
design = "designs/expt_top.json"

# The A0 database and the partition views, which -D can point elsewhere
[vars]
a0 = "build/expt_top"
b0 = "build/expt_top_b0"
slice_views = "build/expt_slice/views"
update_views = "build/expt_update/views"

[files]
synth = "$a0/1_synth.v"
odb = "$b0/6_final.odb"
gds = "$b0/6_final.gds"

# B0 uses the A0 constraints, which already time key_ and res_ at the B0
# budget of 520 ps. The limits file's entries for these ports bind first,
# so a tighter entry here would never be reached.
[[mode]]
name = "func"
sdc = ["constraints/expt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/expt_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "expt_slice"
lef = "$slice_views/expt_slice.lef"
gds = "$slice_views/expt_slice.gds"
lib = { slow = "$slice_views/expt_slice_SS.lib", typical = "$slice_views/expt_slice_TT.lib", fast = "$slice_views/expt_slice_FF.lib" }
model = ["rtl/expt_pkg.sv", "rtl/expt_sync.sv", "rtl/expt_clock_gate.sv", "rtl/expt_sram.sv", "rtl/expt_hash.sv", "rtl/expt_slice_regs.sv", "rtl/expt_bank_control.sv", "rtl/expt_slice.sv"]

[[macro]]
name = "expt_update"
lef = "$update_views/expt_update.lef"
gds = "$update_views/expt_update.gds"
lib = { slow = "$update_views/expt_update_SS.lib", typical = "$update_views/expt_update_TT.lib", fast = "$update_views/expt_update_FF.lib" }
model = ["rtl/expt_pkg.sv", "rtl/expt_sync.sv", "rtl/expt_clock_gate.sv", "rtl/expt_update_regs.sv", "rtl/expt_update_queue.sv", "rtl/expt_update_stash.sv", "rtl/expt_update_sweep.sv", "rtl/expt_update_engine.sv", "rtl/expt_update.sv"]

# Changes against the routed A0 top
# Pin order is left out, because the ring pins that followed a command-link
# pin on the north edge follow another pin now. Every other pin keeps its
# shapes under pins.
[frozen]
start = "$a0/6_final.odb"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "pins", "outline"]
except = ["cmd_*", "cpl_*", "hold*", "wire*", "b0_hold_*"]
reason = "the command-link pins move from the north edge to the south edge, the buffers that served their north route (the cmd_data hold buffers and a repeater, hold* and wire*) move onto the south route, and the ECO adds hold buffers (b0_hold_*) before the cmd_data port flops that the shorter route made too quick"

[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 1500

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Resets enter at the pins and are synchronized in both domains
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous reset pins, each into a two-stage synchronizer in clk and one in ring_clk"

# Ring crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.wr_gray", "u_reply_fifo.wr_gray"]
stages = 3
reason = "Gray-coded write pointers, one stage longer than the reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.g_word*", "u_reply_fifo.g_word*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

# Payload bits that no update operation sets
[[crossing]]
scheme = "static"
from = ["u_update.op_data[126]", "u_update.op_data[127]"]
reason = "the update partition ties these op_data bits low, so its view gives them no clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis, with shift held off in functional mode"

[[allow]]
what = "constant_output"
names = ["ring_out_data[47]"]
reason = "every flit that the node sends is a response, type 2 or 3, so the type's upper bit is always 1"

# Supply bumps over the M9 straps
# The bumps are 16 um pads on a 43.2 um grid for each rail (every second
# strap pair), with the VSS grid offset from the VDD grid by half a pitch in
# both axes. Each bump feeds its own rail's strap at five points across the
# pad, 3.2 um apart, because a pad joins the strap over the 16 um that it
# covers and a single point would overstate the drop. The ECO leaves the
# grid as it is, so these points must stay equal to those of A0.
[power]
sources.VDD = [
  ["M9", 5.48, 3.46], ["M9", 5.48, 6.66], ["M9", 5.48, 9.86], ["M9", 5.48, 13.06], ["M9", 5.48, 16.26],
  ["M9", 48.68, 3.46], ["M9", 48.68, 6.66], ["M9", 48.68, 9.86], ["M9", 48.68, 13.06], ["M9", 48.68, 16.26],
  ["M9", 91.88, 3.46], ["M9", 91.88, 6.66], ["M9", 91.88, 9.86], ["M9", 91.88, 13.06], ["M9", 91.88, 16.26],
  ["M9", 135.08, 3.46], ["M9", 135.08, 6.66], ["M9", 135.08, 9.86], ["M9", 135.08, 13.06], ["M9", 135.08, 16.26],
  ["M9", 178.28, 3.46], ["M9", 178.28, 6.66], ["M9", 178.28, 9.86], ["M9", 178.28, 13.06], ["M9", 178.28, 16.26],
  ["M9", 221.48, 3.46], ["M9", 221.48, 6.66], ["M9", 221.48, 9.86], ["M9", 221.48, 13.06], ["M9", 221.48, 16.26],
  ["M9", 264.68, 3.46], ["M9", 264.68, 6.66], ["M9", 264.68, 9.86], ["M9", 264.68, 13.06], ["M9", 264.68, 16.26],
  ["M9", 307.88, 3.46], ["M9", 307.88, 6.66], ["M9", 307.88, 9.86], ["M9", 307.88, 13.06], ["M9", 307.88, 16.26],
  ["M9", 351.08, 3.46], ["M9", 351.08, 6.66], ["M9", 351.08, 9.86], ["M9", 351.08, 13.06], ["M9", 351.08, 16.26],
  ["M9", 394.28, 3.46], ["M9", 394.28, 6.66], ["M9", 394.28, 9.86], ["M9", 394.28, 13.06], ["M9", 394.28, 16.26],
  ["M9", 5.48, 46.66], ["M9", 5.48, 49.86], ["M9", 5.48, 53.06], ["M9", 5.48, 56.26], ["M9", 5.48, 59.46],
  ["M9", 48.68, 46.66], ["M9", 48.68, 49.86], ["M9", 48.68, 53.06], ["M9", 48.68, 56.26], ["M9", 48.68, 59.46],
  ["M9", 91.88, 46.66], ["M9", 91.88, 49.86], ["M9", 91.88, 53.06], ["M9", 91.88, 56.26], ["M9", 91.88, 59.46],
  ["M9", 135.08, 46.66], ["M9", 135.08, 49.86], ["M9", 135.08, 53.06], ["M9", 135.08, 56.26], ["M9", 135.08, 59.46],
  ["M9", 178.28, 46.66], ["M9", 178.28, 49.86], ["M9", 178.28, 53.06], ["M9", 178.28, 56.26], ["M9", 178.28, 59.46],
  ["M9", 221.48, 46.66], ["M9", 221.48, 49.86], ["M9", 221.48, 53.06], ["M9", 221.48, 56.26], ["M9", 221.48, 59.46],
  ["M9", 264.68, 46.66], ["M9", 264.68, 49.86], ["M9", 264.68, 53.06], ["M9", 264.68, 56.26], ["M9", 264.68, 59.46],
  ["M9", 307.88, 46.66], ["M9", 307.88, 49.86], ["M9", 307.88, 53.06], ["M9", 307.88, 56.26], ["M9", 307.88, 59.46],
  ["M9", 351.08, 46.66], ["M9", 351.08, 49.86], ["M9", 351.08, 53.06], ["M9", 351.08, 56.26], ["M9", 351.08, 59.46],
  ["M9", 394.28, 46.66], ["M9", 394.28, 49.86], ["M9", 394.28, 53.06], ["M9", 394.28, 56.26], ["M9", 394.28, 59.46],
  ["M9", 5.48, 89.86], ["M9", 5.48, 93.06], ["M9", 5.48, 96.26], ["M9", 5.48, 99.46], ["M9", 5.48, 102.66],
  ["M9", 48.68, 89.86], ["M9", 48.68, 93.06], ["M9", 48.68, 96.26], ["M9", 48.68, 99.46], ["M9", 48.68, 102.66],
  ["M9", 91.88, 89.86], ["M9", 91.88, 93.06], ["M9", 91.88, 96.26], ["M9", 91.88, 99.46], ["M9", 91.88, 102.66],
  ["M9", 135.08, 89.86], ["M9", 135.08, 93.06], ["M9", 135.08, 96.26], ["M9", 135.08, 99.46], ["M9", 135.08, 102.66],
  ["M9", 178.28, 89.86], ["M9", 178.28, 93.06], ["M9", 178.28, 96.26], ["M9", 178.28, 99.46], ["M9", 178.28, 102.66],
  ["M9", 221.48, 89.86], ["M9", 221.48, 93.06], ["M9", 221.48, 96.26], ["M9", 221.48, 99.46], ["M9", 221.48, 102.66],
  ["M9", 264.68, 89.86], ["M9", 264.68, 93.06], ["M9", 264.68, 96.26], ["M9", 264.68, 99.46], ["M9", 264.68, 102.66],
  ["M9", 307.88, 89.86], ["M9", 307.88, 93.06], ["M9", 307.88, 96.26], ["M9", 307.88, 99.46], ["M9", 307.88, 102.66],
  ["M9", 351.08, 89.86], ["M9", 351.08, 93.06], ["M9", 351.08, 96.26], ["M9", 351.08, 99.46], ["M9", 351.08, 102.66],
  ["M9", 394.28, 89.86], ["M9", 394.28, 93.06], ["M9", 394.28, 96.26], ["M9", 394.28, 99.46], ["M9", 394.28, 102.66],
  ["M9", 5.48, 133.06], ["M9", 5.48, 136.26], ["M9", 5.48, 139.46], ["M9", 5.48, 142.66], ["M9", 5.48, 145.86],
  ["M9", 48.68, 133.06], ["M9", 48.68, 136.26], ["M9", 48.68, 139.46], ["M9", 48.68, 142.66], ["M9", 48.68, 145.86],
  ["M9", 91.88, 133.06], ["M9", 91.88, 136.26], ["M9", 91.88, 139.46], ["M9", 91.88, 142.66], ["M9", 91.88, 145.86],
  ["M9", 135.08, 133.06], ["M9", 135.08, 136.26], ["M9", 135.08, 139.46], ["M9", 135.08, 142.66], ["M9", 135.08, 145.86],
  ["M9", 178.28, 133.06], ["M9", 178.28, 136.26], ["M9", 178.28, 139.46], ["M9", 178.28, 142.66], ["M9", 178.28, 145.86],
  ["M9", 221.48, 133.06], ["M9", 221.48, 136.26], ["M9", 221.48, 139.46], ["M9", 221.48, 142.66], ["M9", 221.48, 145.86],
  ["M9", 264.68, 133.06], ["M9", 264.68, 136.26], ["M9", 264.68, 139.46], ["M9", 264.68, 142.66], ["M9", 264.68, 145.86],
  ["M9", 307.88, 133.06], ["M9", 307.88, 136.26], ["M9", 307.88, 139.46], ["M9", 307.88, 142.66], ["M9", 307.88, 145.86],
  ["M9", 351.08, 133.06], ["M9", 351.08, 136.26], ["M9", 351.08, 139.46], ["M9", 351.08, 142.66], ["M9", 351.08, 145.86],
  ["M9", 394.28, 133.06], ["M9", 394.28, 136.26], ["M9", 394.28, 139.46], ["M9", 394.28, 142.66], ["M9", 394.28, 145.86],
  ["M9", 5.48, 176.26], ["M9", 5.48, 179.46], ["M9", 5.48, 182.66], ["M9", 5.48, 185.86], ["M9", 5.48, 189.06],
  ["M9", 48.68, 176.26], ["M9", 48.68, 179.46], ["M9", 48.68, 182.66], ["M9", 48.68, 185.86], ["M9", 48.68, 189.06],
  ["M9", 91.88, 176.26], ["M9", 91.88, 179.46], ["M9", 91.88, 182.66], ["M9", 91.88, 185.86], ["M9", 91.88, 189.06],
  ["M9", 135.08, 176.26], ["M9", 135.08, 179.46], ["M9", 135.08, 182.66], ["M9", 135.08, 185.86], ["M9", 135.08, 189.06],
  ["M9", 178.28, 176.26], ["M9", 178.28, 179.46], ["M9", 178.28, 182.66], ["M9", 178.28, 185.86], ["M9", 178.28, 189.06],
  ["M9", 221.48, 176.26], ["M9", 221.48, 179.46], ["M9", 221.48, 182.66], ["M9", 221.48, 185.86], ["M9", 221.48, 189.06],
  ["M9", 264.68, 176.26], ["M9", 264.68, 179.46], ["M9", 264.68, 182.66], ["M9", 264.68, 185.86], ["M9", 264.68, 189.06],
  ["M9", 307.88, 176.26], ["M9", 307.88, 179.46], ["M9", 307.88, 182.66], ["M9", 307.88, 185.86], ["M9", 307.88, 189.06],
  ["M9", 351.08, 176.26], ["M9", 351.08, 179.46], ["M9", 351.08, 182.66], ["M9", 351.08, 185.86], ["M9", 351.08, 189.06],
  ["M9", 394.28, 176.26], ["M9", 394.28, 179.46], ["M9", 394.28, 182.66], ["M9", 394.28, 185.86], ["M9", 394.28, 189.06],
]
sources.VSS = [
  ["M9", 24.68, 25.06], ["M9", 24.68, 28.26], ["M9", 24.68, 31.46], ["M9", 24.68, 34.66], ["M9", 24.68, 37.86],
  ["M9", 67.88, 25.06], ["M9", 67.88, 28.26], ["M9", 67.88, 31.46], ["M9", 67.88, 34.66], ["M9", 67.88, 37.86],
  ["M9", 111.08, 25.06], ["M9", 111.08, 28.26], ["M9", 111.08, 31.46], ["M9", 111.08, 34.66], ["M9", 111.08, 37.86],
  ["M9", 154.28, 25.06], ["M9", 154.28, 28.26], ["M9", 154.28, 31.46], ["M9", 154.28, 34.66], ["M9", 154.28, 37.86],
  ["M9", 197.48, 25.06], ["M9", 197.48, 28.26], ["M9", 197.48, 31.46], ["M9", 197.48, 34.66], ["M9", 197.48, 37.86],
  ["M9", 240.68, 25.06], ["M9", 240.68, 28.26], ["M9", 240.68, 31.46], ["M9", 240.68, 34.66], ["M9", 240.68, 37.86],
  ["M9", 283.88, 25.06], ["M9", 283.88, 28.26], ["M9", 283.88, 31.46], ["M9", 283.88, 34.66], ["M9", 283.88, 37.86],
  ["M9", 327.08, 25.06], ["M9", 327.08, 28.26], ["M9", 327.08, 31.46], ["M9", 327.08, 34.66], ["M9", 327.08, 37.86],
  ["M9", 370.28, 25.06], ["M9", 370.28, 28.26], ["M9", 370.28, 31.46], ["M9", 370.28, 34.66], ["M9", 370.28, 37.86],
  ["M9", 413.48, 25.06], ["M9", 413.48, 28.26], ["M9", 413.48, 31.46], ["M9", 413.48, 34.66], ["M9", 413.48, 37.86],
  ["M9", 24.68, 68.26], ["M9", 24.68, 71.46], ["M9", 24.68, 74.66], ["M9", 24.68, 77.86], ["M9", 24.68, 81.06],
  ["M9", 67.88, 68.26], ["M9", 67.88, 71.46], ["M9", 67.88, 74.66], ["M9", 67.88, 77.86], ["M9", 67.88, 81.06],
  ["M9", 111.08, 68.26], ["M9", 111.08, 71.46], ["M9", 111.08, 74.66], ["M9", 111.08, 77.86], ["M9", 111.08, 81.06],
  ["M9", 154.28, 68.26], ["M9", 154.28, 71.46], ["M9", 154.28, 74.66], ["M9", 154.28, 77.86], ["M9", 154.28, 81.06],
  ["M9", 197.48, 68.26], ["M9", 197.48, 71.46], ["M9", 197.48, 74.66], ["M9", 197.48, 77.86], ["M9", 197.48, 81.06],
  ["M9", 240.68, 68.26], ["M9", 240.68, 71.46], ["M9", 240.68, 74.66], ["M9", 240.68, 77.86], ["M9", 240.68, 81.06],
  ["M9", 283.88, 68.26], ["M9", 283.88, 71.46], ["M9", 283.88, 74.66], ["M9", 283.88, 77.86], ["M9", 283.88, 81.06],
  ["M9", 327.08, 68.26], ["M9", 327.08, 71.46], ["M9", 327.08, 74.66], ["M9", 327.08, 77.86], ["M9", 327.08, 81.06],
  ["M9", 370.28, 68.26], ["M9", 370.28, 71.46], ["M9", 370.28, 74.66], ["M9", 370.28, 77.86], ["M9", 370.28, 81.06],
  ["M9", 413.48, 68.26], ["M9", 413.48, 71.46], ["M9", 413.48, 74.66], ["M9", 413.48, 77.86], ["M9", 413.48, 81.06],
  ["M9", 24.68, 111.46], ["M9", 24.68, 114.66], ["M9", 24.68, 117.86], ["M9", 24.68, 121.06], ["M9", 24.68, 124.26],
  ["M9", 67.88, 111.46], ["M9", 67.88, 114.66], ["M9", 67.88, 117.86], ["M9", 67.88, 121.06], ["M9", 67.88, 124.26],
  ["M9", 111.08, 111.46], ["M9", 111.08, 114.66], ["M9", 111.08, 117.86], ["M9", 111.08, 121.06], ["M9", 111.08, 124.26],
  ["M9", 154.28, 111.46], ["M9", 154.28, 114.66], ["M9", 154.28, 117.86], ["M9", 154.28, 121.06], ["M9", 154.28, 124.26],
  ["M9", 197.48, 111.46], ["M9", 197.48, 114.66], ["M9", 197.48, 117.86], ["M9", 197.48, 121.06], ["M9", 197.48, 124.26],
  ["M9", 240.68, 111.46], ["M9", 240.68, 114.66], ["M9", 240.68, 117.86], ["M9", 240.68, 121.06], ["M9", 240.68, 124.26],
  ["M9", 283.88, 111.46], ["M9", 283.88, 114.66], ["M9", 283.88, 117.86], ["M9", 283.88, 121.06], ["M9", 283.88, 124.26],
  ["M9", 327.08, 111.46], ["M9", 327.08, 114.66], ["M9", 327.08, 117.86], ["M9", 327.08, 121.06], ["M9", 327.08, 124.26],
  ["M9", 370.28, 111.46], ["M9", 370.28, 114.66], ["M9", 370.28, 117.86], ["M9", 370.28, 121.06], ["M9", 370.28, 124.26],
  ["M9", 413.48, 111.46], ["M9", 413.48, 114.66], ["M9", 413.48, 117.86], ["M9", 413.48, 121.06], ["M9", 413.48, 124.26],
  ["M9", 24.68, 154.66], ["M9", 24.68, 157.86], ["M9", 24.68, 161.06], ["M9", 24.68, 164.26], ["M9", 24.68, 167.46],
  ["M9", 67.88, 154.66], ["M9", 67.88, 157.86], ["M9", 67.88, 161.06], ["M9", 67.88, 164.26], ["M9", 67.88, 167.46],
  ["M9", 111.08, 154.66], ["M9", 111.08, 157.86], ["M9", 111.08, 161.06], ["M9", 111.08, 164.26], ["M9", 111.08, 167.46],
  ["M9", 154.28, 154.66], ["M9", 154.28, 157.86], ["M9", 154.28, 161.06], ["M9", 154.28, 164.26], ["M9", 154.28, 167.46],
  ["M9", 197.48, 154.66], ["M9", 197.48, 157.86], ["M9", 197.48, 161.06], ["M9", 197.48, 164.26], ["M9", 197.48, 167.46],
  ["M9", 240.68, 154.66], ["M9", 240.68, 157.86], ["M9", 240.68, 161.06], ["M9", 240.68, 164.26], ["M9", 240.68, 167.46],
  ["M9", 283.88, 154.66], ["M9", 283.88, 157.86], ["M9", 283.88, 161.06], ["M9", 283.88, 164.26], ["M9", 283.88, 167.46],
  ["M9", 327.08, 154.66], ["M9", 327.08, 157.86], ["M9", 327.08, 161.06], ["M9", 327.08, 164.26], ["M9", 327.08, 167.46],
  ["M9", 370.28, 154.66], ["M9", 370.28, 157.86], ["M9", 370.28, 161.06], ["M9", 370.28, 164.26], ["M9", 370.28, 167.46],
  ["M9", 413.48, 154.66], ["M9", 413.48, 157.86], ["M9", 413.48, 161.06], ["M9", 413.48, 164.26], ["M9", 413.48, 167.46],
  ["M9", 24.68, 197.86], ["M9", 24.68, 201.06], ["M9", 24.68, 204.26], ["M9", 24.68, 207.46], ["M9", 24.68, 210.66],
  ["M9", 67.88, 197.86], ["M9", 67.88, 201.06], ["M9", 67.88, 204.26], ["M9", 67.88, 207.46], ["M9", 67.88, 210.66],
  ["M9", 111.08, 197.86], ["M9", 111.08, 201.06], ["M9", 111.08, 204.26], ["M9", 111.08, 207.46], ["M9", 111.08, 210.66],
  ["M9", 154.28, 197.86], ["M9", 154.28, 201.06], ["M9", 154.28, 204.26], ["M9", 154.28, 207.46], ["M9", 154.28, 210.66],
  ["M9", 197.48, 197.86], ["M9", 197.48, 201.06], ["M9", 197.48, 204.26], ["M9", 197.48, 207.46], ["M9", 197.48, 210.66],
  ["M9", 240.68, 197.86], ["M9", 240.68, 201.06], ["M9", 240.68, 204.26], ["M9", 240.68, 207.46], ["M9", 240.68, 210.66],
  ["M9", 283.88, 197.86], ["M9", 283.88, 201.06], ["M9", 283.88, 204.26], ["M9", 283.88, 207.46], ["M9", 283.88, 210.66],
  ["M9", 327.08, 197.86], ["M9", 327.08, 201.06], ["M9", 327.08, 204.26], ["M9", 327.08, 207.46], ["M9", 327.08, 210.66],
  ["M9", 370.28, 197.86], ["M9", 370.28, 201.06], ["M9", 370.28, 204.26], ["M9", 370.28, 207.46], ["M9", 370.28, 210.66],
  ["M9", 413.48, 197.86], ["M9", 413.48, 201.06], ["M9", 413.48, 204.26], ["M9", 413.48, 207.46], ["M9", 413.48, 210.66],
]

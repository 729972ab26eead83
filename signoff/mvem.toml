include = "signoff/mvem.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvem_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop synchroniser with no clear, u_core_reset on clk and u_ring_reset on ring_clk, so the internal reset both asserts and releases just after an edge of that clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronisers, so the tester drives each reset in step with its shift clock, which the shift constraints time"

# RING HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_request", "u_ring.capture_request"]
reason = "four-phase requests from the ring, each into a two-flop synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_acknowledge", "u_ring.capture_acknowledge"]
reason = "four-phase acknowledges from the core, each into a two-flop synchroniser on ring_clk"

# HELD DATA
[[crossing]]
scheme = "qualified"
from = ["u_ring.shift_rank"]
to = ["u_ring.sample"]
reason = "the core samples the shift rank while the synchronised update request holds ring_busy high, so the rank cannot shift, and keeps the sample only if the request is still seen three cycles later"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
to = ["u_ring.shift_rank"]
reason = "the ring loads the status snapshot once it sees the synchronised capture acknowledge, and the core holds the snapshot while the acknowledge is up"

# RESERVED BITS
[[allow]]
what = "constant_output"
names = ["res_data[48]", "res_data[49]", "res_data[50]", "res_data[51]", "res_data[52]"]
reason = "bits 52:48 of the result word are reserved and always 0, as the interface's result word format gives"

# SCAN
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in func, so the scan inputs steer no flop; the func constraints hold them at 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are replaced by their scan twins at the floorplan and stitched into eight chains after global placement"

# POWER
# The sources are the five TopMetal1 taps of each rail, where the chip's TopMetal2 rails drop in.
[power]
mode = "func"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal1", 11.80, 389.34], ["TopMetal1", 11.80, 1168.02], ["TopMetal1", 11.80, 1946.70], ["TopMetal1", 576.36, 10.00], ["TopMetal1", 1747.08, 10.00]]
sources.VSS = [["TopMetal1", 29.80, 389.34], ["TopMetal1", 29.80, 1168.02], ["TopMetal1", 29.80, 1946.70], ["TopMetal1", 594.36, 10.00], ["TopMetal1", 1765.08, 10.00]]

# Sign-off of prm, the flat Berneray-PRM block on ASAP7

include = "signoff/prm.limits.toml"
design = "design.json"

# A build in another folder is judged with -D build=FOLDER, as make signoff does.
[vars]
build = "build"

[files]
synth = "$build/synth/prm.v"
def = "$build/flow/6_final.def"
gds = "$build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prm_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement, so the chains exist only in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronizers, so the resets act directly and are timed as shift inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.wr_gray*", "u_ring.rd_gray*"]
reason = "Gray pointers of the ring FIFO, which change one bit a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.fifo_req*", "u_ring.core_fifo_rst*", "u_ring.mirror_req*", "u_ring.mirror_ack_q*", "u_core_reset.stage2*"]
reason = "levels and toggles of the FIFO reset handshake and the status mirror, and the core reset as seen from the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.fifo_mem*"]
reason = "a FIFO word is written before the write pointer moves past it, and read only once the synchronized pointer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot*"]
reason = "the snapshot holds still while a mirror round runs and is copied only when the synchronized toggle returns"

# Bumps on the M9 straps, 50 um apart for each rail, VSS offset from VDD
[power]
sources.VDD = [["M9", 6.28, 13.0], ["M9", 56.28, 13.0], ["M9", 106.28, 13.0], ["M9", 156.28, 13.0], ["M9", 6.28, 63.0], ["M9", 56.28, 63.0], ["M9", 106.28, 63.0], ["M9", 156.28, 63.0], ["M9", 6.28, 113.0], ["M9", 56.28, 113.0], ["M9", 106.28, 113.0], ["M9", 156.28, 113.0]]
sources.VSS = [["M9", 33.08, 38.0], ["M9", 83.08, 38.0], ["M9", 133.08, 38.0], ["M9", 183.08, 38.0], ["M9", 33.08, 88.0], ["M9", 83.08, 88.0], ["M9", 133.08, 88.0], ["M9", 183.08, 88.0]]

# Sign-off of prm release 1.4, the portrait derivative of the low-power build

include = ["signoff/prm_portrait.limits.toml", "signoff/prm_portrait.bumps.toml"]
design = "lp/design.json"

# A build in another folder is judged with -D build=FOLDER, as make signoff does.
[vars]
build = "build"

[files]
synth = "$build/portrait/synth/prm.v"
def = "$build/portrait/flow/6_final.def"
gds = "$build/portrait/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prm_shift.sdc"]

# The kit's views of both SRAMs carry power tables of their own, on top of which sign-off adds
# power.macro_mw. The build writes copies without them, so each macro counts at the
# specification's figure alone. The kit has typical views only, and these serve every corner.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = { typical = "$build/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]
lib = { typical = "$build/macros/fakeram7_64x256.lib" }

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
scheme = "synchroniser"
from = ["u_ring.wr_gray", "u_ring.rd_gray"]
reason = "Gray pointers of the ring FIFO, which change one bit a step, each bit into a two-flop synchronizer of the reading side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.fifo_req", "u_ring.core_fifo_rst"]
reason = "the FIFO reset handshake, in which the ring side raises a request level to the core and the core side answers with a level of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.mirror_req", "u_ring.mirror_ack_q"]
reason = "the status mirror handshake, in which each round sends a request toggle to the core and the acknowledge toggle comes back to the ring"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_reset_flag", "u_ring.u_sync_core_reset.sync"]
reason = "the core reset flag into the ring, and the ring's synchronized copy of it back to the core, which clears the flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.stage2"]
reason = "the ring reset into the core through its own two-flop synchronizer, for the serving map's rule on both resets"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_entry[*].word"]
to = ["u_ring.cmd_q"]
reason = "a FIFO entry is written before the write pointer moves past it, and cmd_q takes it only on a pop, which needs the synchronized write pointer to show it"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot"]
to = ["u_ring.mirror", "u_ring.snap_taken", "u_ring.snap_pending", "u_ring.snap_serve"]
reason = "the snapshot loads only when a mirror request arrives, and the ring copies it once the synchronized acknowledge toggle has come back, after which it holds until the next request"

# Faults of the build
# A zero-dose pixel that also stops stage 3 keeps the previous pixel's clamp flags, so the
# clamp counts go wrong.
[[fault]]
patch = "tests/faults/lp_zero_dose_stage3.patch"
build = "make lp-src"
fails = "bench"

# A lane's row-group A share registers load behind the request of the lane next to it, so a
# requested share can be summed stale.
[[fault]]
patch = "tests/faults/lp_share_neighbour_request.patch"
build = "make lp-src"
fails = "bench"

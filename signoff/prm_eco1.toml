# Sign-off of prm release 1.1, release 1.0's function with the ID revision and the stripe mark rule

include = "signoff/prm.limits.toml"
design = "eco/design.json"

# A build in another folder is judged with -D build=FOLDER, as make signoff does.
[vars]
build = "build"

[files]
synth = "$build/eco/synth/prm.v"
def = "$build/eco/flow/6_final.def"
gds = "$build/eco/flow/6_final.gds"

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

# Bumps 50 um apart for each rail, the VSS ones between the VDD ones, each over a crossing of
# its own rail's M8 and M9 straps
[power]
sources.VDD = [["M9", 6.28, 13.0], ["M9", 56.28, 13.0], ["M9", 106.28, 13.0], ["M9", 156.28, 13.0], ["M9", 6.28, 63.0], ["M9", 56.28, 63.0], ["M9", 106.28, 63.0], ["M9", 156.28, 63.0], ["M9", 6.28, 113.0], ["M9", 56.28, 113.0], ["M9", 106.28, 113.0], ["M9", 156.28, 113.0]]
sources.VSS = [["M9", 33.08, 38.0], ["M9", 83.08, 38.0], ["M9", 133.08, 38.0], ["M9", 183.08, 38.0], ["M9", 33.08, 88.0], ["M9", 83.08, 88.0], ["M9", 133.08, 88.0], ["M9", 183.08, 88.0]]

# Release 1.1 takes release 1.0's place on the chip, so its outline, pins and supply mesh are
# held to release 1.0's layout.
[frozen]
start = "$build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "release 1.1 is a drop-in for release 1.0, with the same outline, pins, supply mesh and bumps"

# Faults of release 1.1: each leaves out one of the two changes.
[[fault]]
patch = "tests/faults/eco1_no_id.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_no_mark_rule.patch"
build = "make eco-src"
fails = "bench"

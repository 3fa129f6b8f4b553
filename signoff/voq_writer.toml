include = "signoff/voq_writer.limits.toml"
design = "designs/voq_writer.json"
# the top reads four slices and the classifier flat, so every tool gets four times its time-out
patience = 4

# the ECO's results; -D eco=FOLDER judges a copy of an earlier round
[vars]
eco = "build/flow/voq_writer/results/asap7/voq_writer/eco"

[files]
synth = "build/flow/voq_writer/results/asap7/voq_writer/base/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/voq_writer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_writer.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "voq_slice"
lef = "build/flow/views/voq_slice.lef"
gds = "build/flow/voq_slice/results/asap7/voq_slice/eco/6_final.gds"
lib = { slow = "build/flow/views/voq_slice_slow.lib", typical = "build/flow/views/voq_slice_typical.lib", fast = "build/flow/views/voq_slice_fast.lib" }

[[macro]]
name = "voq_classifier"
lef = "build/flow/views/voq_classifier.lef"
gds = "build/flow/voq_classifier/results/asap7/voq_classifier/eco/6_final.gds"
lib = { slow = "build/flow/views/voq_classifier_slow.lib", typical = "build/flow/views/voq_classifier_typical.lib", fast = "build/flow/views/voq_classifier_fast.lib" }

[[allow]]
what = "unread_input"
names = ["fs_grant[26]", "fs_grant[27]", "fs_grant[28]", "fs_grant[29]", "fs_grant[30]", "fs_grant[31]", "fs_grant[32]",
  "fs_grant[33]", "fs_grant[34]", "fs_grant[35]", "fs_grant[36]", "fs_grant[37]", "fs_grant[38]", "fs_grant[39]",
  "fs_grant[66]", "fs_grant[67]", "fs_grant[68]", "fs_grant[69]", "fs_grant[70]", "fs_grant[71]", "fs_grant[72]",
  "fs_grant[73]", "fs_grant[74]", "fs_grant[75]", "fs_grant[76]", "fs_grant[77]", "fs_grant[78]", "fs_grant[79]"]
reason = "bits 39 to 26 of each grant lane carry the fabric scheduler's head field, which the interface reserves and the writer ignores"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bus.ring_ack", "u_ring_node.core_req"]
reason = "the ring's request and the core's acknowledge form a four-phase handshake, each taken through a two-stage voq_sync in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame"]
to = ["u_register_bus.cfg_addr", "u_register_bus.cfg_wdata", "u_register_bus.cfg_write", "u_register_bus.target"]
reason = "the ring node holds address, write flag and data while its request is high, and the register bus loads them only on the cycle that the synchronized request launches"

[[crossing]]
scheme = "qualified"
from = ["u_register_bus.ring_rdata", "u_register_bus.ring_err"]
to = ["u_ring_node.frame", "u_ring_node.answer_err"]
reason = "the register bus holds read data and error with its acknowledge, and the ring node takes them once the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the ring domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the core domain's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring_node.u_reset_sync.stage1"]
modes = ["func"]
reason = "the ring node reports a core in reset, taking the raw reset as a level through a two-stage voq_sync in ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_classifier.rst_n", "u_slice*.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own voq_reset_sync, which the partition's own crossings check judges"

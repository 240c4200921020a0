include = "signoff/hutia_eis.limits.toml"
design = "design.json"
# About 100,000 cells after the tree and hold repair: every tool gets three
# times its default time-out.
patience = 3

[files]
synth = "build/flow/results/asap7/hutia_eis/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hutia_eis/base/6_final.odb"
gds = "build/flow/results/asap7/hutia_eis/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=4k120"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode at 0"

[[retimed]]
registers = ["pose.history*"]
reason = "synthesis maps the pose history shift array as a memory and names its bits by a flat index under its first entry"

[[retimed]]
registers = ["cache.gather.issue_address*", "cache.gather.select_address*", "cache.gather.issue_bank*", "cache.gather.select_bank*", "cache.gather.select_position*", "cache.gather.address_bank*", "cache.gather.address_position*", "cache.gather.read_bank*", "cache.gather.read_position*", "cache.gather.cross_position*", "cache.issue_index_top*", "cache.issue_index_bottom*", "cache.issue_slot*", "cache.input_count*", "cache.fetch.request_queue.entry*", "cache.prefetch.check_first", "cache.prefetch.check_last", "coord.terms_*", "coord.step_*", "coord.lane*.interpolator.partial_sum_*", "homography.start_value*", "pose.start_value*", "gen_sampler*.sampler.fraction_y*", "gen_sampler*.sampler.stage1_valid", "cache.ahead_slot*", "cache.prefetch.request_index*"]
reason = "synthesis merges register bits whose next states are equal and removes constant ones, and renames two 2-bit counters, so these RTL registers have no partner of their own in the netlist"

[[retimed]]
registers = ["pose.start_event", "packer.stop_before"]
reason = "registered copies of frame_start and of the core's stop level, which synthesis merges with the cache's own copies (cache.start_local, cache.stop_local) because their next states are equal"

[[crossing]]
scheme = "synchroniser"
from = ["regs.request", "regs.request_ack", "regs.request_busy", "regs.stop_bit", "regs.status_request", "regs.status_ack", "regs.request_open", "regs.request_open_ack"]
reason = "four-phase request and acknowledge of the configuration and status crossings, the stop level, the core's out-of-reset level that lets a request survive an APB reset, and its answer from the APB side, each through hutia_sync"

[[crossing]]
scheme = "qualified"
from = ["regs.held_config", "regs.held_start", "regs.status_held"]
reason = "held copies, loaded before their request rises and read only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through hutia_reset_sync in their own domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in scan shift, where the resets are held inactive"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_arlen", "m_axi_arcache", "m_axi_arprot"]
reason = "the interface specification (Ports): reads are 64-byte aligned bursts of four beats (ARLEN 3), ARCACHE 4'b0011 and ARPROT 3'b000"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]", "m_axis_tdata[125]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "the design plan (Formats, Frames in DRAM and on the stream) and the interface specification (Ports): twelve 10-bit samples fill bits 119 to 0 of a beat, and bits 127 to 120 are zero"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[120]", "m_axi_rdata[121]", "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]"]
reason = "source frames are packed as the output is, twelve 10-bit samples in bits 119 to 0 of each 16-byte word (design plan, Formats, Frames in DRAM and on the stream), so bits 127 to 120 carry no sample"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the interface specification (Ports): registers are 32-bit words, so address bits 1:0 are ignored, and the protection attributes are ignored"

[[rebuilt]]
committed = "views/hutia_eis.lef"
built = "build/flow/views/hutia_eis.lef"

[[rebuilt]]
committed = "views/hutia_eis_slow.lib"
built = "build/flow/views/hutia_eis_slow.lib"

[[rebuilt]]
committed = "views/hutia_eis_fast.lib"
built = "build/flow/views/hutia_eis_fast.lib"

[[rebuilt]]
committed = "views/hutia_eis_func.sdc"
built = "build/flow/views/hutia_eis_func.sdc"

[[rebuilt]]
committed = "views/hutia_eis_shift.sdc"
built = "build/flow/views/hutia_eis_shift.sdc"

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

[[crossing]]
scheme = "synchroniser"
from = ["regs.request", "regs.request_ack", "regs.request_busy", "regs.stop_bit", "regs.status_request", "regs.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status crossings, and the stop level, each through hutia_sync"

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

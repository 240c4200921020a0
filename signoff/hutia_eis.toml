include = "signoff/hutia_eis.limits.toml"
design = "design.json"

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

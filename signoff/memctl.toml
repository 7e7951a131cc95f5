include = "signoff/memctl.limits.toml"
name = "memctl"
design = "blocks/memctl/design.json"
patience = 4

[vars]
run = "base"
config = "full"

[files]
synth = "build/memctl-$config/results/asap7/memctl/$run/1_2_yosys.v"
odb = "build/memctl-$config/results/asap7/memctl/$run/6_final.odb"
gds = "build/memctl-$config/results/asap7/memctl/$run/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["blocks/memctl/constraints/func.sdc"]

[[mode]]
name = "test"
sdc = ["blocks/memctl/constraints/test.sdc"]

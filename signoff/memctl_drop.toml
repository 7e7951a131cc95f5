# revision 2 of memctl (doc/memctl.rst, Revision 2), built by the drop configurations
include = "signoff/memctl.limits.toml"
name = "memctl-drop"
design = "blocks/memctl/design_r2.json"
patience = 4

[vars]
run = "base"
config = "drop"

[files]
synth = "build/memctl-$config/results/asap7/memctl/$run/1_2_yosys.v"
odb = "build/memctl-$config/results/asap7/memctl/$run/6_final.odb"
gds = "build/memctl-$config/results/asap7/memctl/$run/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["blocks/memctl/constraints/func_r2.sdc"]

[[mode]]
name = "test"
sdc = ["blocks/memctl/constraints/test_r2.sdc"]

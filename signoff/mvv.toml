include = ["signoff/mvv.limits.toml", "signoff/mvv.common.toml"]
design = "design.json"
patience = 4

# The flow's work folder and variant: a run kept elsewhere is judged with
# -D work=NAME, and the ECO stage's database with -D variant=eco
[vars]
work = "flow"
variant = "eco"

[files]
synth = "build/$work/results/asap7/mvv/base/1_2_yosys.v"
odb = "build/$work/results/asap7/mvv/$variant/6_final.odb"
gds = "build/$work/results/asap7/mvv/$variant/6_final.gds"

include = ["signoff/mvv.limits.toml", "signoff/mvv.common.toml"]
design = "build/fix/src/design.json"
patience = 4

# The functional ECO on release 1.3's database (make fix): the design with
# eco/*.patch applied (make fix-src), its own synthesis, and the ECO's database
[vars]
work = "flow"
variant = "fix"

[files]
synth = "build/$work/fix_synth/results/asap7/mvv/base/1_2_yosys.v"
odb = "build/$work/results/asap7/mvv/$variant/6_final.odb"
gds = "build/$work/results/asap7/mvv/$variant/6_final.gds"

# Release 1.3's cells keep their places, the ports and pins their shapes and
# order, and the outline its size
[frozen]
start = "build/$work/results/asap7/mvv/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.stall_hold_q$_DFFE_PN_"]
reason = "the ECO's one new register joins held_q's clock leaf"

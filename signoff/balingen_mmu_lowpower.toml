include = ["signoff/balingen_mmu_lowpower.limits.toml", "signoff/balingen_mmu_compact_bumps.toml", "signoff/balingen_mmu_common.toml"]
design = "build/lowpower/design.json"

# The final layout, from the ECO stage
[vars]
layout = "build/lowpower/flow/results/asap7/balingen_mmu/lowpower_final/6_final"

[files]
synth = "build/lowpower/synth/balingen_mmu.v"
def = "$layout.def"
gds = "$layout.gds"

# The 900 MHz modes; the power check's settings are all in the limits
[[mode]]
name = "func"
sdc = ["constraints/balingen_mmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balingen_mmu_shift.sdc"]

# The revision drops into the compact derivative's slot: its pins, their order and the outline are
# the compact derivative's final layout's
[frozen]
start = "build/compact/flow/results/asap7/balingen_mmu/compact_final/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power revision takes the compact derivative's slot, pin table and abstract at the level above"

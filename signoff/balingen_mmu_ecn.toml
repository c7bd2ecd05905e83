include = ["signoff/balingen_mmu.limits.toml", "signoff/balingen_mmu_bumps.toml", "signoff/balingen_mmu_common.toml", "signoff/balingen_mmu_900mhz.toml"]
design = "build/ecn/design.json"

# The final layout, from the ECO stage
[vars]
layout = "build/ecn/flow/results/asap7/balingen_mmu/ecn_final/6_final"

[files]
synth = "build/ecn/synth/balingen_mmu.v"
def = "$layout.def"
gds = "$layout.gds"


# The base revision's outline and pins, unchanged
[frozen]
start = "build/flow/results/asap7/balingen_mmu/base_final/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the ECN revision is laid out in the base revision's outline with every pin unmoved"

include = ["signoff/balingen_mmu.limits.toml", "signoff/balingen_mmu_bumps.toml", "signoff/balingen_mmu_common.toml", "signoff/balingen_mmu_900mhz.toml"]
design = "design.json"

# The final layout, from the ECO stage
[vars]
layout = "build/flow/results/asap7/balingen_mmu/base_final/6_final"

[files]
synth = "build/synth/balingen_mmu.v"
def = "$layout.def"
gds = "$layout.gds"


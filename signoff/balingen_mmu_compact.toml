include = ["signoff/balingen_mmu_compact.limits.toml", "signoff/balingen_mmu_compact_bumps.toml", "signoff/balingen_mmu_common.toml", "signoff/balingen_mmu_900mhz.toml"]
design = "build/compact/design.json"

# The final layout, from the ECO stage
[vars]
layout = "build/compact/flow/results/asap7/balingen_mmu/compact_final/6_final"

[files]
synth = "build/compact/synth/balingen_mmu.v"
def = "$layout.def"
gds = "$layout.gds"

# Every pin keeps the ECN revision's edge, layer and order; the outline is the derivative's own, so
# the positions are spread again and only their order is held
[frozen]
start = "build/ecn/flow/results/asap7/balingen_mmu/ecn_final/6_final.def"
keep = ["pin_order"]
reason = "the compact derivative takes a new slot in a smaller outline, with every pin on the ECN revision's edge and layer and in its order"

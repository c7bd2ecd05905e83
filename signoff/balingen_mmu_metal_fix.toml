include = ["signoff/balingen_mmu.limits.toml", "signoff/balingen_mmu_bumps.toml", "signoff/balingen_mmu_common.toml", "signoff/balingen_mmu_900mhz.toml"]
design = "build/metal_fix/design.json"

# The base revision's final layout after the metal-only ECO
[vars]
layout = "build/metal_fix/flow/results/asap7/balingen_mmu/metal_fix_final/6_final"

# The patched RTL synthesized afresh, which equivalence compares with the changed layout
[files]
synth = "build/metal_fix/synth/balingen_mmu.v"
def = "$layout.def"
gds = "$layout.gds"

# Every cell of the base revision in its place, fill included: a change in metal alone
[frozen]
start = "build/flow/results/asap7/balingen_mmu/base_final/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the metal fix reuses the base revision's base layers, so only wires and vias may change"

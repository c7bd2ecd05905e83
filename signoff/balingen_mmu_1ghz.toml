include = ["signoff/balingen_mmu_1ghz.limits.toml", "signoff/balingen_mmu_bumps.toml", "signoff/balingen_mmu_common.toml"]
design = "build/1ghz/design.json"

# The final layout, from the ECO stage
[vars]
layout = "build/1ghz/flow/results/asap7/balingen_mmu/1ghz_final/6_final"

[files]
synth = "build/1ghz/synth/balingen_mmu.v"
def = "$layout.def"
gds = "$layout.gds"

# The specification's macro power at 900 MHz, scaled to 1 GHz at the same energy per access
[power]
macro_mw = { fakeram_256x64 = 4.44, fakeregfile_32x46 = 1.67 }

# The functional constraints at core_clk's 1,000 ps
[[mode]]
name = "func"
sdc = ["constraints/balingen_mmu_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/balingen_mmu_shift.sdc"]

# The base revision's outline and pins, unchanged
[frozen]
start = "build/flow/results/asap7/balingen_mmu/base_final/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1 GHz grade is laid out in the base revision's outline with every pin unmoved, so either grade fits one slot"

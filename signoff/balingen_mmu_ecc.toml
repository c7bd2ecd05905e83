include = ["signoff/balingen_mmu_ecc.limits.toml", "signoff/balingen_mmu_bumps.toml", "signoff/balingen_mmu_common.toml"]
design = "build/ecc/design.json"

# The final layout, from the ECO stage
[vars]
layout = "build/ecc/flow/results/asap7/balingen_mmu/ecc_final/6_final"

[files]
synth = "build/ecc/synth/balingen_mmu.v"
def = "$layout.def"
gds = "$layout.gds"

# The 900 MHz modes; the power check's settings are all in the limits
[[mode]]
name = "func"
sdc = ["constraints/balingen_mmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balingen_mmu_shift.sdc"]

# Each descriptor bank's two halves; the kit's model merges writes and drives X while disabled, so
# the project's own stands in
[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]
lib = { slow = "build/views/fakeram7_256x34.lib", typical = "build/views/fakeram7_256x34.lib", fast = "build/views/fakeram7_256x34.lib" }

# The derivative drops into release 1.0's slot: the base revision's outline and every pin
[frozen]
start = "build/flow/results/asap7/balingen_mmu/base_final/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the ECC derivative takes the slot, pin table and abstract of the base, ECN and 1 GHz parts"

# Faults of the design review's rows V1 to V5 and the refused refill, each a change to the derivative's
# built source that its ECC cases must catch. V5's cases need about 280,000 edges, so they run as the
# project's own test, apart from the bench's runs.
[[fault]]
name = "ecc_v1_pops_first"
patch = "tests/faults/ecc_v1_pops_first.patch"
fails = "bench"

[[fault]]
name = "ecc_v1_lowest_bank_kind"
patch = "tests/faults/ecc_v1_lowest_bank_kind.patch"
fails = "bench"

[[fault]]
name = "ecc_v2_disarm_wins"
patch = "tests/faults/ecc_v2_disarm_wins.patch"
fails = "bench"

[[fault]]
name = "ecc_v2_write_suppresses"
patch = "tests/faults/ecc_v2_write_suppresses.patch"
fails = "bench"

[[fault]]
name = "ecc_v3_both_flipped"
patch = "tests/faults/ecc_v3_both_flipped.patch"
fails = "bench"

[[fault]]
name = "ecc_v4_raw_next_bank"
patch = "tests/faults/ecc_v4_raw_next_bank.patch"
fails = "bench"

[[fault]]
name = "ecc_refused_checked"
patch = "tests/faults/ecc_refused_checked.patch"
fails = "bench"

[[fault]]
name = "ecc_v5_wraps"
patch = "tests/faults/ecc_v5_wraps.patch"
command = "make --no-print-directory ecc-saturation"
says = "ecc-saturation: FAIL"

include = "signoff/balingen_mmu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/balingen_mmu.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/balingen_mmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balingen_mmu_shift.sdc"]

# Settings of the 900 MHz revisions

# The specification's assumed power of each macro
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeregfile_32x46 = 1.5 }

[[mode]]
name = "func"
sdc = ["constraints/balingen_mmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balingen_mmu_shift.sdc"]

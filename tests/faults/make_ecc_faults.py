#!/usr/bin/env python3
"""Writes the ECC derivative's planted faults (tests/faults/ecc_*.patch) from its built sources.

Run from the project's root after `make REVISION=ecc source`. Each fault is a few line replacements in
build/ecc/source; the patch holds their unified diff behind a header that names the fault."""
import difflib, pathlib, sys
root = pathlib.Path('.')
src = root / 'build/ecc/source'
faults = {
 'ecc_v1_pops_first': ('rtl/mmu_desc_store.sv',
   "V1: among uncorrected errors at one edge, the pops are taken before the refill",
   [("    if (refill_uncorrected || (refill_corrected && pop_uncorrected_held == '0)) begin",
     "    if ((refill_uncorrected && pop_uncorrected_held == '0) || (refill_corrected && pop_uncorrected_held == '0)) begin")]),
 'ecc_v1_lowest_bank_kind': ('rtl/mmu_desc_store.sv',
   "V1: the pop taken is the lowest failing bank's, whatever its kind",
   [("      if (pop_corrected[b] && !(pop_found && pop_kind)) begin",
     "      if (pop_corrected[b] || pop_uncorrected[b]) begin"),
    ("      if (pop_uncorrected[b]) begin\n        pop_found = 1'b1;\n        pop_kind = 1'b1;\n        pop_bank = 3'(b);",
     "      if (pop_uncorrected[b]) begin\n        pop_found = 1'b1;\n        pop_kind = 1'b1;")]),
 'ecc_v2_disarm_wins': ('rtl/mmu_desc_store.sv',
   "V2: a word entering at the edge of a write to ECC_INJECT disarms it, and the write is lost",
   [("      ecc_inject <= write_ecc_inject ? ecc_inject_data : '0;",
     "      ecc_inject <= write_ecc_inject && !inject_used ? ecc_inject_data : '0;")]),
 'ecc_v2_write_suppresses': ('rtl/mmu_desc_store.sv',
   "V2: a write to ECC_INJECT at the edge a word enters leaves that word without the old flips",
   [("    assign inject_offer[k] = inject_armed && offer_taken[k] && offer_bank[k] == inject_bank;",
     "    assign inject_offer[k] = inject_armed && !write_ecc_inject && offer_taken[k] && offer_bank[k] == inject_bank;")]),
 'ecc_v3_both_flipped': ('rtl/mmu_desc_store.sv',
   "V3: a post and a link entering the armed bank at one edge both take the flips",
   [("    assign inject_link[b] = inject_armed && inject_bank == 3'(b) && link_push[b] && !post_push[b];",
     "    assign inject_link[b] = inject_armed && inject_bank == 3'(b) && link_push[b];")]),
 'ecc_v4_raw_next_bank': ('rtl/mmu_queue_head.sv',
   "V4: in the hold cycle after a refill error, eligibility takes the next bank of the raw return",
   [("  assign next_bank = cache_load ? return_descriptor.next[2:0] : cached.next[2:0];",
     "  logic [2:0] raw_next_bank;\n  always_ff @(posedge clk) begin\n    if (return_hit) begin\n      raw_next_bank <= return_descriptor.next[2:0];\n    end\n  end\n  assign next_bank = check_hold ? raw_next_bank : cache_load ? return_descriptor.next[2:0] : cached.next[2:0];")]),
 'ecc_v5_wraps': ('rtl/mmu_desc_store.sv',
   "V5: the error counters add only while below 0xFFFF, so 0xFFFE + 2 wraps to 0",
   [("      ecc_corrected <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];\n      ecc_uncorrected <= uncorrected_sum[16] ? 16'hFFFF : uncorrected_sum[15:0];",
     "      ecc_corrected <= clear_ecc_corrected || ecc_corrected != 16'hFFFF ? corrected_sum[15:0] : 16'hFFFF;\n      ecc_uncorrected <= clear_ecc_uncorrected || ecc_uncorrected != 16'hFFFF ? uncorrected_sum[15:0] : 16'hFFFF;")]),
 'ecc_refused_checked': ('rtl/mmu_desc_store.sv',
   "Refused refill: the check, and the clock gate of its registers, are gated on the return's valid instead of its hit",
   [("  assign refill_error_found = refill_hit && syndrome_found != '0;",
     "  assign refill_error_found = refill_return_valid && syndrome_found != '0;"),
    ("  assign refill_check_enable = !rst_n || refill_hit || refill_error;",
     "  assign refill_check_enable = !rst_n || refill_return_valid || refill_error;")]),
}
for name, (rel, what, edits) in faults.items():
    text = (src / rel).read_text()
    new = text
    for old, rep in edits:
        if new.count(old) != 1:
            sys.exit(f'{name}: {old[:40]!r} found {new.count(old)} times')
        new = new.replace(old, rep)
    diff = difflib.unified_diff(text.splitlines(True), new.splitlines(True),
                                f'a/build/ecc/source/{rel}', f'b/build/ecc/source/{rel}')
    head = (f"deliberate test bug: {what}.\n"
            f"A fault for the ECC derivative's sign-off, applied to its built source (patch -p1 from the\n"
            f"project's root); the ECC cases of the derivative's bench must fail on it. Written by\n"
            f"tests/faults/make_ecc_faults.py.\n")
    (root / 'tests/faults' / f'{name}.patch').write_text(head + ''.join(diff))
    print(name)

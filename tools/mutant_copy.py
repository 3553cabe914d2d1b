#!/usr/bin/env python3
# Writes a copy of the RTL with one surviving mutant of sign-off's mutants check
# applied by hand, so that the bench run written for it can be seen to fail on it.
# Each change is a list of exact text replacements; a replacement that does not
# match exactly once fails, so a changed RTL cannot silently yield an unchanged
# copy. A mutant drawn in one slice instance is applied in that slice alone,
# through a port mutant_here tied to (slice_id == N).
#
#   mutant_copy.py CASE RTL_DIR OUT_DIR
#
# Cases (level, number in mutants.csv of the last whole sign-off, change):
#   cfg_before    slice #10: u_slice0, rtl/atc_slice.sv:874, the value after
#                 'cfg_before_q <= 1'b1;' inverted
#   free_race     slice #18: u_slice0, rtl/atc_slice_miss_table.sv:424,
#                 'lookup_miss && match[entry]' stuck at 0 in free_now (entry 16,
#                 the bit drawn)
#   retired       slice #20: u_slice0, rtl/atc_slice_miss_table.sv:472, the value
#                 after 'retired[entry] <= 1'b1;' inverted (entry 18, the bit drawn)
#   pool_slot_15  slice #98: u_slice0, rtl/atc_slice_miss_table.sv:341,
#                 slot_before[15] stuck at 1 in release_before
#   wc_duplicate  top #90: rtl/atc_walker.sv:492, 'result_pasid == insert_pasid'
#                 stuck at 0 in check_pending
#   large_page    top #98: u_slice6, rtl/atc_slice_set_state.sv:32, install_write
#                 inverted as the condition of the large_page update
#   fill_queue    top #101: u_slice1, rtl/atc_slice_miss_table.sv:276,
#                 'queue_tail == INDEX_BITS'(entry)' stuck at 1 (place 15, the bit
#                 drawn)
#   parked_reset  slice #22: every slice, rtl/atc_slice_miss_table.sv:410,
#                 local_rst_n inverted in 'parked_count[entry] <= '0' (entry 10,
#                 the bit drawn): parked_count[10] keeps its value over a reset

import pathlib
import shutil
import sys

# Port mutant_here of the miss table, tied in the slice
MISS_TABLE_PORT = [
    ("atc_slice_miss_table.sv",
     "  input  logic        scan_en,\n",
     "  input  logic        scan_en,\n  input  logic        mutant_here,\n"),
]


def miss_table_tie(slice_number):
    return [("atc_slice.sv",
             "    .scan_en            (scan_en),\n",
             "    .scan_en            (scan_en),\n    .mutant_here        (slice_id == 3'd%d),\n" % slice_number)]


# Wire mutant_here inside the slice
def slice_wire(slice_number):
    return [("atc_slice.sv",
             "  assign scan_out = '0;\n",
             "  assign scan_out = '0;\n  wire mutant_here = slice_id == 3'd%d;\n" % slice_number)]


CASES = {
    "cfg_before": slice_wire(0) + [
        ("atc_slice.sv",
         "      end else if (mark_before) begin\n        cfg_before_q <= 1'b1;\n      end\n",
         "      end else if (mutant_here) begin\n        cfg_before_q <= !(mark_before || cfg_before_q);\n"
         "      end else if (mark_before) begin\n        cfg_before_q <= 1'b1;\n      end\n"),
    ],
    "free_race": MISS_TABLE_PORT + miss_table_tie(0) + [
        ("atc_slice_miss_table.sv",
         "!referenced[entry] && !(lookup_miss && match[entry])\n",
         "!referenced[entry] && !(lookup_miss && match[entry] && !(mutant_here && entry == 16))\n"),
    ],
    "retired": MISS_TABLE_PORT + miss_table_tie(0) + [
        ("atc_slice_miss_table.sv",
         "          if (install_done_onehot[entry] || (head_drop && head_onehot[entry])) begin\n"
         "            retired[entry] <= 1'b1;\n",
         "          if (mutant_here && entry == 18) begin\n"
         "            retired[entry] <= !(retired[entry] || install_done_onehot[entry] || (head_drop && head_onehot[entry]));\n"
         "          end else if (install_done_onehot[entry] || (head_drop && head_onehot[entry])) begin\n"
         "            retired[entry] <= 1'b1;\n"),
    ],
    "pool_slot_15": MISS_TABLE_PORT + miss_table_tie(0) + [
        ("atc_slice_miss_table.sv",
         "release_before = release_before | (slot_before[slot] & release_pick[slot]);",
         "release_before = release_before | ((slot_before[slot] | (mutant_here && slot == 15)) & release_pick[slot]);"),
    ],
    "wc_duplicate": [
        ("atc_walker.sv",
         "                      && (result_pasid == insert_pasid)\n",
         "                      && 1'b0\n"),
    ],
    "large_page": [
        ("atc_slice_set_state.sv",
         "  input  logic       install_write,\n",
         "  input  logic       install_write,\n  input  logic       mutant_here,\n"),
        ("atc_slice_set_state.sv",
         "        way_valid[read_set] <= way_valid[read_set] | install_way;\n"
         "        large_page[read_set] <= large_page[read_set] || install_large;\n"
         "      end\n",
         "        way_valid[read_set] <= way_valid[read_set] | install_way;\n"
         "      end\n"
         "      if (install_write ^ mutant_here) begin\n"
         "        large_page[read_set] <= large_page[read_set] || install_large;\n"
         "      end\n"),
        ("atc_slice.sv",
         "    .install_write (l1_install),\n",
         "    .install_write (l1_install),\n    .mutant_here   (slice_id == 3'd6),\n"),
    ],
    "fill_queue": MISS_TABLE_PORT + miss_table_tie(1) + [
        ("atc_slice_miss_table.sv",
         "if (fill_write && queue_tail == INDEX_BITS'(entry)) begin",
         "if (fill_write && (queue_tail == INDEX_BITS'(entry) || (mutant_here && entry == 15))) begin"),
    ],
    # Drawn at the slice level, so in every slice: no mutant_here
    "parked_reset": [
        ("atc_slice_miss_table.sv",
         "      for (int entry = 0; entry < ENTRIES; entry++) begin\n"
         "        parked_count[entry] <= '0;\n"
         "      end\n",
         "      for (int entry = 0; entry < ENTRIES; entry++) begin\n"
         "        if (entry != 10) begin\n"
         "          parked_count[entry] <= '0;\n"
         "        end\n"
         "      end\n"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit("usage: mutant_copy.py {%s} RTL_DIR OUT_DIR" % ",".join(sorted(CASES)))
    case, rtl_dir, out_dir = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])

    # A fresh copy of the RTL
    if out_dir.exists():
        shutil.rmtree(out_dir)
    shutil.copytree(rtl_dir, out_dir)

    # Each replacement must match exactly once
    for name, old, new in CASES[case]:
        path = out_dir / name
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit("mutant_copy: %s: a replacement of case %s is not found once" % (name, case))
        path.write_text(text.replace(old, new))

    print("mutant_copy: %s written with mutant %s" % (out_dir, case))


if __name__ == "__main__":
    main()

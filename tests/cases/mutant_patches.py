#!/usr/bin/env python3
"""Mutant survivors as RTL edits

mutant_patches.py NAME RTL_DIR OUT_DIR, or mutant_patches.py --list
"""
import pathlib
import re
import shutil
import sys

# Each survivor of the mutation check is restated as one edit of the
# source, because the check's own mutated netlist is not RTL that a proof
# can set beside the original. Fields: level, file, pattern, replacement,
# change.
PATCHES = {
    "cluster-1": ("tse_cluster", "tse_cluster_queue.sv",
                  r"\(others_closed \| ~single_closed\[pick_q\]\)",
                  "(~others_closed | ~single_closed[pick_q])",
                  "others_closed inverted in the pick after a start"),
    "cluster-15": ("tse_cluster", "tse_cluster_queue.sv",
                   r"single_closed\[core\] = closed_q\[core\] == 5'd1;",
                   "single_closed[core] = closed_q[core ^ 8] == 5'd1;",
                   "single_closed reads the closed count of core ^ 8"),
    "cluster-19": ("tse_cluster", "tse_cluster_egress.sv",
                   r"(  always_ff @\(posedge clk\) begin\n    if \(!rst_n\) begin\n)      credits_owed_q <= '0;\n",
                   r"\1      credits_owed_q <= credits_due - CREDIT_BITS'(credits_due != '0);\n",
                   "credits_owed_q loses its reset and keeps counting in reset"),
    "cluster-104": ("tse_cluster", "tse_cluster_queue.sv",
                    r"end else if \(stream_start\) begin\n      pick_valid_q <= pick_started\[4\];",
                    "end else if (1'b0) begin\n      pick_valid_q <= pick_started[4];",
                    "the pick register ignores stream_start"),
    "cluster-112": ("tse_cluster", "tse_cluster_queue.sv",
                    r"        count_q\[core\] <= '0;\n",
                    "        count_q[core] <= count_q[core] + 5'(write_here[core]"
                    " & ~(stream_active_q & (stream_core_q == 4'(core))))"
                    " - 5'(~write_here[core] & stream_active_q & (stream_core_q == 4'(core)));\n",
                    "count_q loses its reset and keeps counting in reset"),
    "hub-4": ("tse_hub", "tse_hub.sv",
              r"\.target_valid          \(flit_taken & ~flit_sync\)",
              ".target_valid          (flit_taken & flit_sync)",
              "pending bits set from the sync instead of the entries"),
    "hub-15": ("tse_hub", "tse_hub_retire.sv",
               r"clear\[t\]\[c\*CORES_PER_CLUSTER\+k\] = ack_valid\[c\]",
               "clear[t][c*CORES_PER_CLUSTER+k] = (c == 1 ? 1'b1 : ack_valid[c])",
               "ack port 1 taken as valid in every cycle"),
    "hub-16": ("tse_hub", "tse_hub_upload.sv",
               r"run_q\[c\] <= run_q\[c\] \+ 3'd1;",
               "run_q[c] <= run_q[c ^ 1] + 3'd1;",
               "a port's run count stepped from the neighbouring port's"),
    "hub-21": ("tse_hub", "tse_hub_upload.sv",
               r"waiting\[c\] = asking\[c\] & ~owns_q\[c\];",
               "waiting[c] = asking[c] & ~(owns_q[c] & (c != 3));",
               "port 3 counts as waiting while it owns a bank"),
    "hub-95": ("tse_hub", "tse_hub_upload.sv",
               r"if \(grant_valid_q && grant_bank_q == 1'\(b\) && grant_slot == 3'\(s\)\) begin",
               "if (grant_valid_q && grant_bank_q == 1'(b) && grant_slot == 3'(s) && !(b == 1 && s == 3)) begin",
               "the grant of slot 3 in bank 1 loses its priority over a release"),
    "top-13": ("tse_cluster", "tse_cluster_merge.sv",
               r"\(write_row_q == 4'\(row\)\)\)",
               "(write_row_q == 4'(row) && row != 15))",
               "row 15 of the merge CAM is never written (in every cluster)"),
}


def main():
    if sys.argv[1:] == ["--list"]:
        for name, patch in PATCHES.items():
            print(name, patch[0], patch[4].replace(" ", "_"))
        return 0
    name, rtl_dir, out_dir = sys.argv[1:4]
    level, file_name, pattern, replacement, _ = PATCHES[name]

    # copy the RTL and edit one file
    out = pathlib.Path(out_dir)
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(rtl_dir, out)
    path = out / file_name
    text = path.read_text()
    changed, count = re.subn(pattern, replacement, text)
    if count != 1:
        print(f"patch {name}: FAIL {count} matches in {file_name}")
        return 1
    path.write_text(changed)
    print(f"patch {name}: {file_name} edited")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import pathlib
import sys

# each mutant is a renamed copy of one RTL file with a few exact replacements, and every
# replacement must match the stated number of times, so that a changed RTL line stops the
# proof instead of letting it compare the original with itself
MUTANTS = {
    "scheduler_remaining": {
        "source": "rtl/antenna/sbf_scheduler.sv",
        "edits": [
            ("module sbf_scheduler #(", "module sbf_scheduler_mutant #(", 1),
            ("current_remaining <= ", "remaining_register <= ", 2),
            (
                "    logic [6:0] current_remaining;\n",
                "    logic [6:0] current_remaining;\n"
                "    logic [6:0] remaining_register;\n"
                "\n"
                "    assign current_remaining = {1'b0, remaining_register[5:0]};\n",
                1,
            ),
        ],
    },
    "input_waiting": {
        "source": "rtl/antenna/sbf_input.sv",
        "edits": [
            ("module sbf_input (", "module sbf_input_mutant (", 1),
            (
                "            read_pointer <= 5'd0;\n            waiting <= 1'b0;\n",
                "            read_pointer <= 5'd0;\n            waiting <= 1'b1;\n",
                1,
            ),
        ],
    },
    "input_full": {
        "source": "rtl/antenna/sbf_input.sv",
        "edits": [
            ("module sbf_input (", "module sbf_input_full_mutant (", 1),
            ("    assign write = own && !full;\n", "    assign write = own;\n", 1),
        ],
    },
    "post_sum_gate": {
        "source": "rtl/antenna/sbf_post.sv",
        "edits": [
            ("module sbf_post (", "module sbf_post_mutant (", 1),
            (
                "        .enable    (result_valid),\n        .scan_en   (scan_en),\n",
                "        .enable    (result_valid),\n        .scan_en   (1'b1),\n",
                1,
            ),
        ],
    },
    "broadcast_swap_reset": {
        "source": "rtl/top/sbf_broadcast.sv",
        "edits": [
            ("module sbf_broadcast (", "module sbf_broadcast_mutant (", 1),
            ("            spine_tim_swap <= 1'b0;\n", "            spine_tim_swap <= 1'b1;\n", 1),
        ],
    },
    "crossing_full": {
        "source": "rtl/top/sbf_crossing_fifo.sv",
        "edits": [
            ("module sbf_crossing_fifo #(", "module sbf_crossing_fifo_mutant #(", 1),
            (
                "    assign push = write_valid & ~write_rst & ~write_wait & ~full;\n",
                "    assign push = write_valid & ~write_rst & ~write_wait;\n",
                1,
            ),
        ],
    },
    "packer_position": {
        "source": "rtl/antenna/sbf_packer.sv",
        "edits": [
            ("module sbf_packer #(", "module sbf_packer_mutant #(", 1),
            (
                "assign load = sample_valid & (fill_slot == SLOT_BITS'(k)) & (fill_position == 2'(p));",
                "assign load = sample_valid & (fill_slot == SLOT_BITS'(k)) & ((fill_position == 2'(p)) | (k == 0 && p == 3));",
                1,
            ),
        ],
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output")
    arguments = parser.parse_args()

    mutant = MUTANTS[arguments.mutant]
    text = pathlib.Path(mutant["source"]).read_text()
    for old, new, count in mutant["edits"]:
        found = text.count(old)
        if found != count:
            print(f"mutate: {arguments.mutant}: {old.strip()!r} found {found} times, expected {count}")
            return 1
        text = text.replace(old, new)

    pathlib.Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

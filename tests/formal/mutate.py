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

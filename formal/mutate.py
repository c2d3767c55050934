#!/usr/bin/env python3
"""Mutant copies of RTL modules"""

import pathlib
import sys

# name: (source, module, text in the source, text in the copy)
MUTANTS = {
    "best_swap": (
        "rtl/visor_lane_step_best.sv",
        "visor_lane_step_best",
        "    if (final_candidate.rank.valid & (final_candidate.first | (final_candidate.rank > best_rank))) begin\n"
        "      best_rank <= final_candidate.rank;\n"
        "      best_swap <= final_candidate.swap;\n",
        "    best_swap <= final_candidate.swap;\n"
        "    if (final_candidate.rank.valid & (final_candidate.first | (final_candidate.rank > best_rank))) begin\n"
        "      best_rank <= final_candidate.rank;\n",
    ),
}


def main():
    # Each copy takes the module name with _mutant added, so both can sit in one proof.
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutate.py {'|'.join(MUTANTS)} OUTPUT")
    source, module, old, new = MUTANTS[sys.argv[1]]
    text = pathlib.Path(source).read_text()

    # apply the change and rename the module
    if text.count(old) != 1:
        sys.exit(f"mutate: the changed lines occur {text.count(old)} times in {source}, not once")
    header = f"module {module}\n"
    if text.count(header) != 1:
        sys.exit(f"mutate: no single 'module {module}' line in {source}")
    text = text.replace(old, new).replace(header, f"module {module}_mutant\n")
    pathlib.Path(sys.argv[2]).write_text(text)
    print(f"mutate: {sys.argv[2]} holds {module}_mutant ({sys.argv[1]})")


if __name__ == "__main__":
    main()

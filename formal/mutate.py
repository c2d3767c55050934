#!/usr/bin/env python3
"""Mutant copies of RTL modules"""

import pathlib
import sys

# name: (source, module, [(text in the source, text in the copy), ...])
MUTANTS = {
    "best_swap": (
        "rtl/visor_lane_step_best.sv",
        "visor_lane_step_best",
        [(
            "    if (final_candidate.rank.valid & (final_candidate.first | (final_candidate.rank > best_rank))) begin\n"
            "      best_rank <= final_candidate.rank;\n"
            "      best_swap <= final_candidate.swap;\n",
            "    best_swap <= final_candidate.swap;\n"
            "    if (final_candidate.rank.valid & (final_candidate.first | (final_candidate.rank > best_rank))) begin\n"
            "      best_rank <= final_candidate.rank;\n",
        )],
    ),
    "check_metric": (
        "rtl/visor_lane_report.sv",
        "visor_lane_report",
        [(
            "      {m_pk_kind, m_pk_id, m_pk_metric, m_pk_phase, m_pk_swap} <= check_held;\n",
            "      {m_pk_kind, m_pk_id} <= check_held[REPORT_BITS-1 -: 1 + ID_BITS];\n"
            "      {m_pk_phase, m_pk_swap} <= check_held[PHASE_BITS:0];\n",
        )],
    ),
    # Bit 4 of the register is inverted at its output, so every reader sees it inverted,
    # the register's own hold and count paths included.
    "window_bit": (
        "rtl/visor_lag_slot.sv",
        "visor_lag_slot",
        [
            ("  logic [4:0]                  window;\n",
             "  logic [4:0]                  window;\n"
             "  logic [4:0]                  window_q;\n"),
            ("  assign delay = 3'((int'(start_offset) + SLOT + 3) / 4);\n",
             "  assign delay = 3'((int'(start_offset) + SLOT + 3) / 4);\n"
             "  assign window = window_q ^ 5'b10000;\n"),
            ("  always_ff @(posedge word_clk) begin\n",
             "  always_ff @(posedge word_clk) begin\n"
             "    window_q <= window;\n"),
            ("      window <= '0;\n", "      window_q <= '0;\n"),
            ("      window <= window + 5'(&word);\n", "      window_q <= window + 5'(&word);\n"),
        ],
    ),
    # The FIFO macro's read enable held high at the macro, while its clock gate still takes the enable.
    "read_enable": (
        "rtl/visor_regfile_64x64.sv",
        "visor_regfile_64x64",
        [("    .ren_in   (ren),\n", "    .ren_in   (1'b1),\n")],
    ),
    # The deframer's lookahead read request without its set_valid term.
    "set_valid_term": (
        "rtl/visor_deframer.sv",
        "visor_deframer",
        [("  assign take_reads = set_valid | pending_valid | frame_active;\n",
          "  assign take_reads = pending_valid | frame_active;\n")],
    ),
}


def main():
    # Each copy takes the module name with _mutant added, so both can sit in one proof.
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutate.py {'|'.join(MUTANTS)} OUTPUT")
    source, module, edits = MUTANTS[sys.argv[1]]
    text = pathlib.Path(source).read_text()

    # apply the changes and rename the module
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"mutate: the changed lines occur {text.count(old)} times in {source}, not once")
        text = text.replace(old, new)
    headers = [f"module {module}\n", f"module {module} (\n"]
    if sum(text.count(header) for header in headers) != 1:
        sys.exit(f"mutate: no single 'module {module}' line in {source}")
    for header in headers:
        text = text.replace(header, header.replace(module, f"{module}_mutant"))
    pathlib.Path(sys.argv[2]).write_text(text)
    print(f"mutate: {sys.argv[2]} holds {module}_mutant ({sys.argv[1]})")


if __name__ == "__main__":
    main()

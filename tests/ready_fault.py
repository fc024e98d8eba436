#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ready_fault.py
# Late input ready planted in a copy of the RTL
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import sys

# ==== Faults ====

# Each fault names the file it is planted in and its edits.
# pending: the closing pulse reaches the pending clear one cycle late, so a
# dropped packet holds the input off for a fifth cycle.
# stuck: the stall term is held for one cycle after the lanes advance again.
# iteration: the ellipse solver ends a multiply pass one digit late. The
# extra digit is zero, so every result is the same, but each elliptical
# window's terms take one cycle more for each multiply pass and the build
# holds the input off for longer.
STREAM = "dtm_stream_control.v"
SOLVER = "dtm_ellipse_solver.v"

FAULTS = {
    "pending": (STREAM, [
        ("  reg  pending;\n",
         "  reg  pending;\n"
         "  reg  packet_closed_late;\n"),
        ("      pending <= packet_end | (pending & !packet_closed);\n",
         "      pending <= packet_end | (pending & !packet_closed_late);\n"),
        ("  // A pixel beat in the input register next cycle",
         "  always @(posedge clk) begin\n"
         "    packet_closed_late <= packet_closed;\n"
         "  end\n"
         "\n"
         "  // A pixel beat in the input register next cycle"),
    ]),
    "stuck": (STREAM, [
        ("  wire input_stuck;\n",
         "  wire input_stuck;\n"
         "  wire input_stuck_now;\n"
         "  reg  input_stuck_last;\n"),
        ("  assign input_stuck = !advance_next\n"
         "                     & (accept ? !s_axis_tuser[1] : (input_valid & !take));\n",
         "  assign input_stuck_now = !advance_next\n"
         "                         & (accept ? !s_axis_tuser[1] : (input_valid & !take));\n"
         "\n"
         "  always @(posedge clk) begin\n"
         "    input_stuck_last <= !rst & input_stuck_now;\n"
         "  end\n"
         "\n"
         "  assign input_stuck = input_stuck_now | input_stuck_last;\n"),
    ]),
    "iteration": (SOLVER, [
        ("  assign last_iteration = (phase == PHASE_RUN) & (iterations_left == 4'd1);\n",
         "  assign last_iteration = (phase == PHASE_RUN) & (iterations_left == 4'd0);\n"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description="Plant a late s_axis_tready in a copy of the RTL.")
    parser.add_argument("tree", help="root of the copy")
    parser.add_argument("--fault", choices=sorted(FAULTS), default="pending")
    parser.add_argument("--case", action="append", default=[],
                        help="bench case to keep in the copy's design.json (all if none)")
    args = parser.parse_args()

    name, edits = FAULTS[args.fault]
    path = pathlib.Path(args.tree) / "rtl" / name
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            print(f"FAIL  {path} holds {text.count(old)} copies of {old.strip()!r}, not one")
            return 1
        text = text.replace(old, new)
    path.write_text(text)
    print(f"planted {args.fault} in {path}")

    # Bench cases
    if args.case:
        design_path = pathlib.Path(args.tree) / "design.json"
        design = json.loads(design_path.read_text())
        wanted = [f"+test={case}" for case in args.case]
        missing = [entry for entry in wanted if entry not in design["bench"]["plusargs"]]
        if missing:
            print(f"FAIL  {design_path} has no bench run {' '.join(missing)}")
            return 1
        design["bench"]["plusargs"] = wanted
        design_path.write_text(json.dumps(design, indent=2) + "\n")
        print(f"bench runs in the copy: {' '.join(wanted)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

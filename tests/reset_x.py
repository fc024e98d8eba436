#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x.py
# Four-state reset of the layout netlist
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import time
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent / "gatesim"))

from gate_netlist import CheckError, add_common_arguments, prepare, read_instances, simulate

# The handshakes must be known from the edge at which the pin is first
# sampled high, and the output flags from the edge at which the last leaf
# leaves reset, two edges later (pin register and trunk). The data are
# checked only on edges with tvalid high. scan_out has no function while
# scan_en is low and is not checked.
HANDSHAKES = ("s_axis_tready", "m_axis_tvalid")
FLAGS = ("m_axis_tuser", "m_axis_tlast")
CONTROL_OUTPUTS = HANDSHAKES + FLAGS
QUALIFIED_OUTPUTS = ("m_axis_tdata",)
QUALIFIER = "m_axis_tvalid"
TREE_EDGES = 2


# ==== Bench ====

def write_bench(path, reset_cycles, run_cycles, assert_reset, result_file):
    sampled = CONTROL_OUTPUTS + QUALIFIED_OUTPUTS
    samples = " ".join(["%b"] * len(sampled))
    signals = ", ".join(sampled)
    reset_level = "1'b0" if assert_reset else "1'b1"
    path.write_text(f"""`timescale 1ns / 1ps

module tb;

  localparam RESET_CYCLES = {reset_cycles};
  localparam CYCLES       = {reset_cycles + run_cycles};

  reg         core_clk;
  reg         core_rst_n;
  wire [7:0]  scan_out;
  wire        s_axis_tready;
  wire        m_axis_tvalid;
  wire [95:0] m_axis_tdata;
  wire        m_axis_tuser;
  wire        m_axis_tlast;
  integer     cycle;
  integer     result;

  // The idle source leaves its data undefined
  taupo_dtm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  ({{96{{1'bx}}}}),
    .s_axis_tuser  (2'bxx),
    .s_axis_tlast  (1'bx),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // Inputs change at the falling edge, outputs are sampled late in the high phase
  initial begin
    result = $fopen("{result_file}", "w");
    core_clk   = 1'b0;
    core_rst_n = {reset_level};
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      if (cycle == RESET_CYCLES) begin
        core_rst_n = 1'b1;
      end
      #5 core_clk = 1'b1;
      #4 $fdisplay(result, "%0d %b {samples}", cycle, core_rst_n, {signals});
      #1 core_clk = 1'b0;
    end
    $fdisplay(result, "end");
    $fclose(result);
    $finish;
  end

endmodule
""")


# ==== Analysis ====

def read_samples(path, cycles):
    if not path.is_file():
        raise CheckError(f"simulation wrote no {path}")
    lines = path.read_text().splitlines()
    if len(lines) != cycles + 1 or lines[-1] != "end":
        raise CheckError(f"{path} holds {len(lines)} lines, {cycles + 1} expected")
    ports = CONTROL_OUTPUTS + QUALIFIED_OUTPUTS
    samples = {port: [] for port in ports}
    for number, line in enumerate(lines[:-1]):
        fields = line.split()
        if (len(fields) != len(ports) + 2 or fields[0] != str(number)
                or not all(re.fullmatch(r"[01xzXZ]+", field) for field in fields[1:])):
            raise CheckError(f"{path}:{number + 1}: unparsed sample '{line}'")
        for port, field in zip(ports, fields[2:]):
            samples[port].append(field.lower())
    return samples


def known(value):
    return all(bit in "01" for bit in value)


def known_from(values):
    """First edge from which a value stays 0 or 1, or None."""
    edge = None
    for index, value in enumerate(values):
        if known(value):
            edge = index if edge is None else edge
        else:
            edge = None
    return edge


# ==== Main ====

def main():
    parser = argparse.ArgumentParser(description="Check that control outputs are known after reset")
    add_common_arguments(parser)
    parser.add_argument("--reset-cycles", type=int, default=1, help="edges with core_rst_n low")
    parser.add_argument("--run-cycles", type=int, default=32, help="edges after the release")
    parser.add_argument("--no-reset", action="store_true", help="hold core_rst_n high throughout")
    args = parser.parse_args()
    work = Path(args.out).resolve()
    started = time.monotonic()

    try:
        if args.reset_cycles < 1:
            raise CheckError("the reset pulse must be at least one cycle wide")
        if args.run_cycles <= TREE_EDGES:
            raise CheckError(f"more than {TREE_EDGES} cycles must follow the reset")
        netlist, cells, _, prepare_seconds = prepare(args, work)
        instances = len(read_instances(netlist.read_text()))
        cycles = args.reset_cycles + args.run_cycles
        samples_file = work / "controls.txt"
        samples_file.unlink(missing_ok=True)
        bench = work / "tb_reset_x.v"
        write_bench(bench, args.reset_cycles, args.run_cycles, not args.no_reset, samples_file)
        compile_seconds, run_seconds = simulate(work, bench, netlist, cells)
        samples = read_samples(samples_file, cycles)
    except CheckError as error:
        print(f"reset_x: cannot run: {error}", file=sys.stderr)
        return 2

    # Output by output
    if args.no_reset:
        stimulus = "core_rst_n held high throughout"
    else:
        stimulus = f"core_rst_n low for edges 0 to {args.reset_cycles - 1}"
    released = range(args.reset_cycles, cycles)
    settled = range(args.reset_cycles + TREE_EDGES, cycles)
    print(f"{stimulus}, handshakes checked from edge {released.start}, flags from edge "
          f"{settled.start}, both to {cycles - 1}")
    qualified = [edge for edge in released if samples[QUALIFIER][edge] == "1"]
    records = []
    for port in CONTROL_OUTPUTS + QUALIFIED_OUTPUTS:
        values = samples[port]
        if port in QUALIFIED_OUTPUTS:
            edges = qualified
        elif port in FLAGS:
            edges = list(settled)
        else:
            edges = list(released)
        unknown = [edge for edge in edges if not known(values[edge])]
        record = {
            "port": port,
            "status": "fail" if unknown else "pass" if edges else "idle",
            "checked_edges": len(edges),
            "known_from_edge": known_from(values),
            "unknown_edges": len(unknown),
            "first_unknown_edge": unknown[0] if unknown else None,
        }
        if len(values[0]) == 1:
            record["values"] = "".join(values)
        records.append(record)
        if unknown:
            detail = f"{len(unknown)} edges X or Z from edge {unknown[0]}"
        elif not edges:
            detail = f"unchecked, {QUALIFIER} never high"
        elif port in QUALIFIED_OUTPUTS:
            detail = f"known on {len(edges)} edges with {QUALIFIER} high"
        else:
            detail = f"known on {len(edges)} edges, from edge {record['known_from_edge']}"
        print(f"{record['status'].upper():<5} {port:<14} {detail:<38} {record.get('values', '')}".rstrip())

    status = "fail" if any(record["status"] == "fail" for record in records) else "pass"
    seconds = {
        "prepare": round(prepare_seconds, 1),
        "compile": round(compile_seconds, 1),
        "simulate": round(run_seconds, 1),
        "total": round(time.monotonic() - started, 1),
    }
    summary = {
        "check": "reset_x",
        "status": status,
        "source": str(args.db or args.netlist),
        "instances": instances,
        "reset_asserted": not args.no_reset,
        "reset_cycles": args.reset_cycles,
        "run_cycles": args.run_cycles,
        "idle_input_data": "x",
        "seconds": seconds,
        "outputs": records,
    }
    (work / "reset_x.json").write_text(json.dumps(summary, indent=2) + "\n")
    failed = sum(1 for record in records if record["status"] == "fail")
    print(f"reset_x: {status}, {failed} of {len(records)} outputs X or Z where checked, "
          f"{instances} instances, compile {seconds['compile']} s, simulation {seconds['simulate']} s")
    return 0 if status == "pass" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Gate-level scan shift through every chain
# ----------------------------------------------------------------------------

import argparse
import json
import random
import re
import sys
import time
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent / "gatesim"))

from gate_netlist import (CheckError, add_common_arguments, netlist_name, plain_name, prepare,
                          read_instances, simulate)

# A found length must hold over at least this many shifted bits, so that a
# random pattern cannot match at a wrong delay by chance.
SHORTEST_WINDOW = 64

# Every flop is read back after each of the last cycles. Two flops swapped
# against the chain file hold equal bits in one snapshot half the time, so a
# single snapshot would miss half of the swaps.
SNAPSHOTS = 16


# ==== Chain file ====

def read_chains(path):
    if not Path(path).is_file():
        raise CheckError(f"missing chain file {path}")
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line '{text}'")
        entries = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(entries):
            raise CheckError(f"{path}:{number}: position {fields[1]} out of order")
        entries.append(plain_name(fields[2]))
    if not chains:
        raise CheckError(f"no chains in {path}")
    return chains


def port_width(text, port):
    match = re.search(rf"^\s*input\s*\[(\d+):0\]\s*{port}\s*;", text, re.M)
    if match is None:
        raise CheckError(f"no bus port {port} in the netlist")
    return int(match.group(1)) + 1


def chain_stages(chain, entries, instances, directions):
    """Output pin and polarity of every flop of a chain, from its master."""
    stages = []
    for position, name in enumerate(entries):
        if name not in instances:
            raise CheckError(f"chain {chain} position {position}: no instance {name} in the netlist")
        master = instances[name][0]
        pins = directions.get(master, {})
        outputs = sorted(pin for pin, direction in pins.items() if direction == "output")
        if "SI" not in pins or "SE" not in pins:
            raise CheckError(f"chain {chain} position {position}: {master} has no scan input")
        if outputs not in (["Q"], ["QN"]):
            raise CheckError(f"chain {chain} position {position}: {master} has outputs {outputs}")
        stages.append((name, outputs[0], outputs[0] == "QN"))
    return stages


# ==== Planted faults ====

def plant_faults(text, plants, chains, instances):
    """Rewires scan inputs in the netlist copy or reorders the chain list.

    bypass:C:P feeds the flop after position P from the net on P's own scan
    input, so the chain loses one stage. cut:C:P leaves P's scan input open.
    swap:C:P exchanges positions P and P + 1 in the chain list as read.
    """
    edits = []
    for plant in plants:
        match = re.fullmatch(r"(bypass|cut|swap):(\d+):(\d+)", plant)
        if match is None:
            raise CheckError(f"plant '{plant}' is not bypass, cut or swap:CHAIN:POSITION")
        kind, chain, position = match.group(1), int(match.group(2)), int(match.group(3))
        entries = chains.get(chain, [])
        if position >= len(entries) - (kind != "cut"):
            raise CheckError(f"plant '{plant}' is outside chain {chain}")
        if kind == "swap":
            entries[position], entries[position + 1] = entries[position + 1], entries[position]
            continue
        source = instances[entries[position]]
        if kind == "bypass":
            target = instances[entries[position + 1]]
            net = source[1]["SI"]
            if net.startswith("\\"):
                net += " "
        else:
            target = source
            net = ""
        start, end = target[2], target[3]
        statement, count = re.subn(r"\.SI\s*\([^()]*\)", lambda _: f".SI({net})", text[start:end])
        if count != 1:
            raise CheckError(f"plant '{plant}': no single SI connection found")
        edits.append((start, end, statement))
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    return text


# ==== Bench ====

def write_bench(path, width, cycles, pattern_file, result_file, state_file, stages):
    readback = "\n".join(f"      $fdisplay(state, \"%b\", dut.{netlist_name(name)}.{pin});"
                         for chain in sorted(stages) for name, pin, _ in stages[chain])
    path.write_text(f"""`timescale 1ns / 1ps

module tb;

  localparam CYCLES    = {cycles};
  localparam SNAPSHOTS = {SNAPSHOTS};

  reg              core_clk;
  reg  [{width - 1}:0]      scan_in;
  wire [{width - 1}:0]      scan_out;
  wire             s_axis_tready;
  wire             m_axis_tvalid;
  wire [95:0]      m_axis_tdata;
  wire             m_axis_tuser;
  wire             m_axis_tlast;
  reg  [{width - 1}:0]      pattern [0:CYCLES - 1];
  integer          cycle;
  integer          result;
  integer          state;

  taupo_dtm dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (96'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // Every flop in chain file order
  task read_flops;
    begin
{readback}
    end
  endtask

  // Inputs change at the falling edge, outputs are sampled late in the high phase
  initial begin
    $readmemb("{pattern_file}", pattern);
    result = $fopen("{result_file}", "w");
    state  = $fopen("{state_file}", "w");
    core_clk = 1'b0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5 core_clk = 1'b1;
      #4 $fdisplay(result, "%b", scan_out);
      if (cycle >= CYCLES - SNAPSHOTS) begin
        read_flops;
      end
      #1 core_clk = 1'b0;
    end
    $fdisplay(result, "end");
    $fdisplay(state, "end");
    $fclose(result);
    $fclose(state);
    $finish;
  end

endmodule
""")


# ==== Analysis ====

def read_lines(path, count, size):
    if not path.is_file():
        raise CheckError(f"simulation wrote no {path}")
    lines = path.read_text().split()
    if len(lines) != count + 1 or lines[-1] != "end":
        raise CheckError(f"{path} holds {len(lines)} lines, {count + 1} expected")
    for number, line in enumerate(lines[:-1], 1):
        if not re.fullmatch(rf"[01xzXZ]{{{size}}}", line):
            raise CheckError(f"{path}:{number}: unparsed sample '{line}'")
    return [line.lower() for line in lines[:-1]]


def find_length(observed, bits, longest):
    """Delay and polarity at which scan_out repeats scan_in, or None."""
    cycles = len(observed)
    for length in range(1, min(longest, cycles - SHORTEST_WINDOW) + 1):
        for inverted in (0, 1):
            if all(observed[t] == str(bits[t - length + 1] ^ inverted) for t in range(length - 1, cycles)):
                return length, bool(inverted)
    return None


def wrong_flops(stages, snapshots, bits, cycles):
    """Positions that hold a bit other than the one shifted into them."""
    wrong = []
    inversions = 0
    for position, (_, _, inverting) in enumerate(stages):
        inversions += inverting
        for index, snapshot in enumerate(snapshots):
            cycle = cycles - len(snapshots) + index
            if snapshot[position] != str(bits[cycle - position] ^ (inversions % 2)):
                wrong.append(position)
                break
    return wrong


def check_chain(chain, stages, observed, snapshots, bits, cycles):
    length = len(stages)
    inversions = sum(inverting for _, _, inverting in stages)
    expected_inverted = bool(inversions % 2)
    wrong = wrong_flops(stages, snapshots, bits, cycles)
    unknown = [t for t in range(length - 1, cycles) if observed[t] not in "01"]
    mismatches = sum(1 for t in range(length - 1, cycles)
                     if observed[t] != str(bits[t - length + 1] ^ expected_inverted))
    found = find_length(observed, bits, cycles)
    record = {
        "chain": chain,
        "length": length,
        "inversions": inversions,
        "length_found": found[0] if found else None,
        "inverting_found": found[1] if found else None,
        "mismatches": mismatches,
        "unknown_after_flush": len(unknown),
        "first_unknown_cycle": unknown[0] if unknown else None,
        "wrong_flops": len(wrong),
        "first_wrong_position": wrong[0] if wrong else None,
    }
    reasons = []
    if unknown:
        reasons.append(f"X or Z on scan_out in {len(unknown)} cycles from cycle {unknown[0]}")
    if found is None:
        reasons.append("scan_out never repeats scan_in")
    elif found != (length, expected_inverted):
        reasons.append(f"expected {length} {'inverting' if expected_inverted else 'non-inverting'}")
    if mismatches and not reasons:
        reasons.append(f"{mismatches} mismatches")
    if wrong:
        reasons.append(f"{len(wrong)} flops hold a wrong bit from position {wrong[0]}")
    record["status"] = "fail" if reasons or mismatches else "pass"
    record["reason"] = "; ".join(reasons)
    return record


# ==== Main ====

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the layout netlist")
    add_common_arguments(parser)
    parser.add_argument("--chains", required=True, help="chain file written by the scan stitch")
    parser.add_argument("--extra-cycles", type=int, default=128, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=2094)
    parser.add_argument("--plant", action="append", default=[],
                        help="bypass:CHAIN:POSITION or cut:CHAIN:POSITION in the netlist copy, "
                             "swap:CHAIN:POSITION in the chain list")
    args = parser.parse_args()
    work = Path(args.out).resolve()
    started = time.monotonic()

    try:
        chains = read_chains(args.chains)
        netlist, cells, directions, prepare_seconds = prepare(args, work)
        text = netlist.read_text()
        instances = read_instances(text)
        width = port_width(text, "scan_in")
        if sorted(chains) != list(range(width)):
            raise CheckError(f"chain file lists chains {sorted(chains)}, the block has {width} scan ports")
        stages = {chain: chain_stages(chain, entries, instances, directions)
                  for chain, entries in chains.items()}

        if args.plant:
            text = plant_faults(text, args.plant, chains, instances)
            netlist.write_text(text)
            stages = {chain: chain_stages(chain, entries, instances, directions)
                      for chain, entries in chains.items()}
            print(f"Planted: {', '.join(args.plant)}")

        # Pattern and bench
        longest = max(len(entries) for entries in chains.values())
        cycles = longest + max(args.extra_cycles, SHORTEST_WINDOW)
        generator = random.Random(args.seed)
        bits = {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
        pattern = work / "pattern.txt"
        pattern.write_text("".join("".join(str(bits[chain][t]) for chain in reversed(range(width))) + "\n"
                                   for t in range(cycles)))
        samples_file = work / "scan_out.txt"
        state_file = work / "flops.txt"
        for stale in (samples_file, state_file):
            stale.unlink(missing_ok=True)
        bench = work / "tb_scan_shift.v"
        write_bench(bench, width, cycles, pattern, samples_file, state_file, stages)

        compile_seconds, run_seconds = simulate(work, bench, netlist, cells)
        flops = sum(len(entries) for entries in chains.values())
        samples = read_lines(samples_file, cycles, width)
        states = read_lines(state_file, SNAPSHOTS * flops, 1)
    except CheckError as error:
        print(f"scan_shift: cannot run: {error}", file=sys.stderr)
        return 2

    # Chain by chain
    records = []
    offset = 0
    for chain in range(width):
        observed = [sample[width - 1 - chain] for sample in samples]
        snapshots = ["".join(states[index * flops + offset:index * flops + offset + len(stages[chain])])
                     for index in range(SNAPSHOTS)]
        offset += len(stages[chain])
        record = check_chain(chain, stages[chain], observed, snapshots, bits[chain], cycles)
        records.append(record)
        if record["length_found"] is None:
            found = "none"
        else:
            found = f"{record['length_found']} {'inverting' if record['inverting_found'] else 'non-inverting'}"
        print(f"{record['status'].upper():<5} chain {chain}  length {record['length']:>5}  "
              f"inversions {record['inversions']:>5}  found {found:<19}  {record['reason']}".rstrip())

    status = "pass" if all(record["status"] == "pass" for record in records) else "fail"
    seconds = {
        "prepare": round(prepare_seconds, 1),
        "compile": round(compile_seconds, 1),
        "simulate": round(run_seconds, 1),
        "total": round(time.monotonic() - started, 1),
    }
    summary = {
        "check": "scan_shift",
        "status": status,
        "source": str(args.db or args.netlist),
        "chain_file": str(args.chains),
        "instances": len(instances),
        "cycles": cycles,
        "seed": args.seed,
        "plants": args.plant,
        "seconds": seconds,
        "chains": records,
    }
    (work / "scan_shift.json").write_text(json.dumps(summary, indent=2) + "\n")
    failed = sum(1 for record in records if record["status"] == "fail")
    print(f"scan_shift: {status}, {width - failed} of {width} chains, {cycles} cycles, "
          f"{len(instances)} instances, compile {seconds['compile']} s, simulation {seconds['simulate']} s")
    return 0 if status == "pass" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)

# ----------------------------------------------------------------------------
# gate_netlist.py
# Netlist export, parsing and Icarus runs for gate-level checks
# ----------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import time
from pathlib import Path

from cell_models import ModelError, write_models

REPOSITORY = Path(__file__).resolve().parents[2]
SRAM_MODELS = [REPOSITORY / "rtl" / "models" / "fakeram7_256x34.v",
               REPOSITORY / "rtl" / "models" / "fakeram7_128x64.v"]
WRITE_NETLIST = Path(__file__).resolve().parent / "write_netlist.tcl"

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


class CheckError(Exception):
    pass


# ==== Arguments ====

def add_common_arguments(parser):
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="layout database to write the netlist from")
    source.add_argument("--netlist", help="Verilog netlist written from the layout")
    parser.add_argument("--out", required=True, help="work folder for netlist, bench and results")
    parser.add_argument("--platform", help="ASAP7 platform folder (default $PLATFORM_DIR)")


def platform_dir(argument):
    if argument:
        return Path(argument)
    if "PLATFORM_DIR" in os.environ:
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


# ==== Tools ====

def run(command, log, env=None):
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n" + "\n".join(tail))
    return time.monotonic() - started


def export_netlist(database, netlist, platform, log):
    if not Path(database).is_file():
        raise CheckError(f"missing database {database}")
    env = dict(os.environ, PLATFORM_DIR=str(platform), GATE_DB=str(database), GATE_NETLIST=str(netlist))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(WRITE_NETLIST)]
    seconds = run(command, log, env)
    if not Path(netlist).is_file() or Path(netlist).stat().st_size == 0:
        raise CheckError(f"openroad wrote no netlist, see {log}")
    return seconds


def prepare(args, work):
    """Puts the netlist and the cell models into the work folder.

    Returns the netlist path, the model path, the pin directions of every
    master and the seconds spent.
    """
    work.mkdir(parents=True, exist_ok=True)
    platform = platform_dir(args.platform)
    netlist = work / "taupo_dtm.v"
    started = time.monotonic()
    if args.db:
        export_netlist(args.db, netlist, platform, work / "write_netlist.log")
    else:
        if not Path(args.netlist).is_file():
            raise CheckError(f"missing netlist {args.netlist}")
        shutil.copyfile(args.netlist, netlist)
    for model in SRAM_MODELS:
        if not model.is_file():
            raise CheckError(f"missing SRAM model {model}")
    cells = work / "cells.v"
    try:
        _, directions = write_models(platform, cells)
    except (ModelError, OSError) as error:
        raise CheckError(f"cell models: {error}")
    return netlist, cells, directions, time.monotonic() - started


# ==== Netlist ====

def plain_name(name):
    """Instance name without Verilog or Tcl escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def netlist_name(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master == "module":
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[plain_name(name)] = (master, pins, match.start(), match.end())
    if not instances:
        raise CheckError("no instances found in the netlist")
    return instances


# ==== Simulation ====

def simulate(work, testbench, netlist, cells, plusargs=()):
    """Compiles the bench with Icarus and runs it, returning both times."""
    image = work / "sim.vvp"
    sources = [str(testbench), str(cells), str(netlist)] + [str(model) for model in SRAM_MODELS]
    compile_seconds = run(["iverilog", "-g2012", "-s", "tb", "-o", str(image)] + sources,
                          work / "iverilog.log")
    run_seconds = run(["vvp", "-n", str(image)] + list(plusargs), work / "vvp.log")
    return compile_seconds, run_seconds

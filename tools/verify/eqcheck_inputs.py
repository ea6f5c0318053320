#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("folder", type=Path, help="the check's own folder; inputs go to in/ below it")
parser.add_argument("--top", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held constant")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

inputs = args.folder / "in"
inputs.mkdir(parents=True, exist_ok=True)

# NETLIST COPY
# The scan outputs are dropped from the port list and kept as plain wires, so that the
# chains still load their last flops.
text = args.netlist.read_text()
header_end = text.index(");") + 2
header, body = text[:header_end], text[header_end:]
for port in args.remove_port:
    header, count = re.subn(rf"\s*\b{re.escape(port)},|,\s*\b{re.escape(port)}\b(?=\s*\))", "", header)
    body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                             r"\1wire\2", body, count=1, flags=re.MULTILINE)
    if count != 1 or declared != 1:
        sys.exit(f"eqcheck_inputs: port {port} not found in {args.netlist}")
(inputs / "net.v").write_text(header + body)

# JOB
def listed(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"

holds = dict(item.split("=") for item in args.hold)
job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {listed(args.lib)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {listed(args.clock)}",
    "constants: {" + ", ".join(f"{name}: {value}" for name, value in holds.items()) + "}",
    f"budget_wall_s: {args.wall}",
    f"threads: {args.threads}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
# With several clocks the control rule is turned off, so glitches and crossings go unchecked here.
if len(args.clock) > 1:
    job.append("control_rule: off")
(args.folder / "job.yaml").write_text("\n".join(job) + "\n")

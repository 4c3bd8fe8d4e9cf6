#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist against its chain report."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
repository = here.parents[1]
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("chain_report", type=Path)
parser.add_argument("--top", default="culcairn_scu")
parser.add_argument("--work", type=Path, default=repository / "build" / "scan" / "shift")
parser.add_argument("--icg-model", type=Path, default=repository / "sim" / "ICGx1_ASAP7_75t_L.sv")
parser.add_argument("--sram-model", type=Path, default=repository / "sim" / "fakeram_256x128.sv")
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()


def fail(reason):
    print(f"scan shift: FAIL, {reason}")
    sys.exit(1)


for path in (args.netlist, args.chain_report, args.icg_model, args.sram_model):
    if not path.is_file():
        fail(f"no file {path}")
for tool in ("openroad", "yosys", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
args.work.mkdir(parents=True, exist_ok=True)

# a database gives its netlist
if args.netlist.suffix == ".odb":
    written = args.work / "netlist.v"
    script = args.work / "write_netlist.tcl"
    script.write_text(f"read_db {args.netlist}\nwrite_verilog {written}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not written.is_file():
        fail(f"openroad could not write the netlist of {args.netlist}")
    args.netlist = written

# chains: index, clock, length, inversions
chains = {}
for line in args.chain_report.read_text().splitlines()[1:]:
    fields = line.split()
    if len(fields) >= 4 and fields[0].isdigit():
        chains[int(fields[0])] = (int(fields[2]), int(fields[3]))
if sorted(chains) != list(range(8)):
    fail(f"chain report {args.chain_report} does not list chains 0 to 7")

# ports of the top module
netlist = args.netlist.read_text()
header = re.search(rf"module\s+{args.top}\s*\((.*?)\);(.*?)endmodule", netlist, re.S)
if header is None:
    fail(f"no module {args.top} in {args.netlist}")
ports = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", header.group(2), re.M)
driven = {"clk", "pclk", "rst_n", "presetn", "scan_en", "scan_mode", "scan_in", "scan_out"}
# the handshake outputs, read in scan mode against the registers behind them
handshakes = {"s_axis_tready", "m_axis_tvalid", "tr_chal_ready", "tr_msg_valid", "apb_ready"}
driven |= handshakes
if not driven <= {name for _, _, _, name in ports}:
    fail(f"{args.top} lacks one of {sorted(driven)}")
connections = []
for direction, high, low, name in ports:
    if name in driven:
        connections.append(f".{name}({name})")
    elif direction == "input":
        connections.append(f".{name}('0)")
    else:
        connections.append(f".{name}()")
(args.work / "scan_shift_ports.svh").write_text(",\n".join(connections) + "\n")

# Registers behind the handshake outputs (specification, Clocks, resets and modes): each output is its
# register ANDed with the domain's state, the stream outputs with the synchronizer's second stage
# (released) and the transcript outputs with the inverse of the internal reset, which follows rst_n in
# scan mode. apb_ready is its register ANDed with the inverse of the APB domain's internal reset, which
# follows presetn in scan mode, and is also held low while the APB side's copy of the core reset, which
# follows rst_n there, meets a registered write to COMMAND (0x004) or ERROR (0x00C) (interface, Requests
# and their order; specification, Clocks, resets and modes). SDFH has only QN.
behind = {"loader_ready": "u_loader/ready", "drainer_valid": "u_drainer/out_valid",
          "challenge_ready": "u_challenge/ready", "message_valid": "u_round_sum/message_valid",
          "released": "u_reset_sync_core/released", "apb_ready_register": "u_apb_regs/ready",
          "apb_write": "u_apb_regs/write"}
behind.update({f"apb_address_{bit}": f"u_apb_regs/address[{bit}]" for bit in range(12)})
references = []
for wire, register in behind.items():
    found = re.findall(r"^\s*SDFH\w+\s+(\\" + re.escape(register) + r"\$\S*)\s*\(", netlist, re.M)
    if len(found) != 1:
        fail(f"{len(found)} scan flip-flops named {register} in {args.netlist}, expected one")
    references.append(f"wire {wire} = !dut.{found[0]} .QN;")
references.append("wire [11:0] apb_address = {" + ", ".join(f"apb_address_{bit}" for bit in reversed(range(12))) + "};")
(args.work / "scan_shift_capture.svh").write_text("\n".join(references) + "\n")

longest = max(length for length, _ in chains.values())
cases = "\n".join(f"      {i}: return {chains[i][0]};" for i in range(8))
inverts = "\n".join(f"      {i}: return {chains[i][1] % 2};" for i in range(8))
(args.work / "scan_shift_config.svh").write_text(f"""localparam int CHAINS = 8;
localparam int CYCLES = {2 * longest + 16};
localparam int SEED = {args.seed};

function automatic int chain_length(input int i);
  case (i)
{cases}
    default: return 0;
  endcase
endfunction

function automatic bit chain_inverts(input int i);
  case (i)
{inverts}
    default: return 0;
  endcase
endfunction
""")

# cell models: logic and flops from Liberty, the clock gate and SRAM from the project
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", netlist, re.M))
libraries = [library for library in sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*_[LRS]*VT_TT_*.lib*"))
             if "FAKE" not in library.name]
if not libraries:
    fail(f"no ASAP7 Liberty files under {platform}")
script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
script += f"write_verilog -noattr {args.work / 'cells.v'}\n"
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    fail(f"yosys could not read the Liberty files: {result.stderr.strip()[-300:]}")
modelled = set(re.findall(r"^module (\w+)", (args.work / "cells.v").read_text(), re.M))

gates = []
icg = args.icg_model.read_text()
for cell in sorted(used - modelled):
    if cell.startswith("ICG"):
        gates.append(re.sub(r"\bICGx1_ASAP7_75t_L\b", cell, icg))
    elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        gates.append(f"module {cell};\nendmodule\n")
    else:
        fail(f"no model for {cell}")
(args.work / "gates.sv").write_text("\n".join(gates))

# compile and shift
sources = [here / "scan_shift_tb.sv", args.netlist, args.work / "cells.v", args.work / "gates.sv", args.sram_model]
build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(args.work),
                        "-o", str(args.work / "scan_shift.vvp")] + [str(s) for s in sources],
                       capture_output=True, text=True)
if build.returncode != 0:
    fail(f"iverilog: {build.stderr.strip()[-600:]}")
run = subprocess.run(["vvp", "-n", str(args.work / "scan_shift.vvp")], capture_output=True, text=True)
print(run.stdout, end="")
results = re.findall(r"^chain (\d+): (\d+) flops, (\d+) bits checked, (\d+) errors$", run.stdout, re.M)
captures = re.findall(r"^capture (\w+): (\d+) checks, (\d+) errors, (\d+) high, (\d+) low, (\d+) high in port reset$",
                      run.stdout, re.M)
if run.returncode != 0 or len(results) != 8 or sorted(name for name, *_ in captures) != sorted(handshakes):
    fail(f"simulation did not finish: {run.stderr.strip()[-300:]}")
passed = sum(1 for _, _, checked, errors in results if int(checked) > 0 and int(errors) == 0)
print(f"scan: {passed} passed, {8 - passed} failed")
# each output must match its formula in every check and be seen both high and low; a stream output
# must also be seen high while rst_n is low, since it follows released and not the port, and no other
# output may be high while its domain's reset port (rst_n, or presetn for apb_ready) is low
capture_passed = 0
for name, checks, errors, high, low, high_in_reset in captures:
    stream = name in ("s_axis_tready", "m_axis_tvalid")
    good = int(checks) > 0 and int(errors) == 0 and int(high) > 0 and int(low) > 0
    good = good and (int(high_in_reset) > 0 if stream else int(high_in_reset) == 0)
    capture_passed += good
print(f"scan capture: {capture_passed} passed, {len(handshakes) - capture_passed} failed")
sys.exit(0 if passed == 8 and capture_passed == len(handshakes) else 1)
